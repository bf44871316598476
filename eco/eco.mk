# ECO 1 on the routed layout of release 1.0
#
# The frozen RTL, testbench and flow stay as they are. The patches apply to a
# copy under $(BUILD)/eco1, which is synthesized for equivalence and
# gate-level simulation, and the ECO stage edits the released database.

ECO_NAME := eco1
ECO_DIR := $(BUILD)/$(ECO_NAME)
ECO_SRC := $(ECO_DIR)/src
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_PATCH_DIR := $(ECO_DIR)/patch
ECO_START_DIR := $(BUILD)/flow/main
ECO_FLOW_DIR := $(BUILD)/flow/$(ECO_NAME)
ECO_CONFIG := signoff/tce_$(ECO_NAME).toml
ECO_FLOW = $(MAKE) --no-print-directory FLOW_RUN=$(ECO_NAME)

# Hold the ECO run's floorplan and scan checks to its final DEF, since its
# placed DEF is the release's and holds none of the new flops or chain links
ifeq ($(FLOW_RUN),$(ECO_NAME))
PLACED_DEF := $(ECO_FLOW_DIR)/11_final.def
endif

ECO_PATCH_TOP := tce_fetch_eco1
ECO_ENV = BUILD=$(BUILD) FLOW_RUN_DIR=$(ECO_FLOW_DIR) FLOW_SDC=$(FLOW_SDC) FLOW_SDC_SHIFT=$(FLOW_SDC_SHIFT) \
  FLOW_HOOKS=$(FLOW_HOOKS) ECO_START_DIR=$(ECO_START_DIR) ECO_PATCH_NETLIST=$(ECO_PATCH_DIR)/$(ECO_PATCH_TOP).v \
  ECO_SYNTH_NETLIST=$(ECO_SYNTH_DIR)/tce_top.v

