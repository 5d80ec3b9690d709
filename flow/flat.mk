# -----------------------------------------------------------------------------
# flat.mk : slice timing with the banks read flat
# -----------------------------------------------------------------------------

FLAT_DIR     := $(BUILD)/flat
FLAT_MODES   := func shift mbist
FLAT_CORNERS := SS FF

# The specification's clock targets, from the slice's clk pin to every flop
# and SRAM through the banks
FLAT_INSERTION_LIMIT_PS := 600
FLAT_SKEW_LIMIT_PS      := 100

# The kit has one set of extraction rules, so each level's one SPEF serves
# both corners
FLAT_NETLISTS := $(BUILD)/sf_slice/final.v $(BUILD)/sf_bank/final.v
FLAT_SPEFS    := $(BUILD)/sf_slice/final.spef $(BUILD)/sf_bank/final.spef

# $(call flat_run,OUT_DIR,MODE,CORNER,SDC,VARIABLES): one mode and corner
# in a session of its own, into OUT_DIR/MODE_CORNER.log
flat_run = BUILD_DIR=$(1) THREADS=$(THREADS) MODE=$(2) CORNER=$(3) SDC_FILE=$(4) \
  TOP_DESIGN=sf_slice BLOCK_DESIGN=sf_bank \
  TOP_NETLIST=$(BUILD)/sf_slice/final.v BLOCK_NETLIST=$(BUILD)/sf_bank/final.v \
  TOP_SPEF=$(BUILD)/sf_slice/final.spef BLOCK_SPEF=$(BUILD)/sf_bank/final.spef \
  INSERTION_LIMIT_PS=$(FLAT_INSERTION_LIMIT_PS) SKEW_LIMIT_PS=$(FLAT_SKEW_LIMIT_PS) $(5) \
  $(LAYOUT_RUN) flow/common/flat_timing.tcl > $(1)/$(2)_$(shell echo $(3) | tr A-Z a-z).log 2>&1

# -----------------------------------------------------------------------------
# Sessions
# -----------------------------------------------------------------------------

# $(call flat_session,MODE,CORNER)
define flat_session
$(eval session := $(FLAT_DIR)/$(1)_$(shell echo $(2) | tr A-Z a-z))
FLAT_INPUTS_$(1)_$(2) := flow/common/setup.tcl flow/common/checks.tcl flow/common/flat_timing.tcl \
  flow/flat.mk constraints/sf_slice.sdc constraints/sf_slice.$(1).sdc $(FLAT_NETLISTS) $(FLAT_SPEFS)

$(session).sha: $$(FLAT_INPUTS_$(1)_$(2)) layout-force
	@$$(call stamp,$$(FLAT_INPUTS_$(1)_$(2)))

$(session)_summary.rpt: $(session).sha
	$$(call flat_run,$(FLAT_DIR),$(1),$(2),constraints/sf_slice.$(1).sdc) || \
	  { tail -30 $(session).log; exit 1; }
endef

$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_session,$(mode),$(corner)))))

FLAT_SUMMARIES := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
  $(FLAT_DIR)/$(mode)_$(shell echo $(corner) | tr A-Z a-z)_summary.rpt))

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

# One row per mode and corner, and the misses. Every session must have
# given every figure and its closing line.
FLAT_FIGURES := setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps \
  insertion_min_ps insertion_max_ps insertion_mean_ps skew_ps

.PHONY: flat-timing check-flat-timing-fails

flat-timing: $(FLAT_SUMMARIES)
	@awk -v figures="$(FLAT_FIGURES)" ' \
	  BEGIN { count = split(figures, names); row = sprintf("%-6s %-6s", "mode", "corner"); \
	    for (i = 1; i <= count; i++) row = row sprintf(" %17s", names[i]); print row } \
	  FNR == 1 && NR > 1 && !closed { print last ": no closing line"; broken = 1; exit 1 } \
	  FNR == 1 { closed = 0; last = FILENAME; split("", value) } \
	  $$1 == "mode" || $$1 == "corner" || $$1 ~ /_ps$$/ { value[$$1] = $$2 } \
	  $$1 == "FAIL" { misses = misses sprintf("FAIL %s %s %s\n", value["mode"], value["corner"], substr($$0, 6)) } \
	  /^[0-9]+ passed, [0-9]+ failed$$/ { closed = 1; passed += $$1; failed += $$3; \
	    row = sprintf("%-6s %-6s", value["mode"], value["corner"]); \
	    for (i = 1; i <= count; i++) { \
	      if (!(names[i] in value)) { print FILENAME ": no " names[i]; broken = 1; exit 1 } \
	      row = row sprintf(" %17s", value[names[i]]) } \
	    print row } \
	  END { if (broken) exit 1; if (!closed) { print last ": no closing line"; exit 1 } \
	    printf "%s%d passed, %d failed\n", misses, passed, failed }' $^ > $(FLAT_DIR)/summary.rpt || \
	  { cat $(FLAT_DIR)/summary.rpt; exit 1; }
	@cat $(FLAT_DIR)/summary.rpt
	@tail -1 $(FLAT_DIR)/summary.rpt | grep -q ', 0 failed$$'

# -----------------------------------------------------------------------------
# The check seen to fail
# -----------------------------------------------------------------------------

# A missing bank SPEF must stop the run, and a bank whose clock root is
# slowed must fail insertion and skew
FLAT_FAILS_DIR := $(FLAT_DIR)/fails

check-flat-timing-fails: $(FLAT_NETLISTS) $(FLAT_SPEFS)
	@rm -rf $(FLAT_FAILS_DIR)
	@mkdir -p $(FLAT_FAILS_DIR)/missing $(FLAT_FAILS_DIR)/slow_clock
	! $(call flat_run,$(FLAT_FAILS_DIR)/missing,func,SS,constraints/sf_slice.func.sdc,BLOCK_SPEF=$(FLAT_FAILS_DIR)/none.spef)
	@grep -q 'BLOCK_SPEF .* not found' $(FLAT_FAILS_DIR)/missing/func_ss.log || \
	  { tail -5 $(FLAT_FAILS_DIR)/missing/func_ss.log; echo "the missing SPEF was not caught"; exit 1; }
	$(call flat_run,$(FLAT_FAILS_DIR)/slow_clock,func,SS,tests/cases/flat_slow_bank_clock.sdc) || \
	  { tail -30 $(FLAT_FAILS_DIR)/slow_clock/func_ss.log; exit 1; }
	@cat $(FLAT_FAILS_DIR)/slow_clock/func_ss_summary.rpt
	@for figure in insertion_max_ps skew_ps; do \
	  grep -q "^FAIL $$figure " $(FLAT_FAILS_DIR)/slow_clock/func_ss_summary.rpt || \
	    { echo "the slow bank clock was not caught: $$figure"; exit 1; }; \
	done
	@echo "check-flat-timing-fails: the missing SPEF and the slow bank clock fail as they must"
