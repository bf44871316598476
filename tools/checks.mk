# Simulator hook and equivalence for the project's checks

CHECK_SIM_HOOK := tools/simulator.py
include scripts/checks/checks.mk

# eqcheck refuses paths through links and inputs in its own folder, so it runs in the
# real build folder with its inputs one folder below.
EQUIV_DIR = $(realpath $(BUILD))/checks/equiv
EQUIV_NETLIST ?= $(firstword $(wildcard $(basename $(realpath $(CHECK_DEF))).v) $(CHECK_NETLIST))
EQUIV_RTL ?= rtl
EQUIV_STAGES ?= $(SYNTH_DIR)/stages
EQUIV_THREADS := 4
EQUIV_BUDGET_S ?= 1800

# Write the reference, the netlist without scan outputs, the hints and the job into $(1),
# change the netlist with the command $(2) (taking the netlist and the changed copy) if one is given, and prove it
define equiv_run
	@test -f "$(EQUIV_NETLIST)" || { echo "equiv: no netlist at '$(EQUIV_NETLIST)'"; exit 1; }
	@test -d "$(EQUIV_STAGES)" || { echo "equiv: no synthesis stages at '$(EQUIV_STAGES)'"; exit 1; }
	@test -n "$(realpath $(BUILD))" || { echo "equiv: no build folder at '$(BUILD)'"; exit 1; }
	@test $(words $(realpath $(KIT_LIBS_SS))) -eq $(words $(KIT_LIBS_SS)) \
	  || { echo "equiv: missing Liberty files: $(filter-out $(wildcard $(KIT_LIBS_SS)),$(KIT_LIBS_SS))"; exit 1; }
	rm -rf $(1) && mkdir -p $(1)/in $(1)/out
	@echo "equiv: reference from $(EQUIV_RTL) without scan_out"
	@set -o pipefail; gatesyn ref --top tce_top $(addprefix --lib ,$(realpath $(KIT_LIBS_SS))) -I $(EQUIV_RTL) \
	  --remove-port scan_out -o $(1)/in/ref.v --findings $(1)/in/ref.findings \
	  $(EQUIV_RTL)/tce_defaults.svh $$(ls $(EQUIV_RTL)/*.sv | sort) > $(1)/out/ref.log 2>&1 \
	  || { tail -20 $(1)/out/ref.log; exit 1; }
	@echo "equiv: reference findings: $$(awk '$$1 !~ /^(wire|memory|module|file|box)$$/' $(1)/in/ref.findings | tr '\n' ' ')"
	$(CHECK_PYTHON) scripts/checks/strip_ports.py --port scan_out $(EQUIV_NETLIST) $(1)/in/net.v
	$(if $(2),mv $(1)/in/net.v $(1)/in/net.orig.v && $(2) $(1)/in/net.orig.v $(1)/in/net.v)
	@cp -r $(EQUIV_STAGES) $(1)/in/stages
	@sed -e "s|@LIBERTY@|$$(printf "'%s', " $(realpath $(KIT_LIBS_SS)) | sed 's/, $$//')|" \
	  -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" tools/eqcheck/tce_top.yaml > $(1)/job.yaml
	@echo "equiv: proving $(EQUIV_NETLIST) against $(EQUIV_RTL), at most $(EQUIV_BUDGET_S) s on $(EQUIV_THREADS) threads"
	@start=$$(date +%s); cd $(1) && eqcheck --config job.yaml > out/run.log 2>&1; code=$$?; echo $$code > out/exit; \
	grep -E 'Verdict|Found difference' out/run.log | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] /equiv: /' | cut -c1-400; \
	echo "equiv: exit $$code after $$(( $$(date +%s) - start )) s, log in $(1)/out/run.log"; exit $$code
endef

equiv: check-netlist
	$(call equiv_run,$(EQUIV_DIR))
	@echo "equiv: PASS"

# A netlist with one output inverted must be found different (exit 1)
equiv-selftest: check-netlist
	@rm -f $(EQUIV_DIR)_selftest/out/exit
	-@$(MAKE) --no-print-directory equiv-mutant
	@code=$$(cat $(EQUIV_DIR)_selftest/out/exit 2>/dev/null || echo none); \
	if [ "$$code" = 1 ]; then echo "equiv-selftest: the changed netlist was found different, PASS"; \
	else echo "equiv-selftest: exit $$code where 1 was expected, FAIL"; exit 1; fi

equiv-mutant:
	$(call equiv_run,$(EQUIV_DIR)_selftest,$(CHECK_PYTHON) tests/cases/equiv/invert_output.py)

.PHONY: equiv equiv-selftest equiv-mutant
