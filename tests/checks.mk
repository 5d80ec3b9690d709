# -----------------------------------------------------------------------------
# checks.mk : the project's own checks and their failing cases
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

# -----------------------------------------------------------------------------
# Bench runs on the routed netlists
# -----------------------------------------------------------------------------

ifndef TB_FILES
include tb/tb.mk
endif

# The routed slice with the routed bank in all four places. The netlists are
# no prerequisites, so that these targets never start a layout stage; the
# script fails on a missing one.
BENCH_NETLIST      := $(or $(NETLIST),$(BUILD)/sf_slice/final.v)
BENCH_BANK_NETLIST := $(or $(BANK_NETLIST),$(BUILD)/sf_bank/final.v)
BENCH_DIR          := $(CHECKS_DIR)/netlist_bench
BENCH_RUNS         ?= test=mbist test=tap test=flows
BENCH_JOBS         ?= 3
BENCH_TIME_LIMIT   ?= 900

# The bench, its models and the design package. The netlists take the kit's
# clock gate model through the cell wrappers, not the bench's own.
BENCH_FILES := rtl/sf_pkg.sv $(filter-out $(TB_RTL_FILES) tb/models/ICGx1_ASAP7_75t_L.sv,$(TB_FILES))

NETLIST_BENCH = python3 scripts/netlist_bench.py --simulate '$(CHECK_SIMULATE)' \
  --cell-models $(CELL_MODELS) --bench-files $(BENCH_FILES) --period-ns $(TB_PERIOD_NS) \
  --jobs $(BENCH_JOBS) --time-limit $(BENCH_TIME_LIMIT) --bank-netlist $(BENCH_BANK_NETLIST)

.PHONY: check-netlist-bench check-netlist-bench-fails

check-netlist-bench:
	$(NETLIST_BENCH) --netlist $(BENCH_NETLIST) --runs $(BENCH_RUNS) --out $(BENCH_DIR)/routed

# A copy of the slice whose egress SRAM 0 never records a fail and whose TAP
# shift register loads 0 into bit 18, so IDCODE reads 0000_6001. test=mbist
# must fail on BIST_FAIL_EGRESS and test=tap on IDCODE.
BENCH_DEFECTS := tests/cases/netlist_bench_defects.sed
BENCH_BROKEN  := $(BENCH_DIR)/sf_slice_defects.v

check-netlist-bench-fails:
	@mkdir -p $(BENCH_DIR)
	sed -f $(BENCH_DEFECTS) $(BENCH_NETLIST) > $(BENCH_BROKEN)
	@test "$$(diff $(BENCH_NETLIST) $(BENCH_BROKEN) | grep -c '^>')" -eq 2 || \
	  { echo "the defects did not go into exactly two lines of $(BENCH_NETLIST)"; exit 1; }
	! $(NETLIST_BENCH) --netlist $(BENCH_BROKEN) --runs test=mbist test=tap \
	  --out $(BENCH_DIR)/defects > $(BENCH_DIR)/defects.log 2>&1
	@cat $(BENCH_DIR)/defects.log
	@grep -q '^FAIL  test=mbist ' $(BENCH_DIR)/defects.log && grep -q '^FAIL  test=tap ' $(BENCH_DIR)/defects.log || \
	  { echo "a broken netlist passed"; exit 1; }
	@grep -q '^ERROR.*BIST_FAIL_EGRESS' $(BENCH_DIR)/defects/test=mbist.log || \
	  { echo "test=mbist did not fail on BIST_FAIL_EGRESS"; exit 1; }
	@grep -q '^ERROR.*IDCODE' $(BENCH_DIR)/defects/test=tap.log || \
	  { echo "test=tap did not fail on IDCODE"; exit 1; }
	@echo "check-netlist-bench-fails: both runs fail on the planted defects as they must"

# -----------------------------------------------------------------------------
# SLVT share
# -----------------------------------------------------------------------------

