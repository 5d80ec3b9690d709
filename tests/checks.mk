# -----------------------------------------------------------------------------
# checks.mk : four-state reset check and scan flush simulation
# -----------------------------------------------------------------------------

# Included by the Makefile, or run alone with make -f tests/checks.mk
BUILD ?= build
ifndef CHECK_SIMULATE
include tools/tools.mk
endif

# The kit has cell models of one flavour only; the scripts map the others
CHECKS_DIR   := $(BUILD)/checks
CELL_MODELS  := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
LEVEL        ?= sf_slice
NETLIST      ?=
BANK_NETLIST ?=

XCHECK := python3 scripts/xcheck.py --simulate '$(CHECK_SIMULATE)'

.PHONY: check-reset-x check-reset-x-rtl check-reset-x-netlist check-reset-x-fails

# -----------------------------------------------------------------------------
# Four-state reset check
# -----------------------------------------------------------------------------

# The RTL of LEVEL always, and a netlist of LEVEL when NETLIST is given. A
# slice netlist takes the bank as BANK_NETLIST, or else as RTL.
check-reset-x: check-reset-x-rtl $(if $(NETLIST),check-reset-x-netlist)

check-reset-x-rtl:
	$(XCHECK) --level $(LEVEL) --out $(CHECKS_DIR)/reset_x/$(LEVEL)_rtl

check-reset-x-netlist:
	$(XCHECK) --level $(LEVEL) --out $(CHECKS_DIR)/reset_x/$(LEVEL)_netlist \
	  --netlist $(NETLIST) $(if $(BANK_NETLIST),--bank-netlist $(BANK_NETLIST)) \
	  --cell-models $(CELL_MODELS)

# A bank whose rel_valid flop has no reset: the check must fail on exactly
# that output
check-reset-x-fails:
	@mkdir -p $(CHECKS_DIR)/reset_x
	! $(XCHECK) --level sf_bank --case tests/cases/xcheck_bad_bank.sv \
	  --out $(CHECKS_DIR)/reset_x/bad_bank > $(CHECKS_DIR)/reset_x/bad_bank.log 2>&1
	@cat $(CHECKS_DIR)/reset_x/bad_bank.log
	@grep -q '^FAIL rel_valid ' $(CHECKS_DIR)/reset_x/bad_bank.log || \
	  { echo "the broken bank was not caught on rel_valid"; exit 1; }
	@grep -q '^PASS init_done ' $(CHECKS_DIR)/reset_x/bad_bank.log || \
	  { echo "the broken bank did not run to the end"; exit 1; }
	@echo "check-reset-x-fails: the broken bank fails as it must"

# -----------------------------------------------------------------------------
# Scan flush
# -----------------------------------------------------------------------------

# The stitched netlist of LEVEL and its chain list; a slice also takes the
# bank's, since its chains 0 to 31 run through the banks.
SCAN_NETLIST      := $(or $(NETLIST),$(BUILD)/$(LEVEL)/place.v)
SCAN_CHAINS       ?= $(BUILD)/$(LEVEL)/scan_chains.rpt
SCAN_BANK_NETLIST := $(or $(BANK_NETLIST),$(BUILD)/sf_bank/place.v)
SCAN_BANK_CHAINS  ?= $(BUILD)/sf_bank/scan_chains.rpt
SCAN_BANK_INPUTS  := $(if $(filter sf_slice,$(LEVEL)),$(SCAN_BANK_NETLIST) $(SCAN_BANK_CHAINS))

SCAN_FLUSH = python3 scripts/scan_flush.py --simulate '$(CHECK_SIMULATE)' --cell-models $(CELL_MODELS) \
  --level $(LEVEL) --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
  $(if $(SCAN_BANK_INPUTS),--bank-netlist $(SCAN_BANK_NETLIST) --bank-chains $(SCAN_BANK_CHAINS))

.PHONY: check-scan-flush check-scan-flush-fails

check-scan-flush: $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_BANK_INPUTS)
	$(SCAN_FLUSH) --out $(CHECKS_DIR)/scan_flush/$(LEVEL)

# A copy with one flop of one chain cut out, and another chain listed one
# flop long: exactly those two chains must fail. The cut is made in the
# level's own netlist, so at the slice it falls on the top's chains.
BROKEN_CHAIN := $(if $(filter sf_slice,$(LEVEL)),33,3)
SHORT_CHAIN  := $(if $(filter sf_slice,$(LEVEL)),35,5)

check-scan-flush-fails: $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_BANK_INPUTS)
	@mkdir -p $(CHECKS_DIR)/scan_flush
	! $(SCAN_FLUSH) --out $(CHECKS_DIR)/scan_flush/$(LEVEL)_broken --break-link $(BROKEN_CHAIN) \
	  --wrong-length $(SHORT_CHAIN) > $(CHECKS_DIR)/scan_flush/$(LEVEL)_broken.log 2>&1
	@cat $(CHECKS_DIR)/scan_flush/$(LEVEL)_broken.log
	@grep -Eq '^FAIL chain +$(BROKEN_CHAIN) ' $(CHECKS_DIR)/scan_flush/$(LEVEL)_broken.log && \
	  grep -Eq '^FAIL chain +$(SHORT_CHAIN) ' $(CHECKS_DIR)/scan_flush/$(LEVEL)_broken.log || \
	  { echo "the broken chains were not caught"; exit 1; }
	@test "$$(grep -c '^FAIL chain' $(CHECKS_DIR)/scan_flush/$(LEVEL)_broken.log)" -eq 2 || \
	  { echo "chains other than $(BROKEN_CHAIN) and $(SHORT_CHAIN) failed"; exit 1; }
	@echo "check-scan-flush-fails: the broken chains fail as they must"
