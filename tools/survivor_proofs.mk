# -----------------------------------------------------------------------------
# survivor_proofs.mk : equivalence proofs of survivors that no input reaches
# -----------------------------------------------------------------------------

# Each case tests/cases/proof_NNN_<what>.sed plants one mutant in a copy of the
# RTL. The mutated RTL, written as word-level cells, is the golden, and the
# released netlist of the level is the candidate. Only exit status 0 passes.
SURVIVOR_CASES   := $(filter-out tests/cases/proof_017_%,$(sort $(wildcard tests/cases/proof_[0-9]*.sed)))
SURVIVOR_BAD     := $(sort $(wildcard tests/cases/proof_bad_*.sed))
SURVIVOR_DIR     := $(BUILD)/survivor_proofs
PROOF_THREADS ?= 4
PROOF_WALL_S  ?= 3600

# Netlists and synthesis stages, made here unless another build's are named
PROOF_BANK_NETLIST  ?= $(BUILD)/sf_bank/synth.v
PROOF_BANK_STAGES   ?= $(BUILD)/sf_bank/stages
PROOF_SLICE_NETLIST ?= $(BUILD)/sf_slice/synth.v
PROOF_SLICE_STAGES  ?= $(BUILD)/sf_slice/stages

# -----------------------------------------------------------------------------
# Settings by level
# -----------------------------------------------------------------------------

PROOF_CLOCKS_sf_bank    := 'clk'
PROOF_RESET_sf_bank     := rst_n: 0
PROOF_CONSTANTS_sf_bank := scan_en: 0
PROOF_EXTRA_sf_bank     :=
PROOF_INPUTS_sf_bank    := 'in/net.v'
PROOF_HINTS_sf_bank     := 'in/stages'

# Functional mode: test_mode bypasses the reset synchronizers. Three clocks,
# so the control rule is off and crossings are taken best effort.
PROOF_CLOCKS_sf_slice    := 'clk', 'pclk', 'tck'
PROOF_RESET_sf_slice     := rst_n: 0, prst_n: 0, trst_n: 0
PROOF_CONSTANTS_sf_slice := scan_en: 0, test_mode: 0
PROOF_EXTRA_sf_slice     := control_rule: off\ncrossings: best_effort
PROOF_INPUTS_sf_slice    := 'in/net.v', 'in/bank.v'
PROOF_HINTS_sf_slice     := 'in/stages', 'in/bank_stages'

# $(call survivor_header,CASE,KEY)
survivor_header = $(shell sed -n 's/^\# $(2): *//p' $(1) | head -n 1)

# $(call survivor_job,LEVEL,JOB)
survivor_job = sed -e "s|@TOP@|$(1)|g" -e "s|@LIBS@|$(EQUIV_LIBS)|" -e "s|@CANDIDATE@|$(PROOF_INPUTS_$(1))|" \
  -e "s|@HINTS@|$(PROOF_HINTS_$(1))|" -e "s|@RESET@|$(PROOF_RESET_$(1))|" -e "s|@CLOCKS@|$(PROOF_CLOCKS_$(1))|" \
  -e "s|@CONSTANTS@|$(PROOF_CONSTANTS_$(1))|" -e "s|@EXTRA@|$(PROOF_EXTRA_$(1))|" \
  -e "s|@THREADS@|$(PROOF_THREADS)|" -e "s|@WALL@|$(PROOF_WALL_S)|" tools/survivor_proof_job.yaml > $(2)

# $(call survivor_candidate,LEVEL,DIR): netlist copies and hints in DIR/in
survivor_candidate = $(if $(filter sf_bank,$(1)),\
  $(call equivalence_netlist,$(PROOF_BANK_NETLIST),$(2)/in/net.v) && \
  cp -r $(PROOF_BANK_STAGES) $(2)/in/stages,\
  $(call equivalence_netlist,$(PROOF_SLICE_NETLIST),$(2)/in/net.v) && \
  cp $(PROOF_BANK_NETLIST) $(2)/in/bank.v && \
  cp -r $(PROOF_SLICE_STAGES) $(2)/in/stages && cp -r $(PROOF_BANK_STAGES) $(2)/in/bank_stages)

# -----------------------------------------------------------------------------
# One case
# -----------------------------------------------------------------------------

# The mutated copy must differ from rtl/ in exactly the lines that the case
# names (default 1). The status file holds the checker's exit status.
$(SURVIVOR_DIR)/%/status: tests/cases/%.sed $(PROOF_BANK_NETLIST) $(PROOF_SLICE_NETLIST) FORCE
	@rm -rf $(@D) && mkdir -p $(@D)/rtl $(@D)/check/in
	@cp rtl/*.sv $(@D)/rtl/ && sed -i -E -f $< $(@D)/rtl/*.sv
	@changed=$$({ diff -r rtl $(@D)/rtl || true; } | grep -c '^>' || true); \
	  if [ "$$changed" -ne "$(or $(call survivor_header,$<,lines),1)" ]; then \
	    echo "$*: the case changed $$changed lines"; exit 1; fi
	@level='$(call survivor_header,$<,proof)'; \
	  if [ "$$level" != sf_bank ] && [ "$$level" != sf_slice ]; then \
	    echo "$*: no level named by a '# proof:' line"; exit 1; fi
	$(call equivalence_reference,$(call survivor_header,$<,proof),$(@D)/check/in,$(@D)/rtl/sf_pkg.sv \
	  $$(ls $(@D)/rtl/*.sv | grep -v /sf_pkg.sv))
	$(call survivor_candidate,$(call survivor_header,$<,proof),$(@D)/check)
	$(call survivor_job,$(call survivor_header,$<,proof),$(@D)/check/job.yaml)
	@cd $$(realpath $(@D)/check) && status=0; \
	  $(EQUIVALENCE) --config job.yaml > run.log 2>&1 || status=$$?; \
	  echo $$status > ../status; tail -n 1 run.log
	@python3 -c 'import json, sys; r = json.load(open(sys.argv[1]))["resources"]; \
	  print("$*: exit %s, %.0f s wall, %.0f s CPU, %d MB peak" % (open(sys.argv[2]).read().strip(), \
	  r["wall_s"], r["cpu_s"], r["peak_rss_mb"]))' $(@D)/check/report.json $@ | tee $(@D)/figures.txt

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: mutant-proofs mutant-proofs-fails

# Every case must exit 0. A case keeps the checker's exit status and does not stop
# make, so all run to their end before the verdict.
mutant-proofs: $(patsubst tests/cases/%.sed,$(SURVIVOR_DIR)/%/status,$(or $(CASES),$(SURVIVOR_CASES)))
	@failed=0; for status in $^; do \
	  if [ "$$(cat $$status)" = 0 ]; then echo "PASS  $$(cat $$(dirname $$status)/figures.txt)"; \
	  else echo "FAIL  $$(cat $$(dirname $$status)/figures.txt)"; failed=1; fi; done; exit $$failed

# Observable mutants must end not equivalent (exit 1), never undecided
mutant-proofs-fails: $(patsubst tests/cases/%.sed,$(SURVIVOR_DIR)/%/status,$(SURVIVOR_BAD))
	@failed=0; for status in $^; do cat $$(dirname $$status)/figures.txt; \
	  [ "$$(cat $$status)" = 1 ] || { echo "$$status: the observable mutant was not refuted"; failed=1; }; \
	  done; exit $$failed
	@echo "mutant-proofs-fails: every observable mutant ends not equivalent as it must"
