# ECOs on routed layouts
#
# An ECO keeps the RTL, testbench and flow of the layout that it starts from.
# Its patches, after those of the ECOs before it, apply to a copy under
# $(BUILD)/NAME, which is synthesized for equivalence and gate-level
# simulation, and its stage edits the routed database that it starts from.

ECO_NAMES := eco1 eco2

# ECO 1 on release 1.0, targets eco-*
eco1_TARGET := eco
eco1_START := main
eco1_PATCHES := eco1
eco1_PATCH_TOP := tce_fetch_eco1

# ECO 2 on release 1.1, the layout of ECO 1, targets eco2-*
eco2_TARGET := eco2
eco2_START := eco1
eco2_PATCHES := eco1 eco2
eco2_PATCH_TOP := tce_status_eco2

# Hold an ECO run's floorplan and scan checks to its final DEF, since its
# placed DEF is the release's and holds none of the ECO's cells or chain links
ifneq ($(filter $(FLOW_RUN),$(ECO_NAMES)),)
PLACED_DEF := $(BUILD)/flow/$(FLOW_RUN)/11_final.def
endif

ECO_TB_SEEDS ?= 1 2 3 4 5 6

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

# The rules of one ECO, named by $(1)
define eco_rules
$(1)_DIR := $(BUILD)/$(1)
$(1)_SRC := $$($(1)_DIR)/src
$(1)_SYNTH_DIR := $$($(1)_DIR)/synth
$(1)_PATCH_DIR := $$($(1)_DIR)/patch
$(1)_START_DIR := $(BUILD)/flow/$$($(1)_START)
$(1)_START_DONE := $$($(1)_START_DIR)/$$(if $$(filter $$($(1)_START),$$(ECO_NAMES)),eco_finish.done,finish.done)
$(1)_FLOW_DIR := $(BUILD)/flow/$(1)
$(1)_CONFIG := signoff/tce_$(1).toml
$(1)_FLOW = $$(MAKE) --no-print-directory FLOW_RUN=$(1)
$(1)_PATCH_FILES := $$(foreach eco,$$($(1)_PATCHES),eco/$$(eco)/rtl.patch eco/$$(eco)/tb.patch)
$(1)_ENV = BUILD=$$(BUILD) FLOW_RUN_DIR=$$($(1)_FLOW_DIR) FLOW_SDC=$$(FLOW_SDC) FLOW_SDC_SHIFT=$$(FLOW_SDC_SHIFT) \
  FLOW_HOOKS=$$(FLOW_HOOKS) ECO_START_DIR=$$($(1)_START_DIR) \
  ECO_PATCH_NETLIST=$$($(1)_PATCH_DIR)/$$($(1)_PATCH_TOP).v ECO_SYNTH_NETLIST=$$($(1)_SYNTH_DIR)/tce_top.v

