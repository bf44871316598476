# Testbench on the RTL

TB_DIR := $(BUILD)/tb
TB_SLOTS2_DIR := $(BUILD)/tb-slots2
TB_RANDOM_DIR := $(BUILD)/tb-random
TB_SOURCES := tb/tce_tb_pkg.sv tb/tce_tb.sv
TB_INCLUDES := $(wildcard tb/*.svh)
TB_RTL = $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard sim/macros/*.v)) $(sort $(wildcard sim/cells/*.v))
TB_JOBS ?= 4
TB_FLAGS := --binary --timing -Wno-fatal -j $(TB_JOBS) --build-jobs $(TB_JOBS) --top-module tce_tb \
            --timescale 1ns/1ps -Itb -Irtl
TB_PERIOD := +period_ns=0.714

# the runs, and the ones that make sense with two staging slots
TB_RUNS := workload hazards switch_order round_robin formats credits compacted \
           reset_ctl reset_eng ecc ecc_sweep trap
TB_RUNS_SLOTS2 := workload hazards switch_order formats credits compacted \
                  reset_ctl reset_eng ecc ecc_sweep trap

$(TB_DIR)/tce_tb: $(TB_SOURCES) $(TB_INCLUDES) $(TB_RTL)
	@mkdir -p $(TB_DIR)
	verilator $(TB_FLAGS) --Mdir $(TB_DIR)/obj -o ../tce_tb $(TB_RTL) $(TB_SOURCES) > $(TB_DIR)/build.log 2>&1 \
	  || { tail -40 $(TB_DIR)/build.log; exit 1; }

$(TB_SLOTS2_DIR)/tce_tb: $(TB_SOURCES) $(TB_INCLUDES) $(TB_RTL)
	@mkdir -p $(TB_SLOTS2_DIR)
	verilator $(TB_FLAGS) -DTCE_STAGING_SLOTS=2 --Mdir $(TB_SLOTS2_DIR)/obj -o ../tce_tb $(TB_RTL) $(TB_SOURCES) \
	  > $(TB_SLOTS2_DIR)/build.log 2>&1 || { tail -40 $(TB_SLOTS2_DIR)/build.log; exit 1; }

# Run each test from the project's root; a run passes when its last line of
# its own (the simulator's closing report aside) is BENCH PASS.
define tb_run_all
	@passed=0; failed=0; start=$$(date +%s%N); \
	for run in $(2); do \
	  $(1)/tce_tb +test=$$run $(TB_PERIOD) > $(1)/$$run.log 2>&1; \
	  last=$$(grep -v '^- ' $(1)/$$run.log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(1)/$$run.log; then \
	    passed=$$((passed + 1)); echo "PASS $$run"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$run"; grep -m 5 'ERROR' $(1)/$$run.log; \
	  fi; \
	done; \
	grep -h '^FIGURE' $(1)/workload.log 2>/dev/null; \
	echo "wall time $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

bench: $(TB_DIR)/tce_tb
	$(call tb_run_all,$(TB_DIR),$(TB_RUNS))
	@$(MAKE) --no-print-directory bench-random

bench-slots2: $(TB_SLOTS2_DIR)/tce_tb
	$(call tb_run_all,$(TB_SLOTS2_DIR),$(TB_RUNS_SLOTS2))

# Random start
#
# The power-up state is all that a seed changes, so the runs that repeat it are
# few and the seeds many. Each register, memory and testbench variable starts
# from a value that the seed picks.
TB_RANDOM_RUNS := workload reset_ctl reset_eng trap
TB_RANDOM_SEEDS := 1 2 3 4 5 6 7 8

$(TB_RANDOM_DIR)/tce_tb: $(TB_SOURCES) $(TB_INCLUDES) $(TB_RTL)
	@mkdir -p $(TB_RANDOM_DIR)
	verilator $(TB_FLAGS) --x-initial unique --Mdir $(TB_RANDOM_DIR)/obj -o ../tce_tb $(TB_RTL) $(TB_SOURCES) \
	  > $(TB_RANDOM_DIR)/build.log 2>&1 || { tail -40 $(TB_RANDOM_DIR)/build.log; exit 1; }

define tb_run_random
	@passed=0; failed=0; start=$$(date +%s%N); \
	for run in $(TB_RANDOM_RUNS); do \
	  for seed in $(TB_RANDOM_SEEDS); do \
	    log=$(1)/$$run.$$seed.log; \
	    $(1)/tce_tb +test=$$run +verilator+rand+reset+2 +verilator+seed+$$seed $(TB_PERIOD) > $$log 2>&1; \
	    last=$$(grep -v '^- ' $$log | tail -1); \
	    if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	      passed=$$((passed + 1)); echo "PASS $$run seed $$seed"; \
	    else \
	      failed=$$((failed + 1)); echo "FAIL $$run seed $$seed"; grep -m 5 -E 'ERROR|Error' $$log; \
	    fi; \
	  done; \
	done; \
	echo "wall time $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

bench-random: $(TB_RANDOM_DIR)/tce_tb
	$(call tb_run_random,$(TB_RANDOM_DIR))

bench-random-runs:
	$(call tb_run_random,$(TB_RUN_DIR))

# Bad RTL
#
# Each selftest builds the testbench on a copy of the RTL that a case in
# tests/cases changes, and passes only when the runs fail with the message
# that the case is meant to raise.
TB_SELFTEST_DIR := $(BUILD)/tb-selftest

define tb_build_bad
	@mkdir -p $(1)
	python3 scripts/checks/mutate.py $(2) $(1)/rtl
	verilator $(filter-out -Irtl,$(TB_FLAGS)) -I$(1)/rtl $(3) --Mdir $(1)/obj -o ../tce_tb $$(ls $(1)/rtl/*.sv | sort) \
	  $(filter-out rtl/%,$(TB_RTL)) $(TB_SOURCES) > $(1)/build.log 2>&1 || { tail -40 $(1)/build.log; exit 1; }
endef

define tb_expect_failure
	@if $(MAKE) --no-print-directory $(2) TB_RUN_DIR=$(1) > $(1)/runs.log 2>&1; then \
	  cat $(1)/runs.log; echo "$(3): the bad RTL passed, FAIL"; exit 1; fi; \
	cat $(1)/runs.log; \
	grep -q '$(4)' $(1)/*.log || { echo "$(3): the runs failed, but without '$(4)', FAIL"; exit 1; }; \
	echo "$(3): the bad RTL failed with '$(4)', PASS"
endef

bench-runs:
	$(call tb_run_all,$(TB_RUN_DIR),$(TB_RUN_LIST))

# assertions armed from time 0 must fire from a random start
bench-random-selftest:
	$(call tb_build_bad,$(TB_SELFTEST_DIR)/random,tests/cases/bench_random/checks_armed_at_start.sed,--x-initial unique)
	$(call tb_expect_failure,$(TB_SELFTEST_DIR)/random,bench-random-runs,bench-random-selftest,Assertion failed)

# port overrides that act one edge late must fail the reset timing checks
bench-reset-selftest:
	$(call tb_build_bad,$(TB_SELFTEST_DIR)/reset,tests/cases/bench_reset/port_override_late.sed)
	$(call tb_expect_failure,$(TB_SELFTEST_DIR)/reset,bench-runs TB_RUN_LIST="reset_eng reset_ctl",bench-reset-selftest,reset timing:)

.PHONY: bench bench-slots2 bench-random bench-random-runs bench-runs bench-random-selftest bench-reset-selftest

# Table captures of release 1.2
#
# The capture cases at the end of trap must fail on the RTL of release 1.2,
# to which the case takes a copy of the RTL back: the matrix state of a read
# and of an overwrite in the transfer cycle, and the format of a fetch. The
# run does not stop at its error limit, so every kind of case is reached.
CAPTURE_MESSAGES := 'enable 1 written at edge n+1: trap in cycle n+2, expected none' \
                    'with overwrites, enable 0 written at edge n+1: haz_stall 0 for the overwrite of cycle n, expected 1' \
                    'full 1 written at edge n+1: 1 L2 reads, expected 128'

bench-capture-release:
	@status=0; \
	for slots in 4 2; do \
	  dir=$(TB_SELFTEST_DIR)/capture$$slots; rm -rf $$dir; mkdir -p $$dir/rtl; \
	  cp rtl/*.sv rtl/*.svh $$dir/rtl/; \
	  patch -s -d $$dir -p1 < tests/cases/capture_window/release_1_2.patch || exit 1; \
	  echo "release 1.2, $$slots slots: building the testbench"; \
	  verilator $(filter-out -Irtl,$(TB_FLAGS)) -I$$dir/rtl -DTCE_STAGING_SLOTS=$$slots --Mdir $$dir/obj -o ../tce_tb \
	    $$(ls $$dir/rtl/*.sv | sort) $(filter-out rtl/%,$(TB_RTL)) $(TB_SOURCES) > $$dir/build.log 2>&1 \
	    || { tail -40 $$dir/build.log; exit 1; }; \
	  $$dir/tce_tb +test=trap +seed=1 +max_errors=1000000 $(TB_PERIOD) > $$dir/trap.log 2>&1; \
	  for message in $(CAPTURE_MESSAGES); do \
	    line=$$(grep -m 1 -F "$$message" $$dir/trap.log); \
	    if [ -n "$$line" ]; then \
	      echo "release 1.2, $$slots slots: trap fails as expected: $$line"; \
	    else \
	      echo "release 1.2, $$slots slots: trap did not report '$$message', FAIL"; status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status

.PHONY: bench-capture-release
