# Tool commands and synthesis

# Commands for the other stages' make includes
PNR_RUN = laypnr -no_init -no_splash -threads $(THREADS) -exit
SYNTH_RUN = gatesyn
SIM_RUN = poppy sim
EQUIV_RUN = eqcheck --config

# Settings of the layout tool that the stages source as hooks
FLOW_HOOKS ?= tools/hooks

# synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_THREADS := 4
SYNTH_VTS ?= L R SL
SYNTH_SDC := constraints/tce_func.sdc
SYNTH_INPUTS = tools/synth.tcl $(SYNTH_SDC) $(sort $(wildcard rtl/*.svh rtl/*.sv))

$(SYNTH_DIR)/.inputs: synth-inputs
	@scripts/content_stamp.sh $@ $(SYNTH_INPUTS) <(echo $(SYNTH_VTS))

$(SYNTH_DIR)/tce_top.v: $(SYNTH_DIR)/.inputs $(KIT_DIR)/.built
	@mkdir -p $(SYNTH_DIR) && rm -f $(SYNTH_DIR)/tce_top.failed.v
	set -o pipefail; SYNTH_DIR=$(SYNTH_DIR) SYNTH_VTS="$(SYNTH_VTS)" SYNTH_SDC=$(SYNTH_SDC) \
	  SYNTH_THREADS=$(SYNTH_THREADS) KIT_DIR=$(KIT_DIR) \
	  $(SYNTH_RUN) tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log \
	  || { mv -f $@ $(SYNTH_DIR)/tce_top.failed.v 2>/dev/null; exit 1; }

synth: $(SYNTH_DIR)/tce_top.v

.PHONY: synth synth-inputs

-include tools/checks.mk
