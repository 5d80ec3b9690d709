# -----------------------------------------------------------------------------
# tb.mk : top-level testbench runs under both simulators
# -----------------------------------------------------------------------------

# Included by the top Makefile; run from the repository root. Every output goes
# under $(BUILD)/tb. A run passes when its last line (the two-state simulator's
# closing report aside) is BENCH PASS and nothing reported an error.

TB_OUT       := $(BUILD)/tb
TB_THREADS   ?= 3
TB_PERIOD_NS := 1.111

TB_RTL_FILES := rtl/sf_pkg.sv $(filter-out rtl/sf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TB_FILES     := $(TB_RTL_FILES) \
                tb/models/ICGx1_ASAP7_75t_L.sv \
                tb/models/sram_fault_pkg.sv \
                tb/models/fakeram_256x64.sv \
                tb/models/fakeregfile_128x64.sv \
                model/sf_reference_model.sv \
                tb/sf_check_pkg.sv \
                tb/sf_host_pkg.sv \
                tb/sf_tb.sv \
                tb/sf_tb_apb.sv \
                tb/sf_tb_tap.sv

# One word per run: plusargs joined by commas
TB_RUNS := test=flows \
           test=random,seed=1 \
           test=random,seed=2 \
           test=collisions \
           test=backpressure \
           test=stray \
           test=resets \
           test=ecc \
           test=mbist \
           test=tap \
           test=latency \
           test=workload

# -----------------------------------------------------------------------------
# Shared steps
# -----------------------------------------------------------------------------

$(TB_OUT)/files.f: $(TB_FILES) tb/tb.mk
	mkdir -p $(TB_OUT)
	printf '%s\n' $(TB_FILES) > $@

# $(call tb_judge,LOG,MILLISECONDS): the verdict of one run, from its log
tb_judge = last=$$(grep -v '^- ' $(1) | grep -v '^\s*$$' | tail -1); \
  if [ "$$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|^ERROR|%Error|Assertion failed|ProcAssertFail' $(1); \
  then echo "PASS  $(1)  $(2) ms"; else echo "FAIL  $(1)  $(2) ms"; failed=1; fi

# -----------------------------------------------------------------------------
# Two-state runs (Verilator)
# -----------------------------------------------------------------------------

TB_VERILATOR_DIR := $(TB_OUT)/verilator
TB_VERILATOR_BIN := $(TB_VERILATOR_DIR)/obj/sf_tb

$(TB_VERILATOR_BIN): $(TB_OUT)/files.f
	mkdir -p $(TB_VERILATOR_DIR)
	verilator --binary --timing -j $(TB_THREADS) --top-module sf_tb -Wno-fatal -Wno-lint -Wno-style \
	  --Mdir $(TB_VERILATOR_DIR)/obj -f $(TB_OUT)/files.f -o sf_tb > $(TB_VERILATOR_DIR)/build.log 2>&1 \
	  || { tail -20 $(TB_VERILATOR_DIR)/build.log; exit 1; }

.PHONY: tb-verilator tb-sim

tb-verilator: $(TB_VERILATOR_BIN)
	failed=0; \
	for run in $(TB_RUNS); do \
	  log=$(TB_VERILATOR_DIR)/$$run.log; \
	  start=$$(date +%s%N); \
	  $(TB_VERILATOR_BIN) $$(echo "+$$run" | sed 's/,/ +/g') +period_ns=$(TB_PERIOD_NS) > $$log 2>&1 \
	    || echo "exit status $$?" >> $$log; \
	  took=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  $(call tb_judge,$$log,$$took); \
	done; \
	exit $$failed

# -----------------------------------------------------------------------------
# Four-state runs
# -----------------------------------------------------------------------------

TB_SIM_DIR := $(TB_OUT)/sim

tb-sim: $(TB_OUT)/files.f
	mkdir -p $(TB_SIM_DIR)
	failed=0; \
	for run in $(TB_RUNS); do \
	  log=$(TB_SIM_DIR)/$$run.log; \
	  start=$$(date +%s%N); \
	  $(SIMULATE) -f $(TB_OUT)/files.f --top sf_tb --threads 1 --build-threads $(TB_THREADS) \
	    $$(echo "+$$run" | sed 's/,/ +/g') +period_ns=$(TB_PERIOD_NS) > $$log 2>&1 \
	    || echo "exit status $$?" >> $$log; \
	  took=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  $(call tb_judge,$$log,$$took); \
	done; \
	exit $$failed

# -----------------------------------------------------------------------------
# Idle monitor on a broken flag
# -----------------------------------------------------------------------------

# Each case is a sed script that takes one term out of the idle flag in a
# copy of the RTL. The backpressure run, whose first phase places requests
# where each term counts, must fail on the idle port in every copy.
TB_IDLE_CASES := tests/cases/idle_without_queue.sed tests/cases/idle_without_router.sed
TB_IDLE_DIR   := $(TB_OUT)/idle_fails
TB_IDLE_RUN   := test=backpressure

.PHONY: bench-idle-fails

bench-idle-fails: $(TB_OUT)/files.f
	failed=0; \
	for case in $(TB_IDLE_CASES); do \
	  dir=$(TB_IDLE_DIR)/$$(basename $$case .sed); \
	  rm -rf $$dir; mkdir -p $$dir/rtl; \
	  cp rtl/*.sv $$dir/rtl/; \
	  sed -i -f $$case $$dir/rtl/*.sv; \
	  changed=$$({ diff -r rtl $$dir/rtl || true; } | grep -c '^>' || true); \
	  if [ "$$changed" -ne 1 ]; then echo "FAIL  $$case changed $$changed lines, expected 1"; failed=1; continue; fi; \
	  sed "s|^rtl/|$$dir/rtl/|" $(TB_OUT)/files.f > $$dir/files.f; \
	  verilator --binary --timing -j $(TB_THREADS) --top-module sf_tb -Wno-fatal -Wno-lint -Wno-style \
	    --Mdir $$dir/obj -f $$dir/files.f -o sf_tb > $$dir/build.log 2>&1 \
	    || { tail -20 $$dir/build.log; echo "FAIL  $$case did not build"; failed=1; continue; }; \
	  log=$$dir/$(TB_IDLE_RUN).log; \
	  $$dir/obj/sf_tb $$(echo "+$(TB_IDLE_RUN)" | sed 's/,/ +/g') +period_ns=$(TB_PERIOD_NS) > $$log 2>&1 \
	    || echo "exit status $$?" >> $$log; \
	  grep -m 3 '^ERROR.*idle' $$log || true; \
	  if grep -q 'BENCH FAIL' $$log && grep -qE '^ERROR.* idle (is|was) 1 in cycle [0-9]+, expected 0' $$log; \
	  then echo "PASS  $$case fails the bench on the idle port"; \
	  else echo "FAIL  $$case did not fail the bench on the idle port"; failed=1; fi; \
	done; \
	exit $$failed

# -----------------------------------------------------------------------------
# Mutants planted by hand
# -----------------------------------------------------------------------------

# Each case is a sed script that plants one mutant of sign-off's draw in a
# copy of the RTL. Its header names the run that must fail and the error that
# the run must print.
TB_MUTANT_CASES := $(sort $(wildcard tests/cases/mutant_*.sed))
TB_MUTANT_DIR   := $(TB_OUT)/mutant_fails

.PHONY: bench-mutant-fails

bench-mutant-fails: $(TB_OUT)/files.f
	TB_THREADS=$(TB_THREADS) scripts/bench_mutant_fails.sh $(TB_OUT)/files.f $(TB_MUTANT_DIR) $(TB_PERIOD_NS) \
	  $(or $(CASES),$(TB_MUTANT_CASES))

# -----------------------------------------------------------------------------
# Clock-domain register reads on a broken handshake
# -----------------------------------------------------------------------------

# A pclk side that leaves PEND without a request: only the back-to-back reads
# of test=ecc reach PEND, and they must hang there.
TB_READ_CASES := tests/cases/apb_pend_no_request.sed
TB_READ_DIR   := $(TB_OUT)/read_fails

.PHONY: bench-read-fails

bench-read-fails: $(TB_OUT)/files.f
	TB_THREADS=$(TB_THREADS) scripts/bench_mutant_fails.sh $(TB_OUT)/files.f $(TB_READ_DIR) $(TB_PERIOD_NS) \
	  $(TB_READ_CASES)
