# Layout flow

FLOW_RUN ?= main
FLOW_DIR := $(BUILD)/flow/$(FLOW_RUN)
FLOW_THREADS ?= 8
FLOW_NETLIST ?= $(BUILD)/synth/tce_top.v
FLOW_SDC := constraints/tce_func.sdc
FLOW_SDC_SHIFT := constraints/tce_shift.sdc
FLOW_HOOKS ?=
FLOW_COMMON := flow/settings.tcl flow/common.tcl $(BUILD)/kit/kit.tcl $(if $(FLOW_HOOKS),$(sort $(wildcard $(FLOW_HOOKS)/*.tcl)))
FLOW_ENV = BUILD=$(BUILD) FLOW_RUN_DIR=$(FLOW_DIR) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) \
  FLOW_SDC_SHIFT=$(FLOW_SDC_SHIFT) FLOW_HOOKS=$(FLOW_HOOKS)
PLACED_DEF := $(FLOW_DIR)/6_place.def
FINAL_DIR := $(BUILD)/flow/final
PICTURE_DIR ?= runs/flow
GDS_RUN ?= klayout -zz

# Run one stage script with its log, and mark it done only when it ends cleanly
define flow_stage
	@test -n "$(PNR_RUN)" || { echo "flow: PNR_RUN is not defined"; exit 1; }
	@mkdir -p $(FLOW_DIR)
	set -o pipefail; $(FLOW_ENV) $(PNR_RUN) flow/$(1).tcl 2>&1 | tee $(FLOW_DIR)/$(1).log
	@touch $@
endef

# Pin the threads of every stage so runs repeat
$(FLOW_DIR)/%.done: THREADS = $(FLOW_THREADS)

# Key each stage on the content of its inputs and of the stage before it
$(FLOW_DIR)/.floorplan.inputs: FORCE
	@scripts/content_stamp.sh $@ flow/floorplan.tcl $(FLOW_COMMON) $(FLOW_NETLIST)

$(FLOW_DIR)/.pdn.inputs: FORCE $(FLOW_DIR)/.floorplan.inputs
	@scripts/content_stamp.sh $@ flow/pdn.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_DIR)/.floorplan.inputs

$(FLOW_DIR)/.scan_swap.inputs: FORCE $(FLOW_DIR)/.pdn.inputs
	@scripts/content_stamp.sh $@ flow/scan_swap.tcl flow/scan_common.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_DIR)/.pdn.inputs

$(FLOW_DIR)/.place.inputs: FORCE $(FLOW_DIR)/.scan_swap.inputs
	@scripts/content_stamp.sh $@ flow/place.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_DIR)/.scan_swap.inputs

$(FLOW_DIR)/.scan_stitch.inputs: FORCE $(FLOW_DIR)/.place.inputs
	@scripts/content_stamp.sh $@ flow/scan_stitch.tcl flow/scan_common.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_DIR)/.place.inputs

$(FLOW_DIR)/.place_detail.inputs: FORCE $(FLOW_DIR)/.scan_stitch.inputs
	@scripts/content_stamp.sh $@ flow/place_detail.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_DIR)/.scan_stitch.inputs

$(FLOW_DIR)/.cts.inputs: FORCE $(FLOW_DIR)/.place_detail.inputs
	@scripts/content_stamp.sh $@ flow/cts.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_DIR)/.place_detail.inputs

$(FLOW_DIR)/.repair.inputs: FORCE $(FLOW_DIR)/.cts.inputs
	@scripts/content_stamp.sh $@ flow/repair.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_SDC_SHIFT) $(FLOW_DIR)/.cts.inputs

$(FLOW_DIR)/.groute.inputs: FORCE $(FLOW_DIR)/.repair.inputs
	@scripts/content_stamp.sh $@ flow/groute.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_SDC_SHIFT) $(FLOW_DIR)/.repair.inputs

$(FLOW_DIR)/.droute.inputs: FORCE $(FLOW_DIR)/.groute.inputs
	@scripts/content_stamp.sh $@ flow/droute.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_SDC_SHIFT) $(FLOW_DIR)/.groute.inputs

$(FLOW_DIR)/.finish.inputs: FORCE $(FLOW_DIR)/.droute.inputs
	@scripts/content_stamp.sh $@ flow/finish.tcl flow/slew_check.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_SDC_SHIFT) \
	  $(FLOW_DIR)/.droute.inputs

$(FLOW_DIR)/.extract.inputs: FORCE $(FLOW_DIR)/.finish.inputs
	@scripts/content_stamp.sh $@ flow/extract.tcl flow/slew_check.tcl flow/settings.tcl $(BUILD)/kit/kit.tcl \
	  $(FLOW_DIR)/.finish.inputs

$(FLOW_DIR)/.report.inputs: FORCE $(FLOW_DIR)/.extract.inputs
	@scripts/content_stamp.sh $@ flow/report.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_SDC_SHIFT) $(FLOW_DIR)/.extract.inputs

$(FLOW_DIR)/.gds.inputs: FORCE $(FLOW_DIR)/.finish.inputs
	@scripts/content_stamp.sh $@ flow/gds.py $(KIT_LYT) $(KIT_CELL_GDS) $(FLOW_DIR)/.finish.inputs

$(FLOW_DIR)/.views.inputs: FORCE $(FLOW_DIR)/.extract.inputs
	@scripts/content_stamp.sh $@ flow/views.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_DIR)/.extract.inputs

$(FLOW_DIR)/floorplan.done: $(FLOW_DIR)/.floorplan.inputs
	$(call flow_stage,floorplan)

$(FLOW_DIR)/pdn.done: $(FLOW_DIR)/.pdn.inputs $(FLOW_DIR)/floorplan.done
	$(call flow_stage,pdn)

$(FLOW_DIR)/scan_swap.done: $(FLOW_DIR)/.scan_swap.inputs $(FLOW_DIR)/pdn.done
	$(call flow_stage,scan_swap)

$(FLOW_DIR)/place.done: $(FLOW_DIR)/.place.inputs $(FLOW_DIR)/scan_swap.done
	$(call flow_stage,place)

$(FLOW_DIR)/scan_stitch.done: $(FLOW_DIR)/.scan_stitch.inputs $(FLOW_DIR)/place.done
	$(call flow_stage,scan_stitch)

$(FLOW_DIR)/place_detail.done: $(FLOW_DIR)/.place_detail.inputs $(FLOW_DIR)/scan_stitch.done
	$(call flow_stage,place_detail)

$(FLOW_DIR)/cts.done: $(FLOW_DIR)/.cts.inputs $(FLOW_DIR)/place_detail.done
	$(call flow_stage,cts)

$(FLOW_DIR)/repair.done: $(FLOW_DIR)/.repair.inputs $(FLOW_DIR)/cts.done
	$(call flow_stage,repair)

$(FLOW_DIR)/groute.done: $(FLOW_DIR)/.groute.inputs $(FLOW_DIR)/repair.done
	$(call flow_stage,groute)

$(FLOW_DIR)/droute.done: $(FLOW_DIR)/.droute.inputs $(FLOW_DIR)/groute.done
	$(call flow_stage,droute)

$(FLOW_DIR)/finish.done: $(FLOW_DIR)/.finish.inputs $(FLOW_DIR)/droute.done
	$(call flow_stage,finish)

# Extract the final wires as sign-off does, in OpenROAD, and fail on a slew
# over the limit as sign-off's timer reads it
$(FLOW_DIR)/extract.done: $(FLOW_DIR)/.extract.inputs $(FLOW_DIR)/finish.done
	set -o pipefail; $(FLOW_ENV) openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/extract.tcl 2>&1 \
	  | tee $(FLOW_DIR)/extract.log
	set -o pipefail; $(FLOW_ENV) SLEW_CHECK_DEF=$(FLOW_DIR)/11_final.def SLEW_CHECK_LIST=$(FLOW_DIR)/reports/final_slew.txt \
	  SLEW_CHECK_MARGIN=0 openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/slew_check.tcl 2>&1 \
	  | tee $(FLOW_DIR)/final_slew.log
	@! grep -q . $(FLOW_DIR)/reports/final_slew.txt || { echo "flow: slew over the limit at the drivers in $(FLOW_DIR)/reports/final_slew.txt"; exit 1; }
	@touch $@

$(FLOW_DIR)/report.done: $(FLOW_DIR)/.report.inputs $(FLOW_DIR)/extract.done
	$(call flow_stage,report)

# Merge the cell layouts into the routed block and check that nothing lies above M7
$(FLOW_DIR)/gds.done: $(FLOW_DIR)/.gds.inputs $(FLOW_DIR)/finish.done
	set -o pipefail; $(GDS_RUN) -rd lyt=$(KIT_LYT) -rd def_file=$(FLOW_DIR)/11_final.def \
	  -rd "cell_gds=$(KIT_CELL_GDS)" -rd allow_empty='fake.*' -rd gds_file=$(FLOW_DIR)/11_final.gds \
	  -r flow/gds.py 2>&1 | tee $(FLOW_DIR)/gds.log
	$(KIT_PYTHON) kit/check_layers.py $(FLOW_DIR)/11_final.gds 2>&1 | tee $(FLOW_DIR)/check_layers.log
	@touch $@

# Write the timing model of each corner in a session of its own
$(FLOW_DIR)/views_%.done: $(FLOW_DIR)/.views.inputs $(FLOW_DIR)/extract.done
	@test -n "$(PNR_RUN)" || { echo "flow: PNR_RUN is not defined"; exit 1; }
	set -o pipefail; $(FLOW_ENV) VIEW_CORNER=$* $(PNR_RUN) flow/views.tcl 2>&1 | tee $(FLOW_DIR)/views_$*.log
	@touch $@

# Cut the pins free of the abstract that the SS session closed over the die
$(FLOW_DIR)/views/tce_top.lef: $(FLOW_DIR)/views_ss.done scripts/abstract_lef.py scripts/layout_shapes.py
	python3 scripts/abstract_lef.py --tech $(KIT_TECH_LEF) $(FLOW_DIR)/views/tce_top.closed.lef $@

# List the pins of the routed layout in order along each edge
$(FLOW_DIR)/views/tce_top.pins: $(FLOW_DIR)/finish.done scripts/pin_order.py scripts/layout_shapes.py
	@mkdir -p $(dir $@)
	python3 scripts/pin_order.py $(FLOW_DIR)/11_final.def $@

# Report insertion delay, skew, port registers and clock pin slew at each corner
$(FLOW_DIR)/reports/clock_%.txt: $(FLOW_DIR)/extract.done scripts/clock_report.tcl
	@test -n "$(PNR_RUN)" || { echo "flow: PNR_RUN is not defined"; exit 1; }
	set -o pipefail; BUILD=$(BUILD) FLOW_SDC=$(FLOW_SDC) CLOCK_REPORT_DB=$(FLOW_DIR)/11_final.odb \
	  CLOCK_REPORT_CORNER=$* CLOCK_REPORT_WIRES=$(FLOW_DIR)/11_final.spef CLOCK_REPORT_FILE=$@.part \
	  $(PNR_RUN) scripts/clock_report.tcl 2>&1 | tee $(FLOW_DIR)/clock_$*.log
	mv $@.part $@

# Point the sign-off paths at this run, and copy its hand-off views beside them
gds: $(FLOW_DIR)/gds.done
	@mkdir -p $(FINAL_DIR)
	ln -sfn $(abspath $(FLOW_DIR))/11_final.def $(FINAL_DIR)/tce_top.def
	ln -sfn $(abspath $(FLOW_DIR))/11_final.gds $(FINAL_DIR)/tce_top.gds

views: $(foreach corner,ss tt ff,$(FLOW_DIR)/views_$(corner).done) $(FLOW_DIR)/views/tce_top.lef $(FLOW_DIR)/views/tce_top.pins
	@mkdir -p $(FINAL_DIR)
	cp $(FLOW_DIR)/11_final.v $(FINAL_DIR)/tce_top.v
	cp $(FLOW_DIR)/11_final.spef $(FINAL_DIR)/tce_top.spef
	cp $(FLOW_DIR)/views/tce_top.lef $(FLOW_DIR)/views/tce_top.pins $(FLOW_DIR)/views/tce_top_*.lib \
	  $(FLOW_DIR)/views/tce_views.sdc $(FINAL_DIR)/

floorplan: $(FLOW_DIR)/floorplan.done
pdn: $(FLOW_DIR)/pdn.done
place: $(FLOW_DIR)/place_detail.done
cts: $(FLOW_DIR)/repair.done
route: $(FLOW_DIR)/droute.done
finish: $(FLOW_DIR)/report.done
clock-report: $(foreach corner,ss tt ff,$(FLOW_DIR)/reports/clock_$(corner).txt)
layout: gds views clock-report $(FLOW_DIR)/report.done

# Draw the routed layout and its cell density into the run records
picture: $(FLOW_DIR)/finish.done
	set -o pipefail; klayout -zz -rd lyt=$(KIT_LYT) -rd settings_file=flow/settings.tcl \
	  -rd def_file=$(FLOW_DIR)/11_final.def -rd png_file=$(PICTURE_DIR)/layout.png -rd width=600 -rd oversampling=3 \
	  -r scripts/picture.py 2>&1 | tee $(FLOW_DIR)/picture.log
	python3 scripts/png_note.py $(PICTURE_DIR)/layout.png "made by scripts/picture.py through make picture"
	set -o pipefail; QT_QPA_PLATFORM=offscreen BUILD=$(BUILD) PICTURE_DEF=$(FLOW_DIR)/11_final.def \
	  PICTURE_PNG=$(PICTURE_DIR)/congestion.png openroad -no_init -no_splash -threads $(THREADS) -exit \
	  scripts/congestion.tcl 2>&1 | tee $(FLOW_DIR)/congestion.log
	python3 scripts/png_note.py $(PICTURE_DIR)/congestion.png "made by scripts/congestion.tcl through make picture"

# Hold the placed layout to the floorplan and scan targets
check-floorplan: $(FLOW_DIR)/place_detail.done
	python3 scripts/check_floorplan.py --kit $(BUILD)/kit/kit.tcl --settings flow/settings.tcl \
	  --floorplan $(FLOW_DIR)/1_floorplan.def --placed $(PLACED_DEF)

# Hold the pins of the routed layout to the same order as the placed one
check-floorplan-routed: $(FLOW_DIR)/place_detail.done $(FLOW_DIR)/finish.done
	python3 scripts/check_floorplan.py --kit $(BUILD)/kit/kit.tcl --settings flow/settings.tcl \
	  --floorplan $(FLOW_DIR)/1_floorplan.def --placed $(PLACED_DEF) --routed $(FLOW_DIR)/11_final.def

.PHONY: floorplan pdn place cts route finish gds views clock-report layout picture check-floorplan \
  check-floorplan-routed FORCE
FORCE:
