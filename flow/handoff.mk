# Hand-off set and its checks

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_REPORT ?= $(BUILD)/signoff/tce/report.json
HANDOFF_DRAFT ?=
HANDOFF_TOLERANCE := 10
STA_RUN ?= sta -no_init -threads 4 -exit
TIMING_DIR := $(FLOW_DIR)/timing
VIEW_DIR := $(FLOW_DIR)/views
REPORT_DIR := $(FLOW_DIR)/reports
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),tce_top_$(mode)_$(corner).sdc))
MACRO_CELLS = $(shell sed -n 's/^set \(staging\|rob\)_master //p' flow/settings.tcl)

# Key the block's own timing on the layout and the constraints
$(FLOW_DIR)/.timing.inputs: FORCE $(FLOW_DIR)/.finish.inputs
	@scripts/content_stamp.sh $@ scripts/block_timing.tcl scripts/port_slack.tcl scripts/read_constraints.tcl \
	  $(FLOW_SDC) $(FLOW_SDC_SHIFT) \
	  $(FLOW_DIR)/.finish.inputs

# Time the routed block in one mode at one corner, and resolve its port budgets
$(TIMING_DIR)/%.done: $(FLOW_DIR)/.timing.inputs $(FLOW_DIR)/extract.done
	@mkdir -p $(TIMING_DIR) $(VIEW_DIR)
	set -o pipefail; KIT_TCL=$(KIT_TCL) TIMING_MODE=$(word 1,$(subst _, ,$*)) TIMING_CORNER=$(word 2,$(subst _, ,$*)) \
	  TIMING_RUN=$(FLOW_RUN) TIMING_NETLIST=$(FLOW_DIR)/11_final.v TIMING_SPEF=$(FLOW_DIR)/11_final.spef \
	  TIMING_SDC=$(if $(filter func_%,$*),$(FLOW_SDC),$(FLOW_SDC_SHIFT)) \
	  TIMING_HANDOFF_SDC=$(VIEW_DIR)/tce_top_$*.sdc TIMING_PORTS=$(TIMING_DIR)/ports_$*.txt \
	  TIMING_FIGURES=$(TIMING_DIR)/figures_$*.txt TIMING_GATE_CELLS='ICGx*' TIMING_MACRO_CELLS="$(MACRO_CELLS)" \
	  $(STA_RUN) scripts/block_timing.tcl 2>&1 | grep --line-buffered -v '^Warning 1212' | tee $(TIMING_DIR)/$*.log
	@touch $@

HANDOFF_TIMING := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(TIMING_DIR)/$(mode)_$(corner).done))
VIEWS_DONE := $(foreach corner,$(HANDOFF_CORNERS),$(FLOW_DIR)/views_$(corner).done)

# Compare each timing model in a small top with the block's own port slacks
$(REPORT_DIR)/timing_model.txt: $(HANDOFF_TIMING) $(VIEWS_DONE) scripts/check_timing_model.py scripts/model_timing.tcl \
  scripts/interfaces.py scripts/read_constraints.tcl
	python3 scripts/check_timing_model.py --sta "$(STA_RUN)" --kit $(KIT_TCL) --netlist $(FLOW_DIR)/11_final.v \
	  --work $(TIMING_DIR)/model --tolerance $(HANDOFF_TOLERANCE) --report $@.part \
	  $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner) $(VIEW_DIR)/tce_top_$(corner).lib \
	    $(VIEW_DIR)/tce_top_func_$(corner).sdc $(TIMING_DIR)/ports_func_$(corner).txt)
	mv $@.part $@

# Hold the abstract to the routed DEF
$(REPORT_DIR)/abstract.txt: $(VIEW_DIR)/tce_top.lef $(FLOW_DIR)/extract.done scripts/check_abstract.py
	set -o pipefail; python3 scripts/check_abstract.py --tech $(KIT_TECH_LEF) --def $(FLOW_DIR)/11_final.def \
	  $(VIEW_DIR)/tce_top.lef | tee $@.part
	mv $@.part $@

