# -----------------------------------------------------------------------------
# mutant_proofs.mk : equivalence jobs for mutants that no bench run sees
# -----------------------------------------------------------------------------

# Included by the Makefile after tools.mk. A job compares the RTL, written as
# word-level cells, with a copy that holds one mutant from tests/cases/,
# written as Yosys's gate cells, from reset on. Only exit status 0 is a proof.

PROOF_OUT     := $(BUILD)/proofs
PROOF_THREADS ?= 4
PROOF_WALL_S  ?= 3600

PROOF_CTRL_RTL := $(addprefix rtl/,sf_pkg.sv sf_apb_registers.sv sf_core_registers.sv sf_ctrl.sv \
                    sf_event_sync.sv sf_mbist.sv sf_reset_sync.sv sf_sync.sv sf_tap.sv sf_tap_link.sv)
PROOF_HARNESS  := tests/proofs/sf_ctrl_clk_in_reset.sv

# -----------------------------------------------------------------------------
# Steps
# -----------------------------------------------------------------------------

# $(call proof_plant,CASE,DIR): the RTL copy with the mutant, which must change
# exactly one line
proof_plant = rm -rf $(2)/rtl && mkdir -p $(2)/rtl $(2)/in && cp rtl/*.sv $(2)/rtl/ && \
  sed -i -E -f $(1) $(2)/rtl/*.sv && \
  changed=$$({ diff -r rtl $(2)/rtl || true; } | grep -c '^>' || true) && \
  if [ "$$changed" -ne 1 ]; then echo "$(1) changed $$changed lines, expected 1"; exit 1; fi

# $(call proof_golden,TOP,DIR,FILES): the reference, word-level cells
proof_golden = $(SYNTHESIS) ref --top $(1) --findings $(2)/in/golden.findings -o $(2)/in/golden.v $(3) \
  > $(2)/golden.log 2>&1 || { tail -20 $(2)/golden.log; exit 1; }

# $(call proof_candidate,TOP,DIR,FILES): the mutant as gate cells; undefined
# bits become 0, since the checker refuses an x in a candidate
proof_candidate = yosys -q -l $(2)/candidate.log -p "read_slang $(3) --top $(1); hierarchy -top $(1); \
  proc; flatten; opt_dff; opt_clean; techmap; setundef -zero; opt_clean; \
  write_verilog -noattr -noexpr $(2)/in/candidate.v" > /dev/null || { tail -20 $(2)/candidate.log; exit 1; }

# $(call proof_job,TOP,DIR,CLOCKS,RESETS,CONSTANTS): the job file
proof_job = sed -e "s|@TOP@|$(1)|g" -e "s|@CLOCKS@|$(3)|" -e "s|@RESETS@|$(4)|" -e "s|@CONSTANTS@|$(5)|" \
  -e "s|@THREADS@|$(PROOF_THREADS)|" -e "s|@WALL@|$(PROOF_WALL_S)|" tools/mutant_proof_job.yaml > $(2)/job.yaml

# $(call proof_run,DIR,STATUS): runs in the real folder, never through a link,
# and passes when the checker exits with STATUS
proof_run = cd $$(realpath $(1)) && status=0 && \
  { $(EQUIVALENCE) --config job.yaml > run.log 2>&1 || status=$$?; }; \
  grep 'Verdict' run.log || tail -3 run.log; \
  if [ $$status -ne $(2) ]; then echo "FAIL  $(1): exit $$status, expected $(2)"; exit 1; fi; \
  echo "PASS  $(1): exit $$status"

# -----------------------------------------------------------------------------
# Mutant 17 of sf_slice: core_index bit 2 toggles while the pclk side idles
# -----------------------------------------------------------------------------

# sf_ctrl with its pclk reset held over three clk edges, as the integration
# rule for prst_n gives, against the same with the mutant
EQUIV_017      := $(PROOF_OUT)/equivalence_017
EQUIV_017_CASE := tests/cases/proof_017_core_index_hold.sed
PROOF_CTRL_CLOCKS := ['clk', 'pclk', 'tck']
PROOF_CTRL_RESETS := {rst_n_sync: 0, prst_n: 0, trst_n: 0}
PROOF_CTRL_CONSTANTS := {test_mode: 0}

.PHONY: equivalence-mutant-017 equivalence-mutant-017-fails

equivalence-mutant-017:
	$(call proof_plant,$(EQUIV_017_CASE),$(EQUIV_017))
	$(call proof_golden,sf_ctrl_clk_in_reset,$(EQUIV_017),$(PROOF_CTRL_RTL) $(PROOF_HARNESS))
	$(call proof_candidate,sf_ctrl_clk_in_reset,$(EQUIV_017),$(addprefix $(EQUIV_017)/,$(PROOF_CTRL_RTL)) $(PROOF_HARNESS))
	$(call proof_job,sf_ctrl_clk_in_reset,$(EQUIV_017),$(PROOF_CTRL_CLOCKS),$(PROOF_CTRL_RESETS),$(PROOF_CTRL_CONSTANTS))
	$(call proof_run,$(EQUIV_017),0)

# The same mutant seen at the output of sf_apb_registers, where it differs:
# the job must find the difference
EQUIV_017_FAILS := $(PROOF_OUT)/equivalence_017_fails
PROOF_APB_RTL   := rtl/sf_pkg.sv rtl/sf_apb_registers.sv rtl/sf_sync.sv

equivalence-mutant-017-fails:
	$(call proof_plant,$(EQUIV_017_CASE),$(EQUIV_017_FAILS))
	$(call proof_golden,sf_apb_registers,$(EQUIV_017_FAILS),$(PROOF_APB_RTL))
	$(call proof_candidate,sf_apb_registers,$(EQUIV_017_FAILS),$(addprefix $(EQUIV_017_FAILS)/,$(PROOF_APB_RTL)))
	$(call proof_job,sf_apb_registers,$(EQUIV_017_FAILS),['pclk'],{rst_n: 0},{})
	$(call proof_run,$(EQUIV_017_FAILS),1)
