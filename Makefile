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
	@echo "make signoff    rebuild the layout from the checkout, then the whole sign-off and the checks"
	@echo "make checks     the project's own checks on what has been built"
	@echo "make ci         what CI runs"

-include kit/kit.mk
-include tools/tools.mk
-include flow/flow.mk
-include tb/bench.mk
-include model/model.mk
-include signoff/signoff.mk
-include flow/handoff.mk

.PHONY: help
