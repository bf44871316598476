# Sign-off and CI targets

SIGNOFF_CONFIG := signoff/tce.toml
SIGNOFF_CORES ?= 8

.PHONY: ci ci-steps signoff-function signoff-early signoff check-slack check-slack-selftest

# list the CI steps as NAME TARGET, in order
ci-steps:
	@echo "kit kit"
	@echo "kit-check check-kit"
	@echo "function signoff-function"
	@echo "bench-slots2 bench-slots2"
	@echo "synth synth"
	@echo "place place"
	@echo "floorplan-check check-floorplan"
	@echo "early signoff-early"
	@echo "route route"
	@echo "finish finish"
	@echo "slack check-slack"
	@echo "slack-selftest check-slack-selftest"
	@echo "equivalence equiv"

ci:
	scripts/ci.sh

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/function

signoff-early:
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

# negative slack in the flow's final report fails unless signoff/pending lists it
check-slack: $(FLOW_DIR)/report.done
	python3 scripts/check_slack.py $(FLOW_DIR)/reports/final_slack.txt signoff/pending

check-slack-selftest:
	! python3 scripts/check_slack.py tests/cases/flow_slack/negative_setup.txt signoff/pending

# rebuild every result from the checkout, then judge it
signoff:
	$(MAKE) --no-print-directory kit
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory layout
	status=0; signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) --no-print-directory checks || status=1; exit $$status
