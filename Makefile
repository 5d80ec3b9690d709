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
# Sign-off, one level at a time, banks first
# -----------------------------------------------------------------------------

SIGNOFF_OUT := $(BUILD)/signoff

signoff: all
	signoff run signoff/sf_bank.toml  --out $(SIGNOFF_OUT)/sf_bank
	signoff run signoff/sf_slice.toml --out $(SIGNOFF_OUT)/sf_slice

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
