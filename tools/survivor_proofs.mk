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

# -----------------------------------------------------------------------------
# Survivors at one bank behind the top's port rules
# -----------------------------------------------------------------------------

# The golden is sf_bank behind tests/proofs/sf_bank_rules_env.sv, the top's
# port rules as gates, and the candidate the same with one mutant planted.
# Hints pair the registers by name and give the case's invariants, which the
# checker proves with the rest (tools/hints/). Only exit status 0 passes, and
# a failing case must end in exit 1.
RULES_DIR    := $(BUILD)/survivor_rules
RULES_WALL_S ?= 3600
# The checker's share of the wall for its search of a relation (its own
# default when empty), and what registers without a reset power up as
RULES_SEARCH_S ?=
RULES_UNSET    ?= coupled
RULES_BANK   := $(addprefix rtl/,sf_pkg.sv sf_bank.sv sf_input_queue.sv sf_issue.sv sf_tracker.sv \
                  sf_age_order.sv sf_oldest.sv sf_clock_gate.sv sf_way_ram.sv sf_bist_collar.sv sf_lookup.sv \
                  sf_decide.sv sf_write.sv sf_response.sv sf_bank_ports.sv)
RULES_ENV    := tests/proofs/sf_bank_rules_env.sv
RULES_BOXES  := tests/proofs/sf_bank_boxes.sv

# Case NAME: its mutant, whether the MBIST rule applies, its invariants and the
# exit status that passes
RULES_CASE_095          := tests/cases/proof_095_ready_stage_i.sed
RULES_INIT_095          := 1
RULES_HINTS_095         := tools/hints/proof_095_ready.lec tools/hints/proof_095_reset_data.lec
RULES_EXPECT_095        := 0
RULES_CASE_095_no_init  := tests/cases/proof_095_ready_stage_i.sed
RULES_INIT_095_no_init  := 0
RULES_HINTS_095_no_init := tools/hints/proof_095_ready.lec tools/hints/proof_095_reset_data.lec
RULES_EXPECT_095_no_init := 1

# Cases 015 and 108 add the tracker invariants that tools/tracker_invariants.py
# writes (entry accounting, release window, entries 20 and 21, pipeline, age
# order). Case 020 is not among them: its mutant changes what rel_data holds
# while rel_valid is 0, which the port rules as gates do not hide.
RULES_TRACKER := $(RULES_DIR)/tracker_invariants.lec

RULES_CASE_015          := tests/cases/proof_015_predecessor_entry21.sed
RULES_INIT_015          := 1
RULES_HINTS_015         := $(RULES_TRACKER) tools/hints/proof_015_entry21.lec
RULES_EXPECT_015        := 0
RULES_CASE_108          := tests/cases/proof_108_hold_way_entry20.sed
RULES_INIT_108          := 1
RULES_HINTS_108         := $(RULES_TRACKER) tools/hints/proof_108_entry20.lec
RULES_EXPECT_108        := 0

RULES_PROOFS := 095 015 108
RULES_FAILS  := 095_no_init

# $(call rules_netlist,RTL_FILES,ENV,OUT,LOG): the clock gates are then written
# as enables, so that every storage cell is a flop that the hints can name
rules_netlist = yosys -q -l $(4) -p "read_slang $(1) $(2) $(RULES_BOXES) --top sf_bank_rules_env; \
  hierarchy -top sf_bank_rules_env; proc; chformal -remove; flatten; opt_dff; opt_clean; techmap; \
  setundef -zero; opt_clean; write_verilog -noattr -noexpr $(3).gated" > /dev/null || { tail -20 $(4); exit 1; }; \
  python3 scripts/icg_as_enable.py $(3).gated $(3) && rm $(3).gated

$(RULES_TRACKER): tools/tracker_invariants.py
	@mkdir -p $(@D) && python3 $< > $@

$(RULES_DIR)/%/status: $(RULES_BANK) $(RULES_ENV) $(RULES_BOXES) tools/survivor_hints.py \
  scripts/icg_as_enable.py tools/survivor_rules_job.yaml $(RULES_TRACKER) FORCE
	@rm -rf $(@D) && mkdir -p $(@D)/rtl $(@D)/check/in/hints
	@cp $(RULES_BANK) $(@D)/rtl/ && sed -i -E -f $(RULES_CASE_$*) $(@D)/rtl/*.sv
	@changed=$$({ diff -r rtl $(@D)/rtl || true; } | grep -c '^>' || true); \
	  if [ "$$changed" -ne "$(or $(call survivor_header,$(RULES_CASE_$*),lines),1)" ]; then \
	    echo "$*: the case changed $$changed lines"; exit 1; fi
	@sed 's/parameter bit INIT_RULE    = 0/parameter bit INIT_RULE    = $(RULES_INIT_$*)/' $(RULES_ENV) > $(@D)/env.sv
	@grep -q 'INIT_RULE    = $(RULES_INIT_$*)' $(@D)/env.sv || { echo "$*: INIT_RULE not set"; exit 1; }
	$(call rules_netlist,$(RULES_BANK),$(@D)/env.sv,$(@D)/check/in/golden.v,$(@D)/golden.log)
	$(call rules_netlist,$(addprefix $(@D)/,$(RULES_BANK)),$(@D)/env.sv,$(@D)/check/in/candidate.v,$(@D)/candidate.log)
	python3 tools/survivor_hints.py $(@D)/check/in/golden.v $(@D)/check/in/candidate.v $(RULES_HINTS_$*) \
	  > $(@D)/check/in/hints/hints.lec
	@sed -e "s|@LIBS@|$(EQUIV_LIBS)|" -e "s|@THREADS@|$(PROOF_THREADS)|" -e "s|@WALL@|$(RULES_WALL_S)|" \
	  -e "s|@UNSET@|$(RULES_UNSET)|" tools/survivor_rules_job.yaml > $(@D)/check/job.yaml
	@cd $$(realpath $(@D)/check) && status=0; \
	  $(if $(RULES_SEARCH_S),EQCHECK_SEARCH_S=$(RULES_SEARCH_S)) $(EQUIVALENCE) --config job.yaml > run.log 2>&1 || status=$$?; \
	  echo $$status > ../status; grep 'Verdict' run.log | tail -n 1 || tail -n 1 run.log
	@python3 -c 'import json, sys; r = json.load(open(sys.argv[1]))["resources"]; \
	  print("$*: exit %s, %.0f s wall, %.0f s CPU, %d MB peak" % (open(sys.argv[2]).read().strip(), \
	  r["wall_s"], r["cpu_s"], r["peak_rss_mb"]))' $(@D)/check/report.json $@ | tee $(@D)/figures.txt

.PHONY: survivor-rules survivor-rules-fails

# $(call rules_verdict,CASES): every case ends with its expected exit status
rules_verdict = failed=0; $(foreach case,$(1),\
  if [ "$$(cat $(RULES_DIR)/$(case)/status)" = "$(RULES_EXPECT_$(case))" ]; \
  then echo "PASS  $$(cat $(RULES_DIR)/$(case)/figures.txt)"; \
  else echo "FAIL  $$(cat $(RULES_DIR)/$(case)/figures.txt), expected exit $(RULES_EXPECT_$(case))"; failed=1; fi;) \
  exit $$failed

# Each case runs to its end before the verdict
survivor-rules: $(foreach case,$(RULES_PROOFS),$(RULES_DIR)/$(case)/status)
	@$(call rules_verdict,$(RULES_PROOFS))

survivor-rules-fails: $(foreach case,$(RULES_FAILS),$(RULES_DIR)/$(case)/status)
	@$(call rules_verdict,$(RULES_FAILS))