# Copy the RTL and the testbench and apply the patches
$(ECO_DIR)/.source.inputs: FORCE
	@scripts/content_stamp.sh $@ eco/$(ECO_NAME)/rtl.patch eco/$(ECO_NAME)/tb.patch $(sort $(wildcard rtl/* tb/*))

$(ECO_SRC)/.applied: $(ECO_DIR)/.source.inputs
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	cd $(ECO_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/$(ECO_NAME)/rtl.patch
	cd $(ECO_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/$(ECO_NAME)/tb.patch
	@touch $@

eco-source: $(ECO_SRC)/.applied

# Synthesize the patched copy as the release was synthesized
$(ECO_SYNTH_DIR)/.inputs: FORCE $(ECO_SRC)/.applied
	@scripts/content_stamp.sh $@ tools/synth.tcl $(SYNTH_SDC) $(sort $(wildcard $(ECO_SRC)/rtl/*)) <(echo $(SYNTH_VTS))

$(ECO_SYNTH_DIR)/tce_top.v: $(ECO_SYNTH_DIR)/.inputs $(KIT_DIR)/.built
	@mkdir -p $(ECO_SYNTH_DIR)
	set -o pipefail; cd $(ECO_SRC) && SYNTH_DIR=$(abspath $(ECO_SYNTH_DIR)) SYNTH_VTS="$(SYNTH_VTS)" \
	  SYNTH_SDC=$(abspath $(SYNTH_SDC)) SYNTH_THREADS=$(SYNTH_THREADS) KIT_DIR=$(abspath $(KIT_DIR)) \
	  $(SYNTH_RUN) $(CURDIR)/tools/synth.tcl 2>&1 | tee $(abspath $(ECO_SYNTH_DIR))/synth.log

eco-synth: $(ECO_SYNTH_DIR)/tce_top.v

# Synthesize the added logic on its own, timed against the released nets
$(ECO_PATCH_DIR)/.inputs: FORCE
	@scripts/content_stamp.sh $@ tools/synth_patch.tcl eco/$(ECO_NAME)/$(ECO_PATCH_TOP).sv \
	  eco/$(ECO_NAME)/budgets.sdc <(echo $(SYNTH_VTS))

$(ECO_PATCH_DIR)/$(ECO_PATCH_TOP).v: $(ECO_PATCH_DIR)/.inputs $(KIT_DIR)/.built
	@mkdir -p $(ECO_PATCH_DIR)
	set -o pipefail; PATCH_DIR=$(ECO_PATCH_DIR) PATCH_TOP=$(ECO_PATCH_TOP) \
	  PATCH_SOURCE=eco/$(ECO_NAME)/$(ECO_PATCH_TOP).sv PATCH_BUDGETS=eco/$(ECO_NAME)/budgets.sdc \
	  SYNTH_VTS="$(SYNTH_VTS)" SYNTH_THREADS=2 KIT_DIR=$(KIT_DIR) \
	  $(SYNTH_RUN) tools/synth_patch.tcl 2>&1 | tee $(ECO_PATCH_DIR)/synth.log

eco-patch: $(ECO_PATCH_DIR)/$(ECO_PATCH_TOP).v

# Edit, place and route the released database, then fill it
$(ECO_FLOW_DIR)/.eco.inputs: FORCE
	@scripts/content_stamp.sh $@ eco/$(ECO_NAME)/eco.tcl eco/$(ECO_NAME)/finish.tcl $(FLOW_COMMON) flow/scan_common.tcl \
	  $(FLOW_SDC) $(FLOW_SDC_SHIFT) $(ECO_PATCH_DIR)/$(ECO_PATCH_TOP).v $(ECO_SYNTH_DIR)/tce_top.v \
	  $(ECO_START_DIR)/11_final.def $(ECO_START_DIR)/scan_chains.txt

# Pin the threads of the ECO stages, as of the flow's
$(ECO_FLOW_DIR)/%.done: THREADS = $(FLOW_THREADS)

$(ECO_FLOW_DIR)/eco_route.done: $(ECO_FLOW_DIR)/.eco.inputs $(ECO_START_DIR)/finish.done \
  $(ECO_PATCH_DIR)/$(ECO_PATCH_TOP).v $(ECO_SYNTH_DIR)/tce_top.v
	@test -n "$(PNR_RUN)" || { echo "eco: PNR_RUN is not defined"; exit 1; }
	@mkdir -p $(ECO_FLOW_DIR)
	set -o pipefail; $(ECO_ENV) $(PNR_RUN) eco/$(ECO_NAME)/eco.tcl 2>&1 | tee $(ECO_FLOW_DIR)/eco.log
	@touch $@

# The flow's later stages take the ECO run as a finished layout: its earlier
# stages are those of the release, whose floorplan and placement it keeps.
$(ECO_FLOW_DIR)/eco_finish.done: $(ECO_FLOW_DIR)/eco_route.done
	set -o pipefail; $(ECO_ENV) $(PNR_RUN) eco/$(ECO_NAME)/finish.tcl 2>&1 | tee $(ECO_FLOW_DIR)/finish.log
	cp -p $(ECO_START_DIR)/.*.inputs $(ECO_FLOW_DIR)/
	ln -sfn ../main/1_floorplan.def $(ECO_FLOW_DIR)/1_floorplan.def
	ln -sfn ../main/6_place.def $(ECO_FLOW_DIR)/6_place.def
	for stage in floorplan pdn scan_swap place scan_stitch place_detail cts repair groute droute finish; do \
	  touch $(ECO_FLOW_DIR)/$$stage.done; sleep 0.01; done
	@touch $@

eco-route: $(ECO_FLOW_DIR)/eco_finish.done

eco-layout: $(ECO_FLOW_DIR)/eco_finish.done
	$(ECO_FLOW) layout

# Negative slack in the ECO layout's final report fails unless signoff/pending lists it
eco-slack: $(ECO_FLOW_DIR)/eco_finish.done
	$(ECO_FLOW) check-slack

# Testbench on the patched copy
ECO_TB_DIR := $(ECO_DIR)/tb
ECO_TB_SOURCES := $(patsubst tb/%,$(ECO_SRC)/tb/%,$(TB_SOURCES))
ECO_TB_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TB_RTL))
ECO_TB_FLAGS := $(filter-out -Itb -Irtl,$(TB_FLAGS)) -I$(ECO_SRC)/tb -I$(ECO_SRC)/rtl
ECO_TB_SEEDS ?= 1 2 3 4 5 6

# Build the bench in slot counts of 4 and 2, and from a random start
$(ECO_TB_DIR)/%/tce_tb: $(ECO_SRC)/.applied
	@mkdir -p $(dir $@)
	verilator $(ECO_TB_FLAGS) $(if $(findstring slots2,$*),-DTCE_STAGING_SLOTS=2) \
	  $(if $(findstring random,$*),--x-initial unique) --Mdir $(dir $@)obj -o ../tce_tb \
	  $(ECO_TB_RTL) $(ECO_TB_SOURCES) > $(dir $@)build.log 2>&1 || { tail -40 $(dir $@)build.log; exit 1; }

# Run each test with each seed of the testbench's own generator
define eco_run_seeds
	@passed=0; failed=0; start=$$(date +%s%N); \
	for run in $(2); do \
	  for seed in $(ECO_TB_SEEDS); do \
	    log=$(1)/$$run.$$seed.log; \
	    $(1)/tce_tb +test=$$run +seed=$$seed $(TB_PERIOD) > $$log 2>&1; \
	    last=$$(grep -v '^- ' $$log | tail -1); \
	    if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	      passed=$$((passed + 1)); \
	    else \
	      failed=$$((failed + 1)); echo "FAIL $$run seed $$seed"; grep -m 5 'ERROR' $$log; \
	    fi; \
	  done; \
	done; \
	grep -h '^FIGURE' $(1)/workload.1.log 2>/dev/null; \
	echo "wall time $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; \
	echo "$(3): $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

eco-bench: $(ECO_TB_DIR)/slots4/tce_tb
	$(call eco_run_seeds,$(ECO_TB_DIR)/slots4,$(TB_RUNS),four slots)

eco-bench-slots2: $(ECO_TB_DIR)/slots2/tce_tb
	$(call eco_run_seeds,$(ECO_TB_DIR)/slots2,$(TB_RUNS_SLOTS2),two slots)

eco-bench-random: $(ECO_TB_DIR)/random/tce_tb
	$(call tb_run_random,$(ECO_TB_DIR)/random)

# The directed run and workload seed 5 at two slots fail on the RTL of release 1.0
ECO_TB_RELEASE_DIR := $(ECO_TB_DIR)/release
eco-bench-release: $(ECO_SRC)/.applied
	@mkdir -p $(ECO_TB_RELEASE_DIR)/slots4 $(ECO_TB_RELEASE_DIR)/slots2
	verilator $(ECO_TB_FLAGS) --Mdir $(ECO_TB_RELEASE_DIR)/slots4/obj -o ../tce_tb $(TB_RTL) $(ECO_TB_SOURCES) \
	  > $(ECO_TB_RELEASE_DIR)/slots4/build.log 2>&1 || { tail -40 $(ECO_TB_RELEASE_DIR)/slots4/build.log; exit 1; }
	verilator $(ECO_TB_FLAGS) -DTCE_STAGING_SLOTS=2 --Mdir $(ECO_TB_RELEASE_DIR)/slots2/obj -o ../tce_tb $(TB_RTL) \
	  $(ECO_TB_SOURCES) > $(ECO_TB_RELEASE_DIR)/slots2/build.log 2>&1 || { tail -40 $(ECO_TB_RELEASE_DIR)/slots2/build.log; exit 1; }
	@status=0; \
	for case in "slots4 hazards 1" "slots2 workload 5"; do \
	  set -- $$case; log=$(ECO_TB_RELEASE_DIR)/$$1/$$2.$$3.log; \
	  $(ECO_TB_RELEASE_DIR)/$$1/tce_tb +test=$$2 +seed=$$3 $(TB_PERIOD) > $$log 2>&1; \
	  if grep -q 'which a grant had cleared' $$log; then \
	    echo "release 1.0 $$1 $$2 seed $$3: fails as expected: $$(grep -m 1 'which a grant had cleared' $$log)"; \
	  else \
	    echo "release 1.0 $$1 $$2 seed $$3: no read of a granted slice was reported, FAIL"; status=1; \
	  fi; \
	done; exit $$status

# Prove the ECO netlist equal to the patched RTL
eco-equiv: $(ECO_FLOW_DIR)/eco_finish.done $(ECO_SYNTH_DIR)/tce_top.v
	$(ECO_FLOW) equiv EQUIV_RTL=$(ECO_SRC)/rtl EQUIV_STAGES=$(ECO_SYNTH_DIR)/stages

# The project's checks on the ECO layout and the patched copy
eco-checks: $(ECO_FLOW_DIR)/eco_finish.done
	status=0; \
	$(ECO_FLOW) check-slvt check-straps check-scan CHECK_GDS=$(ECO_FLOW_DIR)/11_final.gds check-layers || status=1; \
	$(CHECK_PYTHON) scripts/checks/x_check.py --hook $(CHECK_SIM_HOOK) --rtl $(ECO_SRC)/rtl \
	  --work $(CHECKS_DIR)/$(ECO_NAME)/x_check || status=1; \
	$(CHECK_PYTHON) scripts/checks/staged_latency.py --hook $(CHECK_SIM_HOOK) --rtl $(ECO_SRC)/rtl \
	  --tb $(ECO_SRC)/tb --work $(CHECKS_DIR)/$(ECO_NAME)/staged_latency || status=1; \
	$(ECO_FLOW) check-floorplan check-floorplan-routed check-slack || status=1; \
	exit $$status

.PHONY: eco-source eco-synth eco-patch eco-route eco-layout eco-slack eco-equiv eco-checks eco-bench eco-bench-slots2 eco-bench-random \
  eco-bench-release