# Copy the RTL and the testbench and apply the patches in order
$$($(1)_DIR)/.source.inputs: FORCE
	@scripts/content_stamp.sh $$@ $$($(1)_PATCH_FILES) $$(sort $$(wildcard rtl/* tb/*))

$$($(1)_SRC)/.applied: $$($(1)_DIR)/.source.inputs
	rm -rf $$($(1)_SRC) && mkdir -p $$($(1)_SRC)
	cp -r rtl tb $$($(1)_SRC)/
	for patch in $$($(1)_PATCH_FILES); do \
	  (cd $$($(1)_SRC) && patch -p1 --no-backup-if-mismatch < $$(CURDIR)/$$$$patch) || exit 1; \
	done
	@touch $$@

$$($(1)_TARGET)-source: $$($(1)_SRC)/.applied

# Synthesize the patched copy as the release was synthesized
$$($(1)_SYNTH_DIR)/.inputs: FORCE $$($(1)_SRC)/.applied
	@scripts/content_stamp.sh $$@ tools/synth.tcl $$(SYNTH_SDC) $$(sort $$(wildcard $$($(1)_SRC)/rtl/*)) <(echo $$(SYNTH_VTS))

$$($(1)_SYNTH_DIR)/tce_top.v: $$($(1)_SYNTH_DIR)/.inputs $$(KIT_DIR)/.built
	@mkdir -p $$($(1)_SYNTH_DIR)
	set -o pipefail; cd $$($(1)_SRC) && SYNTH_REFERENCE=1 SYNTH_DIR=$$(abspath $$($(1)_SYNTH_DIR)) SYNTH_VTS="$$(SYNTH_VTS)" \
	  SYNTH_SDC=$$(abspath $$(SYNTH_SDC)) SYNTH_THREADS=$$(SYNTH_THREADS) KIT_DIR=$$(abspath $$(KIT_DIR)) \
	  $$(SYNTH_RUN) $$(CURDIR)/tools/synth.tcl 2>&1 | tee $$(abspath $$($(1)_SYNTH_DIR))/synth.log

$$($(1)_TARGET)-synth: $$($(1)_SYNTH_DIR)/tce_top.v

# Synthesize the added logic on its own, timed against the released nets
$$($(1)_PATCH_DIR)/.inputs: FORCE
	@scripts/content_stamp.sh $$@ tools/synth_patch.tcl eco/$(1)/$$($(1)_PATCH_TOP).sv \
	  eco/$(1)/budgets.sdc <(echo $$(SYNTH_VTS))

$$($(1)_PATCH_DIR)/$$($(1)_PATCH_TOP).v: $$($(1)_PATCH_DIR)/.inputs $$(KIT_DIR)/.built
	@mkdir -p $$($(1)_PATCH_DIR)
	set -o pipefail; PATCH_DIR=$$($(1)_PATCH_DIR) PATCH_TOP=$$($(1)_PATCH_TOP) \
	  PATCH_SOURCE=eco/$(1)/$$($(1)_PATCH_TOP).sv PATCH_BUDGETS=eco/$(1)/budgets.sdc \
	  SYNTH_VTS="$$(SYNTH_VTS)" SYNTH_THREADS=2 KIT_DIR=$$(KIT_DIR) \
	  $$(SYNTH_RUN) tools/synth_patch.tcl 2>&1 | tee $$($(1)_PATCH_DIR)/synth.log

$$($(1)_TARGET)-patch: $$($(1)_PATCH_DIR)/$$($(1)_PATCH_TOP).v

# Edit, place and route the database that the ECO starts from, then fill it
# The stage reruns when the content of its inputs changes, not their dates.
$$($(1)_FLOW_DIR)/.eco.inputs: FORCE | $$($(1)_START_DONE) $$($(1)_PATCH_DIR)/$$($(1)_PATCH_TOP).v $$($(1)_SYNTH_DIR)/tce_top.v
	@scripts/content_stamp.sh $$@ eco/$(1)/eco.tcl eco/$(1)/finish.tcl $$(FLOW_COMMON) flow/scan_common.tcl \
	  $$(FLOW_SDC) $$(FLOW_SDC_SHIFT) $$($(1)_PATCH_DIR)/$$($(1)_PATCH_TOP).v $$($(1)_SYNTH_DIR)/tce_top.v \
	  $$($(1)_START_DIR)/11_final.def $$($(1)_START_DIR)/scan_chains.txt

# Pin the threads of the ECO stages, as of the flow's
$$($(1)_FLOW_DIR)/%.done: THREADS = $$(FLOW_THREADS)

$$($(1)_FLOW_DIR)/eco_route.done: $$($(1)_FLOW_DIR)/.eco.inputs
	@test -n "$$(PNR_RUN)" || { echo "eco: PNR_RUN is not defined"; exit 1; }
	@mkdir -p $$($(1)_FLOW_DIR)
	set -o pipefail; $$($(1)_ENV) $$(PNR_RUN) eco/$(1)/eco.tcl 2>&1 | tee $$($(1)_FLOW_DIR)/eco.log
	@touch $$@

# The flow's later stages take the ECO run as a finished layout: its earlier
# stages are those of the release, whose floorplan and placement it keeps.
$$($(1)_FLOW_DIR)/eco_finish.done: $$($(1)_FLOW_DIR)/eco_route.done
	set -o pipefail; $$($(1)_ENV) $$(PNR_RUN) eco/$(1)/finish.tcl 2>&1 | tee $$($(1)_FLOW_DIR)/finish.log
	cp -p $(BUILD)/flow/main/.*.inputs $$($(1)_FLOW_DIR)/
	ln -sfn ../main/1_floorplan.def $$($(1)_FLOW_DIR)/1_floorplan.def
	ln -sfn ../main/6_place.def $$($(1)_FLOW_DIR)/6_place.def
	for stage in floorplan pdn scan_swap place scan_stitch place_detail cts repair groute droute finish; do \
	  touch $$($(1)_FLOW_DIR)/$$$$stage.done; sleep 0.01; done
	@touch $$@

$$($(1)_TARGET)-route: $$($(1)_FLOW_DIR)/eco_finish.done

$$($(1)_TARGET)-layout: $$($(1)_FLOW_DIR)/eco_finish.done
	$$($(1)_FLOW) layout

# Negative slack in the ECO layout's final report fails unless signoff/pending lists it
$$($(1)_TARGET)-slack: $$($(1)_FLOW_DIR)/eco_finish.done
	$$($(1)_FLOW) check-slack

# Testbench on the patched copy
$(1)_TB_DIR := $$($(1)_DIR)/tb
$(1)_TB_SOURCES := $$(patsubst tb/%,$$($(1)_SRC)/tb/%,$$(TB_SOURCES))
$(1)_TB_RTL := $$(patsubst rtl/%,$$($(1)_SRC)/rtl/%,$$(TB_RTL))
$(1)_TB_FLAGS := $$(filter-out -Itb -Irtl,$$(TB_FLAGS)) -I$$($(1)_SRC)/tb -I$$($(1)_SRC)/rtl

# Build the bench in slot counts of 4 and 2, and from a random start
$$($(1)_TB_DIR)/%/tce_tb: $$($(1)_SRC)/.applied
	@mkdir -p $$(dir $$@)
	verilator $$($(1)_TB_FLAGS) $$(if $$(findstring slots2,$$*),-DTCE_STAGING_SLOTS=2) \
	  $$(if $$(findstring random,$$*),--x-initial unique) --Mdir $$(dir $$@)obj -o ../tce_tb \
	  $$($(1)_TB_RTL) $$($(1)_TB_SOURCES) > $$(dir $$@)build.log 2>&1 || { tail -40 $$(dir $$@)build.log; exit 1; }

$$($(1)_TARGET)-bench: $$($(1)_TB_DIR)/slots4/tce_tb
	$$(call eco_run_seeds,$$($(1)_TB_DIR)/slots4,$$(TB_RUNS),four slots)

$$($(1)_TARGET)-bench-slots2: $$($(1)_TB_DIR)/slots2/tce_tb
	$$(call eco_run_seeds,$$($(1)_TB_DIR)/slots2,$$(TB_RUNS_SLOTS2),two slots)

$$($(1)_TARGET)-bench-random: $$($(1)_TB_DIR)/random/tce_tb
	$$(call tb_run_random,$$($(1)_TB_DIR)/random)

# Prove the ECO netlist equal to the patched RTL
$$($(1)_TARGET)-equiv: $$($(1)_FLOW_DIR)/eco_finish.done $$($(1)_SYNTH_DIR)/tce_top.v
	$$($(1)_FLOW) equiv EQUIV_RTL=$$($(1)_SRC)/rtl EQUIV_STAGES=$$($(1)_SYNTH_DIR)/stages

# The project's checks on the ECO layout and the patched copy
$$($(1)_TARGET)-checks: $$($(1)_FLOW_DIR)/eco_finish.done
	status=0; \
	$$($(1)_FLOW) check-slvt check-straps check-scan CHECK_GDS=$$($(1)_FLOW_DIR)/11_final.gds check-layers || status=1; \
	$$(CHECK_PYTHON) scripts/checks/x_check.py --hook $$(CHECK_SIM_HOOK) --rtl $$($(1)_SRC)/rtl \
	  --work $$(CHECKS_DIR)/$(1)/x_check || status=1; \
	$$(CHECK_PYTHON) scripts/checks/staged_latency.py --hook $$(CHECK_SIM_HOOK) --rtl $$($(1)_SRC)/rtl \
	  --tb $$($(1)_SRC)/tb --work $$(CHECKS_DIR)/$(1)/staged_latency || status=1; \
	$$($(1)_FLOW) check-floorplan check-floorplan-routed check-slack || status=1; \
	exit $$$$status

.PHONY: $$(addprefix $$($(1)_TARGET)-,source synth patch route layout slack equiv checks bench bench-slots2 bench-random)
endef

$(foreach eco,$(ECO_NAMES),$(eval $(call eco_rules,$(eco))))

# The names that the rest of the make files use for ECO 1
ECO_CONFIG := $(eco1_CONFIG)

# The directed run and workload seed 5 at two slots fail on the RTL of release 1.0
eco1_TB_RELEASE_DIR := $(eco1_TB_DIR)/release
eco-bench-release: $(eco1_SRC)/.applied
	@mkdir -p $(eco1_TB_RELEASE_DIR)/slots4 $(eco1_TB_RELEASE_DIR)/slots2
	verilator $(eco1_TB_FLAGS) --Mdir $(eco1_TB_RELEASE_DIR)/slots4/obj -o ../tce_tb $(TB_RTL) $(eco1_TB_SOURCES) \
	  > $(eco1_TB_RELEASE_DIR)/slots4/build.log 2>&1 || { tail -40 $(eco1_TB_RELEASE_DIR)/slots4/build.log; exit 1; }
	verilator $(eco1_TB_FLAGS) -DTCE_STAGING_SLOTS=2 --Mdir $(eco1_TB_RELEASE_DIR)/slots2/obj -o ../tce_tb $(TB_RTL) \
	  $(eco1_TB_SOURCES) > $(eco1_TB_RELEASE_DIR)/slots2/build.log 2>&1 || { tail -40 $(eco1_TB_RELEASE_DIR)/slots2/build.log; exit 1; }
	@status=0; \
	for case in "slots4 hazards 1" "slots2 workload 5"; do \
	  set -- $$case; log=$(eco1_TB_RELEASE_DIR)/$$1/$$2.$$3.log; \
	  $(eco1_TB_RELEASE_DIR)/$$1/tce_tb +test=$$2 +seed=$$3 $(TB_PERIOD) > $$log 2>&1; \
	  if grep -q 'which a grant had cleared' $$log; then \
	    echo "release 1.0 $$1 $$2 seed $$3: fails as expected: $$(grep -m 1 'which a grant had cleared' $$log)"; \
	  else \
	    echo "release 1.0 $$1 $$2 seed $$3: no read of a granted slice was reported, FAIL"; status=1; \
	  fi; \
	done; exit $$status

.PHONY: eco-bench-release

# The reset runs fail on the RTL of release 1.1: writes at offsets -1 and -2
# are lost, and a four-cycle engine reset trips the staged-latency assertion.
# The bench stops after 12 errors, before its short resets, so the assertion
# is sought in a second run of reset_eng that does not stop on errors.
eco2_TB_RELEASE_DIR := $(eco2_TB_DIR)/release
eco2-bench-release: $(eco2_SRC)/.applied $(eco1_SRC)/.applied
	@status=0; \
	for slots in 4 2; do \
	  dir=$(eco2_TB_RELEASE_DIR)/slots$$slots; mkdir -p $$dir; \
	  verilator $(filter-out -Itb -Irtl,$(TB_FLAGS)) -I$(eco2_SRC)/tb -I$(eco1_SRC)/rtl -DTCE_STAGING_SLOTS=$$slots \
	    --Mdir $$dir/obj -o ../tce_tb $(eco1_TB_RTL) $(eco2_TB_SOURCES) > $$dir/build.log 2>&1 \
	    || { tail -40 $$dir/build.log; exit 1; }; \
	  for run in reset_eng reset_ctl; do \
	    log=$$dir/$$run.1.log; \
	    $$dir/tce_tb +test=$$run +seed=1 $(TB_PERIOD) > $$log 2>&1; \
	    lost=$$(grep -m 1 'ERROR.*written at offset -[12]:' $$log); \
	    if [ -n "$$lost" ]; then \
	      echo "release 1.1 slots$$slots $$run: fails as expected: $$lost"; \
	    else \
	      echo "release 1.1 slots$$slots $$run: no lost write was reported, FAIL"; status=1; \
	    fi; \
	  done; \
	  log=$$dir/reset_eng.all.log; \
	  $$dir/tce_tb +test=reset_eng +seed=1 +max_errors=1000000 $(TB_PERIOD) > $$log 2>&1; \
	  fired=$$(grep -m 1 'tce_restore.sv:[0-9]*: Assertion failed' $$log); \
	  if [ -n "$$fired" ]; then \
	    echo "release 1.1 slots$$slots reset_eng: fails as expected: $$fired"; \
	  else \
	    echo "release 1.1 slots$$slots reset_eng: the staged-latency assertion did not fire, FAIL"; status=1; \
	  fi; \
	done; exit $$status

.PHONY: eco2-bench-release
