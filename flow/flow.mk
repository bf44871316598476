# Floorplan, power grid, scan and placement

FLOW_RUN ?= main
FLOW_DIR := $(BUILD)/flow/$(FLOW_RUN)
FLOW_THREADS ?= 4
FLOW_NETLIST ?= $(BUILD)/synth/tce_top.v
FLOW_SDC := constraints/tce_func.sdc
FLOW_HOOKS ?=
FLOW_COMMON := flow/settings.tcl flow/common.tcl $(BUILD)/kit/kit.tcl $(if $(FLOW_HOOKS),$(sort $(wildcard $(FLOW_HOOKS)/*.tcl)))
FLOW_ENV = BUILD=$(BUILD) FLOW_RUN_DIR=$(FLOW_DIR) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) FLOW_HOOKS=$(FLOW_HOOKS)
PLACED_DEF := $(FLOW_DIR)/6_place.def
FLOW_PICTURE := $(FLOW_DIR)/layout.png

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

$(FLOW_DIR)/.pdn.inputs: FORCE
	@scripts/content_stamp.sh $@ flow/pdn.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_DIR)/.floorplan.inputs

$(FLOW_DIR)/.scan_swap.inputs: FORCE
	@scripts/content_stamp.sh $@ flow/scan_swap.tcl flow/scan_common.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_DIR)/.pdn.inputs

$(FLOW_DIR)/.place.inputs: FORCE
	@scripts/content_stamp.sh $@ flow/place.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_DIR)/.scan_swap.inputs

$(FLOW_DIR)/.scan_stitch.inputs: FORCE
	@scripts/content_stamp.sh $@ flow/scan_stitch.tcl flow/scan_common.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_DIR)/.place.inputs

$(FLOW_DIR)/.place_detail.inputs: FORCE
	@scripts/content_stamp.sh $@ flow/place_detail.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_DIR)/.scan_stitch.inputs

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

floorplan: $(FLOW_DIR)/floorplan.done
pdn: $(FLOW_DIR)/pdn.done
place: $(FLOW_DIR)/place_detail.done

# Draw the latest placed layout
picture: $(FLOW_DIR)/place_detail.done
	QT_QPA_PLATFORM=offscreen BUILD=$(BUILD) PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$(FLOW_PICTURE) \
	  openroad -no_init -no_splash -exit scripts/picture.tcl

# Hold the placed layout to the floorplan and scan targets
check-floorplan: $(FLOW_DIR)/place_detail.done
	python3 scripts/check_floorplan.py --kit $(BUILD)/kit/kit.tcl --settings flow/settings.tcl \
	  --floorplan $(FLOW_DIR)/1_floorplan.def --placed $(PLACED_DEF)

.PHONY: floorplan pdn place picture check-floorplan FORCE
FORCE:
