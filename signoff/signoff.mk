# Sign-off and CI targets

SIGNOFF_CONFIG := signoff/tce.toml
SIGNOFF_CORES ?= 8

.PHONY: ci ci-steps signoff-function signoff-early signoff check-slack check-slack-selftest

# CI lanes run side by side after the setup lane, each with its own pinned
# threads: the flow 8, the function check 5 and the benches 2, 15 cores in all.
CI_FLOW_THREADS ?= 8
CI_FUNCTION_CORES ?= 5
CI_BENCH_JOBS ?= 2
ci_flow = THREADS=$(CI_FLOW_THREADS) FLOW_THREADS=$(CI_FLOW_THREADS) SIGNOFF_CORES=$(CI_FLOW_THREADS)
ci_function = SIGNOFF_CORES=$(CI_FUNCTION_CORES)
ci_bench = TB_JOBS=$(CI_BENCH_JOBS)

# list the CI steps as LANE NAME TARGET and the lane's settings, in order within each lane
ci-steps:
	@echo "setup kit kit"
	@echo "setup kit-check check-kit"
	@echo "function function signoff-function $(ci_function)"
	@echo "bench bench-slots2 bench-slots2 $(ci_bench)"
	@echo "bench bench-random bench-random $(ci_bench)"
	@echo "bench bench-capture-release bench-capture-release $(ci_bench)"
	@echo "flow synth synth $(ci_flow)"
	@echo "flow place place $(ci_flow)"
	@echo "flow floorplan-check check-floorplan $(ci_flow)"
	@echo "flow early signoff-early $(ci_flow)"
	@echo "flow route route $(ci_flow)"
	@echo "flow finish finish $(ci_flow)"
	@echo "flow slack check-slack $(ci_flow)"
	@echo "flow slack-selftest check-slack-selftest $(ci_flow)"
	@echo "flow equivalence equiv $(ci_flow)"

ci:
	scripts/ci.sh

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/function

signoff-early:
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(SIGNOFF_CORES)

# negative slack in the flow's final report fails unless signoff/pending lists it
check-slack: $(FLOW_DIR)/report.done
	python3 scripts/check_slack.py $(FLOW_DIR)/reports/final_slack.txt signoff/pending

check-slack-selftest:
	! python3 scripts/check_slack.py tests/cases/flow_slack/negative_setup.txt signoff/pending

# Rebuild the layout from the checkout, then its whole sign-off and the project's checks
signoff:
	$(MAKE) --no-print-directory kit
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory layout
	status=0; \
	echo "signoff: $(SIGNOFF_CONFIG)"; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory check-floorplan check-floorplan-routed check-slack || status=1; \
	exit $$status
