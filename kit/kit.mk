# Seven-layer ASAP7 kit

ASAP7_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
KIT_DIR := $(BUILD)/kit
KIT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# kit files
KIT_TECH_LEF := $(KIT_DIR)/lef/asap7_tech_7m.lef
KIT_CELL_LEFS := $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_MACRO_LEFS := $(KIT_DIR)/lef/fakeram7_128x64.lef $(KIT_DIR)/lef/fakeregfile_128x64.lef
KIT_MACRO_LIBS := $(KIT_DIR)/lib/NLDM/fakeram7_128x64.lib $(KIT_DIR)/lib/NLDM/fakeregfile_128x64.lib
KIT_CELL_GDS := $(foreach vt,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KIT_LYT := $(KIT_DIR)/KLayout/asap7.lyt
KIT_LYP := $(KIT_DIR)/KLayout/asap7.lyp
KIT_SET_RC := $(KIT_DIR)/setRC.tcl
KIT_MAKE_TRACKS := $(KIT_DIR)/openRoad/make_tracks.tcl
KIT_RCX_RULES := $(KIT_DIR)/rcx_patterns.rules
KIT_TCL := $(KIT_DIR)/kit.tcl

# cell Liberty of one corner (SS, TT or FF) for the given Vt flavours (L, R, SL)
kit_cell_libs = $(foreach vt,$(2),$(addprefix $(KIT_DIR)/lib/NLDM/asap7sc7p5t_,\
  AO_$(vt)VT_$(1)_nldm_211120.lib.gz INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  OA_$(vt)VT_$(1)_nldm_211120.lib.gz SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz))

# The macros have a typical view only, so the same file closes every corner's list.
KIT_LIBS_SS := $(call kit_cell_libs,SS,L R SL) $(KIT_MACRO_LIBS)
KIT_LIBS_TT := $(call kit_cell_libs,TT,L R SL) $(KIT_MACRO_LIBS)
KIT_LIBS_FF := $(call kit_cell_libs,FF,L R SL) $(KIT_MACRO_LIBS)

# build
$(KIT_DIR)/.inputs: kit-inputs
	@test -f $(ASAP7_PLATFORM)/config.mk || { echo "kit: no ASAP7 platform at $(ASAP7_PLATFORM)"; exit 1; }
	@inputs=$$($(KIT_PYTHON) kit/build_kit.py --platform $(ASAP7_PLATFORM) --inputs) && \
	  scripts/content_stamp.sh $@ kit/build_kit.py $$inputs

$(KIT_DIR)/.built: $(KIT_DIR)/.inputs
	$(KIT_PYTHON) kit/build_kit.py --platform $(ASAP7_PLATFORM) --out $(KIT_DIR)
	@touch $@

kit: $(KIT_DIR)/.built

# check
check-kit: kit
	$(KIT_PYTHON) kit/check_layers.py $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) $(KIT_CELL_GDS)

.PHONY: kit check-kit kit-inputs