# Read each hand-off SDC on the hand-off netlist with the kit's Liberty alone
$(REPORT_DIR)/handoff_sdc.txt: $(HANDOFF_TIMING) scripts/check_handoff_sdc.tcl scripts/read_constraints.tcl
	@rm -f $@.part
	set -o pipefail; for file in $(HANDOFF_SDCS); do \
	  corner=$${file%.sdc}; corner=$${corner##*_}; \
	  KIT_TCL=$(KIT_TCL) SDC_CORNER=$$corner SDC_NETLIST=$(FLOW_DIR)/11_final.v SDC_FILE=$(VIEW_DIR)/$$file \
	    $(STA_RUN) scripts/check_handoff_sdc.tcl 2>&1 | grep -v '^Warning 1212' | grep '^sdc check\|^constraints\|^Error' \
	    | tee -a $@.part || exit 1; \
	done
	mv $@.part $@

# Hold the routed pins to the floorplan's order
$(REPORT_DIR)/floorplan_routed.txt: $(FLOW_DIR)/extract.done $(FLOW_DIR)/place_detail.done scripts/check_floorplan.py
	set -o pipefail; $(MAKE) --no-print-directory check-floorplan-routed | tee $@.part
	mv $@.part $@

# Write the per-interface timing table
$(REPORT_DIR)/interfaces.txt: $(TIMING_DIR)/func_ss.done $(TIMING_DIR)/func_ff.done $(TIMING_DIR)/shift_ff.done \
  scripts/interface_report.py scripts/interfaces.py
	python3 scripts/interface_report.py --run $(FLOW_RUN) \
	  --setup $(TIMING_DIR)/ports_func_ss.txt $(TIMING_DIR)/figures_func_ss.txt \
	  --hold $(TIMING_DIR)/ports_func_ff.txt $(TIMING_DIR)/figures_func_ff.txt \
	  --hold-shift $(TIMING_DIR)/ports_shift_ff.txt $(TIMING_DIR)/figures_shift_ff.txt $@

HANDOFF_CHECKS := $(addprefix $(REPORT_DIR)/,timing_model.txt abstract.txt handoff_sdc.txt floorplan_routed.txt interfaces.txt)

# Key the gathered set on the layout, its views, the sign-off report and the scripts
$(BUILD)/.handoff.inputs: FORCE $(FLOW_DIR)/.gds.inputs $(FLOW_DIR)/.views.inputs $(FLOW_DIR)/.timing.inputs
	@scripts/content_stamp.sh $@ $(FLOW_DIR)/.gds.inputs $(FLOW_DIR)/.views.inputs $(FLOW_DIR)/.timing.inputs \
	  scripts/handoff_manifest.py scripts/abstract_lef.py scripts/pin_order.py $(wildcard $(HANDOFF_REPORT)) \
	  <(echo $(FLOW_RUN) $(HANDOFF_DRAFT))

# Gather the set from the layout run, check the GDS and the abstract for layers above M7, and write the manifest
$(HANDOFF_DIR)/MANIFEST: $(BUILD)/.handoff.inputs $(FLOW_DIR)/gds.done $(VIEWS_DONE) $(VIEW_DIR)/tce_top.lef \
  $(VIEW_DIR)/tce_top.pins $(HANDOFF_CHECKS)
	rm -rf $(HANDOFF_DIR).part && mkdir -p $(HANDOFF_DIR).part
	cp $(FLOW_DIR)/11_final.gds $(HANDOFF_DIR).part/tce_top.gds
	cp $(FLOW_DIR)/11_final.def $(HANDOFF_DIR).part/tce_top.def
	cp $(FLOW_DIR)/11_final.v $(HANDOFF_DIR).part/tce_top.v
	cp $(FLOW_DIR)/scan_chains.txt $(HANDOFF_DIR).part/tce_top.chains
	cp $(FLOW_DIR)/11_final.spef $(HANDOFF_DIR).part/tce_top.spef
	cp $(VIEW_DIR)/tce_top.lef $(VIEW_DIR)/tce_top.pins $(foreach corner,$(HANDOFF_CORNERS),$(VIEW_DIR)/tce_top_$(corner).lib) \
	  $(addprefix $(VIEW_DIR)/,$(HANDOFF_SDCS)) $(HANDOFF_DIR).part/
	$(KIT_PYTHON) kit/check_layers.py $(HANDOFF_DIR).part/tce_top.gds $(HANDOFF_DIR).part/tce_top.lef
	python3 scripts/handoff_manifest.py --folder $(HANDOFF_DIR).part --run $(FLOW_RUN) --report $(HANDOFF_REPORT) \
	  --judged def $(FLOW_DIR)/11_final.def --judged gds $(FLOW_DIR)/11_final.gds \
	  --key finish $(FLOW_DIR)/.finish.inputs --key views $(FLOW_DIR)/.views.inputs $(if $(HANDOFF_DRAFT),--draft) \
	  $(if $(wildcard eco/$(FLOW_RUN)/eco.tcl),--eco eco/$(FLOW_RUN))
	rm -rf $(HANDOFF_DIR) && mv $(HANDOFF_DIR).part $(HANDOFF_DIR)
	@ls -l $(HANDOFF_DIR)

handoff: $(HANDOFF_DIR)/MANIFEST
handoff-checks: $(HANDOFF_CHECKS)

# Run each hand-off check on its bad input, and pass only when it fails for the expected reason
HANDOFF_SELFTESTS := abstract timing-model handoff-sdc interfaces

handoff-selftest:
	$(call run_all,selftest,$(HANDOFF_SELFTESTS))

selftest-abstract:
	$(call expect_failure,abstract,python3 scripts/check_abstract.py --tech $(KIT_TECH_LEF) \
	  --def $(CASES)/abstract/small.def $(CASES)/abstract/moved_pin_open_m7.lef,\
	  "FAIL pins: .* 2 with another layer or shape" "above M7: M8" "FAIL M3 pins clear" "FAIL M6 closed" \
	  "FAIL M7 closed: 1 open areas" "^abstract check: FAIL")

# The bad model is written by the views script with its parasitics left out
selftest-timing-model: THREADS = 4
selftest-timing-model: $(TIMING_DIR)/func_ss.done
	@mkdir -p $(CHECKS_DIR)/selftest/model_views
	sed -f $(CASES)/timing_model/no_parasitics.sed flow/views.tcl > $(CHECKS_DIR)/selftest/views_no_parasitics.tcl
	set -o pipefail; $(FLOW_ENV) VIEW_CORNER=ss VIEW_DIR=$(CHECKS_DIR)/selftest/model_views \
	  $(PNR_RUN) $(CHECKS_DIR)/selftest/views_no_parasitics.tcl > $(CHECKS_DIR)/selftest/model_views.log 2>&1 \
	  || { tail -20 $(CHECKS_DIR)/selftest/model_views.log; exit 1; }
	$(call expect_failure,timing-model,python3 scripts/check_timing_model.py --sta "$(STA_RUN)" --kit $(KIT_TCL) \
	  --netlist $(FLOW_DIR)/11_final.v --work $(CHECKS_DIR)/selftest/model --tolerance $(HANDOFF_TOLERANCE) \
	  --corner ss $(CHECKS_DIR)/selftest/model_views/tce_top_ss.lib $(VIEW_DIR)/tce_top_func_ss.sdc \
	  $(TIMING_DIR)/ports_func_ss.txt,\
	  "FAIL ss setup tile snapshot and restore" "FAIL ss setup trap" "tolerance 10.0 ps: FAIL")

selftest-handoff-sdc:
	$(call expect_failure,handoff-sdc,KIT_TCL=$(KIT_TCL) SDC_CORNER=ss SDC_NETLIST=$(FLOW_DIR)/11_final.v \
	  SDC_FILE=$(CASES)/handoff_sdc/unmatched.sdc $(STA_RUN) scripts/check_handoff_sdc.tcl,\
	  "port 'snap_dta\[0\]' not found" "raised 1 messages")

selftest-interfaces:
	$(call expect_failure,interfaces,python3 scripts/interface_report.py --run selftest \
	  --setup $(CASES)/interface_report/no_l2_read.txt $(CASES)/interface_report/figures_ss.txt \
	  --hold $(CASES)/interface_report/no_l2_read.txt $(CASES)/interface_report/figures_ff.txt \
	  --hold-shift $(CASES)/interface_report/no_l2_read.txt $(CASES)/interface_report/figures_ff_shift.txt \
	  $(CHECKS_DIR)/selftest/interfaces.txt,\
	  "no port of the L2 read interface" "^interface report: FAIL")

.PHONY: handoff handoff-checks handoff-selftest $(addprefix selftest-,$(HANDOFF_SELFTESTS))
