# REVISION B0
# Level tpf_b0 is the speed grade's flow at tpf's value set, with spare cells in its base layers. It builds in a
# folder of its own from the revised kit and takes the pins of tpf's final layout. A target of the frozen level
# runs for it as b0-TARGET.
B0_BUILD := $(BUILD)/b0
B0_KIT = $(abspath $(KIT_BUILD))
B0_SIGNOFF_CFG := signoff/tpf_b0.toml

B0_MAKE = $(MAKE) --no-print-directory LEVEL=tpf_b0 BUILD=$(B0_BUILD) BUILD_DIR=$(B0_BUILD) KIT_BUILD=$(KIT_BUILD) \
  SYNTH_DIR=$(B0_BUILD)/synth SYNTH_KIT=$(B0_KIT) LAYOUT_NETLIST=$(B0_BUILD)/synth/tpf.v \
  LAYOUT_BUILD=$(B0_BUILD)/layout VIEWS_BUILD=$(B0_BUILD)/views PLATFORM_DIR=$(B0_KIT) PIN_SOURCE=$(LAYOUT_BUILD)/final.def \
  LAYOUT_SDC=constraints/tpf_b0_func.sdc LAYOUT_SHIFT_SDC=constraints/tpf_b0_shift.sdc \
  SIM_BUILD=$(abspath $(B0_BUILD))/sim SIM_PERIOD=$(B0_PERIOD_NS) OWN_BUILD=$(B0_BUILD)/ownchecks \
  CELL_MODELS=$(B0_KIT)/verilog/stdcell ECO_BUILD=$(B0_BUILD)/none

B0_PERIOD_NS = $(shell awk '$$1 == "set" && $$2 == "core_period" { print $$3 / 1000 }' constraints/tpf_b0_values.sdc)

b0-synth b0-equiv b0-bench b0-xcheck: $(KIT_BUILD)/setRC.tcl
	@$(B0_MAKE) $(patsubst b0-%,%,$@)

b0-%: $(KIT_BUILD)/setRC.tcl $(LAYOUT_BUILD)/final.odb
	@$(B0_MAKE) $*

# The equivalence proof meets the constant spare flops, which have no partner in the RTL, so it runs on the placed
# design, and routing waits for it.
b0-finish: $(KIT_BUILD)/setRC.tcl $(LAYOUT_BUILD)/final.odb
	@$(B0_MAKE) place
	@$(MAKE) --no-print-directory $(B0_BUILD)/layout/place_equiv.txt
	@$(B0_MAKE) finish

$(B0_BUILD)/layout/place_equiv.txt: $(B0_BUILD)/layout/place.v
	@$(B0_MAKE) equiv-place > $@.log 2>&1 || { tail -5 $@.log; echo "FAIL equivalence of the placed tpf_b0"; exit 1; }
	@grep -h 'Verdict' $(B0_BUILD)/layout/equiv/run.log | tail -1 > $@
	@echo "placed tpf_b0: $$(cut -c1-80 $@)"

# OWN CHECKS
B0_OWN_CHECKS ?= scan-sim slvt-share xcheck-netlist clock-report banned-cells equiv-final macro-places spare-report

b0-own-checks: $(KIT_BUILD)/setRC.tcl $(LAYOUT_BUILD)/final.odb
	@$(B0_MAKE) own-checks OWN_CHECK_LIST="$(B0_OWN_CHECKS)" SCAN_NETLIST=$(B0_BUILD)/layout/final.v \
	  SCAN_CHAINS=$(B0_BUILD)/layout/scan_chains.txt BANNED_NETLIST=$(B0_BUILD)/layout/final.v

# COMMITTED VIEWS
b0-views-commit: b0-views
	@mkdir -p views/b0
	cp $(addprefix $(B0_BUILD)/views/,$(VIEWS_COMMITTED)) views/b0/

# SPARE REPORT
# Count and mix of the spare cells, and the largest distance from a standard-cell site to a complete group. Their
# area and leakage are added where the revised kit is built.
SPARE_DEF ?= $(LAYOUT_BUILD)/final.def
SPARE_SETTINGS ?= flow/levels/tpf_b0.tcl

.PHONY: spare-report
spare-report:
	@$(PYTHON) flow/spare_report.py $(SPARE_DEF) $(SPARE_SETTINGS) $(if $(wildcard $(KIT_BUILD)/lib),--kit $(KIT_BUILD))
