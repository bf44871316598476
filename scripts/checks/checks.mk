# Project checks on what has been built

CHECKS_DIR := $(BUILD)/checks
CHECKS := slvt straps scan xprop latency layers
CHECK_FINAL_DIR ?= $(BUILD)/flow/final
CHECK_GDS ?= $(CHECK_FINAL_DIR)/tce_top.gds

# Take the latest stage of the current run, or else the final layout. The final folder
# can still point at an older run, which would not match the RTL and the chain list.
CHECK_STAGES := 11_final 10_droute 9_groute 8_repair 7_cts 6_place
CHECK_DEF ?= $(firstword $(foreach stage,$(CHECK_STAGES),$(wildcard $(FLOW_DIR)/$(stage).def)) \
  $(wildcard $(CHECK_FINAL_DIR)/tce_top.def))
CHECK_CHAINS ?= $(dir $(realpath $(CHECK_DEF)))scan_chains.txt
CHECK_NETLIST := $(CHECKS_DIR)/tce_top.v
CHECK_PYTHON ?= python3
CASES := tests/cases

# Run every check, go on after a failure, and end with the count
define run_all
	@passed=0; failed=0; failed_names=""; \
	for name in $(2); do \
	  echo "=== $(1) $$name"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $(1)-$$name; then \
	    passed=$$((passed + 1)); echo "=== $(1) $$name: PASS ($$(( $$(date +%s) - start )) s)"; \
	  else \
	    failed=$$((failed + 1)); failed_names="$$failed_names $$name"; \
	    echo "=== $(1) $$name: FAIL ($$(( $$(date +%s) - start )) s)"; \
	  fi; \
	done; \
	echo "failed: $${failed_names:- none}"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

checks:
	$(call run_all,check,$(CHECKS))

# Write the netlist of the last layout, scan chains included
check-netlist: THREADS = 4
check-netlist:
	@mkdir -p $(CHECKS_DIR)
	@test -f "$(CHECK_DEF)" || { echo "netlist: no layout DEF at '$(CHECK_DEF)'"; exit 1; }
	@test -n "$(PNR_RUN)" || { echo "netlist: PNR_RUN is not defined"; exit 1; }
	set -o pipefail; CHECK_KIT=$(KIT_TCL) CHECK_DEF=$(CHECK_DEF) CHECK_NETLIST=$(CHECK_NETLIST) \
	  $(PNR_RUN) scripts/checks/write_netlist.tcl > $(CHECKS_DIR)/netlist.log 2>&1 \
	  || { tail -20 $(CHECKS_DIR)/netlist.log; exit 1; }
	@grep '^netlist:' $(CHECKS_DIR)/netlist.log

check-slvt:
	$(CHECK_PYTHON) scripts/checks/slvt_share.py $(CHECK_DEF)

check-straps:
	$(CHECK_PYTHON) scripts/checks/strap_share.py --lef $(KIT_TECH_LEF) $(CHECK_DEF)

check-scan: check-netlist
	$(CHECK_PYTHON) scripts/checks/scan_shift.py --hook $(CHECK_SIM_HOOK) --netlist $(CHECK_NETLIST) \
	  --chains $(CHECK_CHAINS) --work $(CHECKS_DIR)/scan_shift

check-xprop:
	$(CHECK_PYTHON) scripts/checks/x_check.py --hook $(CHECK_SIM_HOOK) --work $(CHECKS_DIR)/x_check

check-latency:
	$(CHECK_PYTHON) scripts/checks/staged_latency.py --hook $(CHECK_SIM_HOOK) --work $(CHECKS_DIR)/staged_latency

check-layers:
	$(KIT_PYTHON) kit/check_layers.py $(KIT_TECH_LEF) $(CHECK_GDS)

# Run a check on a bad input, and pass only when it fails for the expected reason
define expect_failure
	@mkdir -p $(CHECKS_DIR)/selftest
	@echo "selftest: $(1)"
	@if $(2) > $(CHECKS_DIR)/selftest/$(1).log 2>&1; then \
	  cat $(CHECKS_DIR)/selftest/$(1).log; echo "selftest: $(1) passed its bad input"; exit 1; fi; \
	cat $(CHECKS_DIR)/selftest/$(1).log; \
	for pattern in $(3); do \
	  grep -Eq "$$pattern" $(CHECKS_DIR)/selftest/$(1).log \
	    || { echo "selftest: $(1) failed, but without '$$pattern'"; exit 1; }; \
	done; \
	echo "selftest: $(1) failed as expected"
