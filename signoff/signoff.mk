# Sign-off and CI targets

SIGNOFF_CONFIG := signoff/tce.toml

.PHONY: ci ci-steps signoff-function signoff-early signoff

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
	@echo "slack check-slack"
	@echo "equivalence equiv"

ci:
	scripts/ci.sh

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants

signoff-early:
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

signoff:
	signoff run $(SIGNOFF_CONFIG)
