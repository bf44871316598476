# Sindoro-TCE

SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD ?= build
THREADS ?= 8

help:
	@echo "make bench      testbench on the RTL, every run, and runs from a random start"
	@echo "make model      protocol models (outside CI)"
	@echo "make kit        seven-layer ASAP7 platform under $(BUILD)/kit"
	@echo "make synth      synthesis at full size"
	@echo "make place      floorplan, power grid, scan and placement"
	@echo "make layout     clock trees, routing, GDS and the hand-off views"
	@echo "make handoff    the hand-off set in \$$(BUILD)/handoff from the signed-off layout, with its checks"
	@echo "make eco-layout ECO 1 on the routed layout of release 1.0 (release 1.1)"
	@echo "make eco2-layout ECO 2 on the layout of ECO 1 (release 1.2)"
	@echo "make signoff    rebuild release 1.0, ECO 1 and ECO 2, then the whole sign-off of ECO 2 and the checks"
	@echo "make checks     the project's own checks on what has been built"
	@echo "make ci         what CI runs"

-include kit/kit.mk
-include tools/tools.mk
-include flow/flow.mk
-include tb/bench.mk
-include model/model.mk
-include signoff/signoff.mk
-include flow/handoff.mk
-include eco/eco.mk

.PHONY: help