endef

SELFTESTS := slvt straps scan xprop latency latency-idle layers floorplan

checks-selftest:
	$(call run_all,selftest,$(SELFTESTS))

selftest-slvt:
	$(call expect_failure,slvt,$(CHECK_PYTHON) scripts/checks/slvt_share.py $(CASES)/slvt_share/slvt_heavy.v,\
	  "SLVT share 50.00% of 4 standard cells" "^slvt: FAIL")

selftest-straps:
	$(call expect_failure,straps,$(CHECK_PYTHON) scripts/checks/strap_share.py --lef $(KIT_TECH_LEF) \
	  $(CASES)/strap_share/wide_m5_straps.def,"M5 share 29.2% is over 20%" "^straps: FAIL")

selftest-scan:
	$(call expect_failure,scan,$(CHECK_PYTHON) scripts/checks/scan_shift.py --hook $(CHECK_SIM_HOOK) \
	  --netlist $(CASES)/scan_shift/broken_chains.v --chains $(CASES)/scan_shift/broken_chains.txt \
	  --work $(CHECKS_DIR)/selftest/scan_shift,\
	  "chain 0 clk_eng 3 flops: FAIL" "chain 1 clk_ctl 2 flops: FAIL" "chain 2 clk_eng 2 flops: unknown until shift 2" "^scan: FAIL")

selftest-xprop:
	$(call expect_failure,xprop,$(CHECK_PYTHON) scripts/checks/mutate.py $(CASES)/x_check/sw_done_unreset.sed \
	  $(CHECKS_DIR)/selftest/x_rtl && $(CHECK_PYTHON) scripts/checks/x_check.py --hook $(CHECK_SIM_HOOK) \
	  --rtl $(CHECKS_DIR)/selftest/x_rtl --work $(CHECKS_DIR)/selftest/x_check,\
	  "clk_eng sw_done unknown" "^xcheck: FAIL")

selftest-latency:
	$(call expect_failure,latency,$(CHECK_PYTHON) scripts/checks/mutate.py $(CASES)/staged_latency/port_never_staged.sed \
	  $(CHECKS_DIR)/selftest/latency_rtl && $(CHECK_PYTHON) scripts/checks/staged_latency.py --hook $(CHECK_SIM_HOOK) \
	  --rtl $(CHECKS_DIR)/selftest/latency_rtl --work $(CHECKS_DIR)/selftest/staged_latency,\
	  "assertion .*tce_restore.sv:[0-9]+ failed" "^latency: FAIL")

selftest-latency-idle:
	$(call expect_failure,latency-idle,$(CHECK_PYTHON) scripts/checks/staged_latency.py --hook $(CHECK_SIM_HOOK) \
	  --bench scripts/checks/tce_x_check_tb.sv --top tce_x_check_tb --work $(CHECKS_DIR)/selftest/staged_latency_idle,\
	  "no staged read happened" "^latency: FAIL")

selftest-layers:
	$(call expect_failure,layers,$(CHECK_PYTHON) $(CASES)/layers/m8_shape.py $(CHECKS_DIR)/selftest/m8_shape.gds \
	  && $(KIT_PYTHON) kit/check_layers.py $(CASES)/layers/tech_with_m8.lef $(CHECKS_DIR)/selftest/m8_shape.gds,\
	  "routing layer M8 lies above M7" "shapes on 80/0 .M8." "0 passed.+2 failed")

selftest-floorplan:
	@mkdir -p $(CHECKS_DIR)/selftest
	sed -f $(CASES)/floorplan/off_outline.sed flow/settings.tcl > $(CHECKS_DIR)/selftest/off_outline_settings.tcl
	$(call expect_failure,floorplan,python3 scripts/check_floorplan.py --kit $(KIT_TCL) \
	  --settings $(CHECKS_DIR)/selftest/off_outline_settings.tcl --floorplan $(FLOW_DIR)/1_floorplan.def --placed $(PLACED_DEF),\
	  "FAIL utilization: .* target 62.0%" "FAIL outline: .* frozen outline 330.0 x 159.3 um" "19 passed. 2 failed")

.PHONY: checks checks-selftest check-netlist $(addprefix check-,$(CHECKS)) $(addprefix selftest-,$(SELFTESTS))
