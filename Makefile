# -----------------------------------------------------------------------------
# Makefile : Haskovo-SF build, test and sign-off
# -----------------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
.DEFAULT_GOAL := all

BUILD        ?= build
THREADS      ?= 4
LEVELS       := sf_bank sf_slice

export TMPDIR := /tmp

include tools/tools.mk
include flow/synth.mk
include flow/layout.mk
include flow/flat.mk
include flow/handoff.mk
include tb/tb.mk
include model/murphi/model.mk
include tests/checks.mk
include tools/mutant_proofs.mk
include tools/survivor_proofs.mk

# -----------------------------------------------------------------------------
# Main targets
# -----------------------------------------------------------------------------

.PHONY: all test ci signoff handoff lock-check early clean

all: route-sf_bank route-sf_slice

# Checks run on every landing; the test command of the README
test: ci

ci: lock-check
	scripts/ci_checks.sh

lock-check:
	signoff lock

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# Both levels rebuilt to GDS, a whole run of the command on each, banks
# first, then the project's own checks on the same layouts. Every step runs
# to its end whatever failed before it, and the summary judges them all.
SIGNOFF_OUT     := $(BUILD)/signoff
SIGNOFF_STEPS   := $(SIGNOFF_OUT)/steps
SIGNOFF_THREADS := 8
RECORD          ?=
RELEASE         ?=

# Levels rebuilt and run through the command. Left empty, only the own
# checks run on the present build, and the sign-off fails.
SIGNOFF_LEVELS ?= $(LEVELS)

# Every stage of a sign-off build gets the same thread count, so that a
# rebuild repeats the layout. Sub-makes run one job at a time to keep to it.
SIGNOFF_MAKE := $(MAKE) -j1 THREADS=$(SIGNOFF_THREADS)

# The own checks read what the rebuild left and never remake it, so they
# judge the layouts that the command judged, even after a failed rebuild
SIGNOFF_KEEP := $(foreach level,$(LEVELS),$(foreach file,place.def final.v final.spef final_ss_summary.rpt,\
  -o $(BUILD)/$(level)/$(file)))
SIGNOFF_CHECK := $(SIGNOFF_MAKE) $(SIGNOFF_KEEP)

# $(call signoff_run,LEVEL)
signoff_run = signoff run signoff/$(1).toml --out $(SIGNOFF_OUT)/$(1) -j $(SIGNOFF_THREADS) \
  $(if $(filter 1,$(RECORD)),--record) $(if $(filter 1,$(RELEASE)),--release)

# $(call signoff_step,NAME,COMMAND): output and exit status in the steps folder
signoff_step = echo "=== $(1)"; status=0; \
  { $(2); } 2>&1 | tee $(SIGNOFF_STEPS)/$(1).log || status=$$?; \
  echo $$status > $(SIGNOFF_STEPS)/$(1).status

# The slice's run reads the committed bump feed points, so the ones that the
# rebuilt power grid lists must equal them
signoff:
	@if [ "$(filter 1,$(RECORD))$(filter 1,$(RELEASE))" = 11 ]; then \
	  echo "RECORD=1 and RELEASE=1 need runs of their own: a release compares with the record"; exit 2; fi
	@rm -rf $(SIGNOFF_STEPS) $(SIGNOFF_OUT)/summary.txt
	@mkdir -p $(SIGNOFF_STEPS)
	@$(if $(SIGNOFF_LEVELS),$(call signoff_step,rebuild,$(SIGNOFF_MAKE) $(addprefix route-,$(SIGNOFF_LEVELS))))
	@$(call signoff_step,power-sources,python3 scripts/power_sources.py $(BUILD)/sf_slice/bump_sources.txt \
	  $(SIGNOFF_OUT)/sf_slice.power.toml && cmp $(SIGNOFF_OUT)/sf_slice.power.toml signoff/sf_slice.power.toml)
	@$(if $(filter sf_bank,$(SIGNOFF_LEVELS)),$(call signoff_step,signoff-sf_bank,$(call signoff_run,sf_bank)))
	@$(if $(filter sf_slice,$(SIGNOFF_LEVELS)),$(call signoff_step,signoff-sf_slice,$(call signoff_run,sf_slice)))
	@$(call signoff_step,flat-timing,$(SIGNOFF_CHECK) flat-timing)
	@$(call signoff_step,scan-flush-sf_bank,$(SIGNOFF_CHECK) check-scan-flush LEVEL=sf_bank \
	  NETLIST=$(BUILD)/sf_bank/final.v)
	@$(call signoff_step,scan-flush-sf_slice,$(SIGNOFF_CHECK) check-scan-flush LEVEL=sf_slice \
	  NETLIST=$(BUILD)/sf_slice/final.v BANK_NETLIST=$(BUILD)/sf_bank/final.v)
	@$(call signoff_step,reset-x-sf_bank,$(SIGNOFF_CHECK) check-reset-x LEVEL=sf_bank \
	  NETLIST=$(BUILD)/sf_bank/final.v)
	@$(call signoff_step,reset-x-sf_slice,$(SIGNOFF_CHECK) check-reset-x LEVEL=sf_slice \
	  NETLIST=$(BUILD)/sf_slice/final.v BANK_NETLIST=$(BUILD)/sf_bank/final.v)
	@$(call signoff_step,netlist-bench,$(SIGNOFF_CHECK) check-netlist-bench)
	@$(call signoff_step,floorplan-sf_bank,$(SIGNOFF_CHECK) check-floorplan)
	@$(call signoff_step,floorplan-sf_slice,$(SIGNOFF_CHECK) check-floorplan-sf_slice)
	@$(call signoff_step,slvt,$(SIGNOFF_CHECK) check-slvt)
	@$(call signoff_step,ir-combined,$(SIGNOFF_CHECK) check-ir-combined)
	@python3 scripts/signoff_summary.py --steps $(SIGNOFF_STEPS) --build $(BUILD) --out $(SIGNOFF_OUT)/summary.txt \
	  $(if $(filter 1,$(RECORD)),--record)

early: place-sf_bank synth-sf_slice
	signoff run signoff/sf_bank.toml  --early $(BUILD)/sf_bank/place.def --out $(SIGNOFF_OUT)/sf_bank.early
	signoff run signoff/sf_slice.toml --early $(BUILD)/sf_slice/synth.v  --out $(SIGNOFF_OUT)/sf_slice.early

# Hand-off views of both levels, from the routed levels and the last
# sign-off run of each
handoff: route-sf_bank route-sf_slice $(HANDOFF_DIR)/manifest.txt
	@grep -h '^PASS' $(call HANDOFF_RECORDS,pin_check.txt)
	@echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF_DIR), listed in $(HANDOFF_DIR)/manifest.txt"

clean:
	rm -rf $(BUILD)/*

# The top's bump feed points for sign-off, from its power grid stage
power-sources: $(BUILD)/sf_slice/pdn.odb
	python3 scripts/power_sources.py $(BUILD)/sf_slice/bump_sources.txt signoff/sf_slice.power.toml
