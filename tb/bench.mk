# Testbench on the RTL

TB_DIR := $(BUILD)/tb
TB_SLOTS2_DIR := $(BUILD)/tb-slots2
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

bench-slots2: $(TB_SLOTS2_DIR)/tce_tb
	$(call tb_run_all,$(TB_SLOTS2_DIR),$(TB_RUNS_SLOTS2))

.PHONY: bench bench-slots2