# Read from the flow's final timing summary of each level at SS
SLVT_SUMMARIES := $(BUILD)/sf_bank/final_ss_summary.rpt $(BUILD)/sf_slice/final_ss_summary.rpt
CHECK_SLVT     := python3 scripts/check_slvt.py

.PHONY: check-slvt check-slvt-fails

check-slvt: $(SLVT_SUMMARIES)
	$(CHECK_SLVT) $(SLVT_SUMMARIES)

# A level just over the share and a level without its summary must both fail
check-slvt-fails:
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/no_summary.rpt
	! $(CHECK_SLVT) tests/cases/slvt_over_summary.rpt $(CHECKS_DIR)/no_summary.rpt \
	  > $(CHECKS_DIR)/slvt_fails.log 2>&1
	@cat $(CHECKS_DIR)/slvt_fails.log
	@grep -q '^FAIL tests/cases/slvt_over_summary.rpt: 25.4 % SLVT .*, over 25 %$$' $(CHECKS_DIR)/slvt_fails.log || \
	  { echo "the SLVT share over the limit was not caught"; exit 1; }
	@grep -q '^FAIL $(CHECKS_DIR)/no_summary.rpt: cannot read' $(CHECKS_DIR)/slvt_fails.log || \
	  { echo "the missing summary was not caught"; exit 1; }
	@echo "check-slvt-fails: the share over the limit and the missing summary fail as they must"

# -----------------------------------------------------------------------------
# Combined static drop
# -----------------------------------------------------------------------------

# The two levels' reports of one sign-off run
IR_BANK_REPORT  ?= $(BUILD)/signoff/sf_bank/report.json
IR_SLICE_REPORT ?= $(BUILD)/signoff/sf_slice/report.json
IR_COMBINED     := python3 scripts/ir_combined.py

.PHONY: check-ir-combined check-ir-combined-fails

check-ir-combined:
	$(IR_COMBINED) --bank $(IR_BANK_REPORT) --top $(IR_SLICE_REPORT)

# A bank report without its VSS drop, and a top report over the limit on VDD
# that names another bank GDS: each fault must fail on its own line
check-ir-combined-fails:
	@mkdir -p $(CHECKS_DIR)
	! $(IR_COMBINED) --bank tests/cases/ir_bank_no_vss.json --top tests/cases/ir_slice_over.json \
	  > $(CHECKS_DIR)/ir_combined_fails.log 2>&1
	@cat $(CHECKS_DIR)/ir_combined_fails.log
	@grep -q '^FAIL VDD .* = 3.125 %, over 3.0 %$$' $(CHECKS_DIR)/ir_combined_fails.log || \
	  { echo "the VDD drop over the limit was not caught"; exit 1; }
	@grep -q '^FAIL VSS .* 0 drop/VSS items' $(CHECKS_DIR)/ir_combined_fails.log || \
	  { echo "the missing VSS drop was not caught"; exit 1; }
	@grep -q '^FAIL layouts .* differs' $(CHECKS_DIR)/ir_combined_fails.log || \
	  { echo "the other bank GDS was not caught"; exit 1; }
	@grep -qx '0 passed, 3 failed' $(CHECKS_DIR)/ir_combined_fails.log || \
	  { echo "the case did not run to its closing line"; exit 1; }
	@echo "check-ir-combined-fails: the drop over the limit, the missing rail and the other GDS fail as they must"

# -----------------------------------------------------------------------------
# A neighbour of mutant 17 of the slice against the RTL, formally
# -----------------------------------------------------------------------------

# sf_ctrl against a copy whose core_index bit 2 toggles while the APB side
# idles with psel low, a neighbour of sign-off's mutant 17, which toggles it
# while busy and which test=ecc catches. From reset, with every output
# compared. The pclk reset is held until clk has risen three times, as the
# integration rule for prst_n gives; without that hold the mutant can be told
# apart, which the failing case must show.
PROOF_017_CASE := tests/cases/proof_017_core_index_hold.sed

.PHONY: check-proof-017 check-proof-017-fails

check-proof-017:
	scripts/mutant_miter.sh $(PROOF_017_CASE) $(CHECKS_DIR)/proof_017 3 prove

check-proof-017-fails:
	scripts/mutant_miter.sh $(PROOF_017_CASE) $(CHECKS_DIR)/proof_017_fails 0 counterexample

# -----------------------------------------------------------------------------
# DRC windows
# -----------------------------------------------------------------------------

# Sign-off's DRC runs of each level in the order they were made, the run of
# record first; the stop rule reads the union in this order. The defaults are
# the runs recorded in runs/drc (runs 021 and 022, the slice's on its layout of run 022)
DRC_BANK_SEEDS  ?= 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 \
                   24 25 26 27 28 29 30 31 32 33 34 35 36 37 38 39 40 41 42 43 44 45 46
DRC_SLICE_SEEDS ?= 1 2 3 4 5
DRC_BANK_RUNS   ?= $(BUILD)/signoff/sf_bank $(foreach seed,$(DRC_BANK_SEEDS),$(BUILD)/signoff/drc-bank-seed$(seed))
DRC_SLICE_RUNS  ?= $(BUILD)/signoff/sf_slice $(foreach seed,$(DRC_SLICE_SEEDS),$(BUILD)/signoff/drc-seed$(seed))
DRC_BANK_LEF    ?= $(BUILD)/sf_bank/sf_bank.lef
DRC_JOBS        ?= 4

# Records of the same runs, committed, so that the union can be counted again
# without the run folders (on the layouts that the records' digests name)
DRC_RECORDS       := runs/drc
DRC_BANK_RECORDS  ?= $(DRC_RECORDS)/sf_bank.json $(foreach seed,$(DRC_BANK_SEEDS),$(DRC_RECORDS)/drc-bank-seed$(seed).json)
DRC_SLICE_RECORDS ?= $(DRC_RECORDS)/sf_slice.json $(foreach seed,$(DRC_SLICE_SEEDS),$(DRC_RECORDS)/drc-seed$(seed).json)

KIT_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
DRC_LEF     := $(KIT_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
               $(KIT_LEF_DIR)/fakeram_256x64.lef $(KIT_LEF_DIR)/fakeregfile_128x64.lef
DRC_WINDOWS := python3 scripts/drc_windows.py $(addprefix --lef ,$(DRC_LEF))

.PHONY: drc-windows drc-records drc-windows-records check-drc-windows-fails

drc-windows:
	@mkdir -p $(CHECKS_DIR)
	$(DRC_WINDOWS) --lef $(DRC_BANK_LEF) --jobs $(DRC_JOBS) $(DRC_BANK_RUNS) $(DRC_SLICE_RUNS) \
	  > $(CHECKS_DIR)/drc_windows.txt
	@grep -E '^(sf_bank|sf_slice): (union|stop|windows inside)|^  (union|inside|missed|checked)' $(CHECKS_DIR)/drc_windows.txt
	@echo "drc-windows: every window in $(CHECKS_DIR)/drc_windows.txt"

# A record of each run folder above, into runs/drc
drc-records:
	$(DRC_WINDOWS) --jobs $(DRC_JOBS) --record-dir $(DRC_RECORDS) $(DRC_BANK_RUNS) $(DRC_SLICE_RUNS)

# The same count as drc-windows, from the committed records
drc-windows-records:
	@mkdir -p $(CHECKS_DIR)
	$(DRC_WINDOWS) --lef $(DRC_BANK_LEF) $(DRC_BANK_RECORDS) $(DRC_SLICE_RECORDS) \
	  > $(CHECKS_DIR)/drc_windows_records.txt
	@grep -E '^(sf_bank|sf_slice): (union|stop|windows inside)|^  (union|inside|missed|checked)' \
	  $(CHECKS_DIR)/drc_windows_records.txt
	@echo "drc-windows-records: every window in $(CHECKS_DIR)/drc_windows_records.txt"

# A slice with a turned bank, an SRAM without a LEF, an SRAM past the die
# edge and an unplaced buffer: each must be reported, and the windows of the
# rest still classified
DRC_BAD_SLICE := tests/cases/drc_windows_bad_slice.def

check-drc-windows-fails:
	@mkdir -p $(CHECKS_DIR)
	! $(DRC_WINDOWS) --lef tests/cases/drc_windows_bank.lef --partition sf_bank \
	  --classify $(DRC_BAD_SLICE) > $(CHECKS_DIR)/drc_windows_fails.log 2>&1
	@cat $(CHECKS_DIR)/drc_windows_fails.log
	@for fault in 'u_bank1 (sf_bank): partition in orientation E' \
	    'g_egress\\\[1\\\].u_egress_ram.u_macro (fakeram_512x99): the master is in none' \
	    'g_egress\\\[2\\\].u_egress_ram.u_macro (fakeregfile_128x64): box .* outside the die' \
	    'u_router.spare_buffer (BUFx2_ASAP7_75t_L) is not placed'; do \
	  grep -q "^FAIL $$fault" $(CHECKS_DIR)/drc_windows_fails.log || \
	    { echo "not caught: $$fault"; exit 1; }; \
	done
	@test "$$(grep -c '^FAIL' $(CHECKS_DIR)/drc_windows_fails.log)" -eq 4 || \
	  { echo "faults other than the four planted ones were reported"; exit 1; }
	@grep -q '^  3 eplllrre$$' $(CHECKS_DIR)/drc_windows_fails.log || \
	  { echo "the windows of bank 0, the spine and egress SRAM 0 were not classified"; exit 1; }
	@for fault in 'digest:is not the DEF 000000000000 that the run read' \
	    'window:window 2 at (8,4) lies outside the 8 x 5 grid'; do \
	  case=$${fault%%:*}; text=$${fault#*:}; \
	  ! $(DRC_WINDOWS) --lef tests/cases/drc_windows_bank.lef tests/cases/drc_windows_bad_record_$$case.json \
	    > $(CHECKS_DIR)/drc_windows_record_$$case.log 2>&1 || { echo "record $$case: passed"; exit 1; }; \
	  cat $(CHECKS_DIR)/drc_windows_record_$$case.log; \
	  grep -qF "$$text" $(CHECKS_DIR)/drc_windows_record_$$case.log || { echo "not caught: record $$case"; exit 1; }; \
	done
	@echo "check-drc-windows-fails: the four faults are reported and the rest is classified, and both faulty records are refused"

# Survivors 15, 108, 20 and 95 at the bank, formally
# -----------------------------------------------------------------------------

# One bank under the top's rules for its ports: request credits, release
# credits only after a release, message credits only after a message, and for
# 95 no request from an MBIST start until initialization is done. Each case
# names the mutant's site (tests/proofs/sf_bank_site_check.sv) and its rules.
# 95 is proved. 15, 108 and 20 end undecided at the PDR time limit, so the
# target fails; they stay in as listed misses.
BANK_PORT_RULES  := request,release,message
BANK_PROOF_015   := site:1:21 $(BANK_PORT_RULES)
BANK_PROOF_108   := site:2:20 $(BANK_PORT_RULES)
BANK_PROOF_020   := site:3:20 $(BANK_PORT_RULES)
BANK_PROOF_095   := site:4:0 $(BANK_PORT_RULES),init

# Each must end in a counterexample: 20 without the release rule, 95 without
# the init rule, and mutant 15 moved to entry 5, which holds requests. The
# case of 20 found none within 307 cycles, so that target fails as a listed
# miss.
BANK_FAILS_020   := site:3:20 request,message
BANK_FAILS_095   := site:4:0 $(BANK_PORT_RULES)
BANK_FAILS_ENTRY5 := site:1:5 $(BANK_PORT_RULES)

BANK_PROOFS := 015 108 020 095
BANK_FAILS  := 020 095 ENTRY5

.PHONY: check-proof-bank check-proof-bank-fails

check-proof-bank: $(addprefix check-proof-bank-,$(BANK_PROOFS))
	@echo "check-proof-bank: survivors $(BANK_PROOFS) proved at the bank"

check-proof-bank-fails: $(addprefix check-proof-bank-fails-,$(BANK_FAILS))
	@echo "check-proof-bank-fails: every failing case ends in a counterexample"

check-proof-bank-%:
	scripts/bank_miter.sh $(word 1,$(BANK_PROOF_$*)) $(CHECKS_DIR)/proof_bank_$* prove $(word 2,$(BANK_PROOF_$*))

check-proof-bank-fails-%:
	scripts/bank_miter.sh $(word 1,$(BANK_FAILS_$*)) $(CHECKS_DIR)/proof_bank_fails_$* counterexample \
	  $(word 2,$(BANK_FAILS_$*))

# -----------------------------------------------------------------------------
# Survivor 95 in the first tick of reset
# -----------------------------------------------------------------------------

# The bank and the bank with sign-off's mutant 95, each from the same power-up
# state (tests/proofs/sf_bank_powerup_probe.sv). The probe passes when, before
# the first edge in reset, the mutant reads all eight way SRAMs (ce 1, we 0)
# and the original's SRAM pins are idle: the two differ at the SRAMs' pins in
# a reset frame, though at no port. The failing case compares the original
# with itself and must find no difference.
PROBE_DIR   := $(BUILD)/checks/powerup_095
PROBE_CASE  := tests/cases/proof_095_ready_stage_i.sed
PROBE_FILES := $(TB_RTL_FILES) tb/models/ICGx1_ASAP7_75t_L.sv tb/models/sram_fault_pkg.sv \
               tb/models/fakeram_256x64.sv tb/models/fakeregfile_128x64.sv tests/proofs/sf_bank_powerup_probe.sv

# $(call probe_run,NAME,RTL_DIR): one run, its PROBE lines in NAME.txt
probe_run = sed 's|^rtl/|$(2)/|' $(PROBE_DIR)/files.f > $(PROBE_DIR)/$(1).f && \
  $(subst {files},$(PROBE_DIR)/$(1).f,$(subst {top},sf_bank_powerup_probe,$(CHECK_SIMULATE))) \
    > $(PROBE_DIR)/$(1).log 2>&1 && grep '^PROBE' $(PROBE_DIR)/$(1).log > $(PROBE_DIR)/$(1).txt

# $(call probe_judge,GOLDEN,OTHER): the other reads every way SRAM before the
# first edge and the golden none
probe_judge = g=$$(grep -m1 'before the first edge' $(PROBE_DIR)/$(1).txt); \
  o=$$(grep -m1 'before the first edge' $(PROBE_DIR)/$(2).txt); echo "$(1): $$g"; echo "$(2): $$o"; \
  echo "$$g" | grep -q 'read_enable=0 init_active=0 ce=00000000 we0=0$$' && \
  echo "$$o" | grep -q 'read_enable=1 init_active=0 ce=11111111 we0=0$$'

.PHONY: probe-095-powerup probe-095-powerup-fails

$(PROBE_DIR)/files.f: $(PROBE_FILES) $(PROBE_CASE) tests/checks.mk
	@rm -rf $(PROBE_DIR) && mkdir -p $(PROBE_DIR)/rtl_mutant
	@printf '%s\n' $(abspath $(PROBE_FILES)) | sed 's|^$(CURDIR)/||' > $@
	@cp $(TB_RTL_FILES) $(PROBE_DIR)/rtl_mutant/ && sed -i -E -f $(PROBE_CASE) $(PROBE_DIR)/rtl_mutant/*.sv
	@test "$$({ diff -r rtl $(PROBE_DIR)/rtl_mutant || true; } | grep -c '^>')" -eq 1 || \
	  { echo "probe: the case did not change exactly one line"; exit 1; }

probe-095-powerup: $(PROBE_DIR)/files.f
	@$(call probe_run,original,rtl) && $(call probe_run,mutant,$(PROBE_DIR)/rtl_mutant)
	@if $(call probe_judge,original,mutant); then \
	  echo "probe-095-powerup: PASS, the mutant reads the way SRAMs in the reset's first tick and the original does not"; \
	else echo "probe-095-powerup: FAIL, no such difference"; exit 1; fi

probe-095-powerup-fails: $(PROBE_DIR)/files.f
	@$(call probe_run,original,rtl) && $(call probe_run,original_again,rtl)
	@if $(call probe_judge,original,original_again); then \
	  echo "probe-095-powerup-fails: the original against itself was taken as a difference"; exit 1; \
	else echo "probe-095-powerup-fails: PASS, the original against itself shows no difference"; fi

# -----------------------------------------------------------------------------
# Reset-domain crossings
# -----------------------------------------------------------------------------

# The output of every reset synchronizer of the slice, traced through logic
# into registers that it does not reset and into black-box pins.
# RESET_CROSSINGS_ALLOW may name a file of allowed crossings, a source, a
# target and a reason a line.
RESET_CROSSINGS       := python3 scripts/reset_crossings.py
RESET_CROSSINGS_DIR   := $(CHECKS_DIR)/reset_crossings
RESET_CROSSINGS_ALLOW ?=
RESET_CROSSING_CASE   := tests/cases/reset_crossing_refuse.sed
RESET_CROSSING_COPY   := $(RESET_CROSSINGS_DIR)/refuse

.PHONY: check-reset-crossings check-reset-crossings-fails

check-reset-crossings:
	$(RESET_CROSSINGS) --rtl rtl --out $(RESET_CROSSINGS_DIR)/rtl $(addprefix --allow ,$(RESET_CROSSINGS_ALLOW))

# A copy whose register block takes the synchronized clk reset again in place
# of its registered copy: the check must find crossings into core_read_data
# and core_error. In RTL without the registered copy the case changes no line,
# and the target stops there.
check-reset-crossings-fails:
	@rm -rf $(RESET_CROSSING_COPY) && mkdir -p $(RESET_CROSSING_COPY)/rtl
	@cp rtl/*.sv $(RESET_CROSSING_COPY)/rtl/ && sed -i -E -f $(RESET_CROSSING_CASE) $(RESET_CROSSING_COPY)/rtl/*.sv
	@test "$$({ diff -r rtl $(RESET_CROSSING_COPY)/rtl || true; } | grep -c '^>')" -eq 1 || \
	  { echo "$(RESET_CROSSING_CASE) did not change exactly one line of rtl"; exit 1; }
	status=0; $(RESET_CROSSINGS) --rtl $(RESET_CROSSING_COPY)/rtl --out $(RESET_CROSSING_COPY)/netlist \
	  > $(RESET_CROSSING_COPY)/check.log 2>&1 || status=$$?; \
	cat $(RESET_CROSSING_COPY)/check.log; \
	test $$status -eq 1 || { echo "the check ended with exit status $$status, not 1 for crossings found"; exit 1; }
	@for register in 'core_read_data\[31:0\]' 'core_error'; do \
	  grep -Eq "^CROSSING u_reset_sync\.rst_n_sync -> u_ctrl\.u_core_registers\.$$register: " \
	    $(RESET_CROSSING_COPY)/check.log || { echo "not caught: $$register"; exit 1; }; \
	done
	@echo "check-reset-crossings-fails: the crossings into core_read_data and core_error fail as they must"
