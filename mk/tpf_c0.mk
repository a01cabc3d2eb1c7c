# REVISION C0
# Level tpf_c0 is revision B1's RTL on tpf_b0's flow in a smaller outline, with its own value set, settings and
# spare grid. It reads the patched copy of b1-src and builds in a folder of its own. A target of the frozen level
# runs for it as c0-TARGET.
C0_BUILD := $(BUILD)/c0
C0_SIGNOFF_CFG := signoff/tpf_c0.toml

C0_MAKE = $(MAKE) --no-print-directory LEVEL=tpf_c0 BUILD=$(C0_BUILD) BUILD_DIR=$(C0_BUILD) KIT_BUILD=$(KIT_BUILD) \
  SYNTH_DIR=$(C0_BUILD)/synth SYNTH_KIT=$(B0_KIT) SYNTH_RTL='$(B1_SRC)/rtl/*.sv' STAMP_FILES_rtl='$(B1_SRC)/rtl/*.sv' \
  LAYOUT_NETLIST=$(C0_BUILD)/synth/tpf.v LAYOUT_BUILD=$(C0_BUILD)/layout VIEWS_BUILD=$(C0_BUILD)/views \
  PLATFORM_DIR=$(B0_KIT) PIN_SOURCE=$(LAYOUT_BUILD)/final.def PIN_VALUES=constraints/tpf_c0_values.sdc \
  LAYOUT_SDC=constraints/tpf_c0_func.sdc LAYOUT_SHIFT_SDC=constraints/tpf_c0_shift.sdc \
  SIM_ROOT=$(abspath $(B1_SRC)) SIM_BUILD=$(abspath $(C0_BUILD))/sim SIM_PERIOD=$(C0_PERIOD_NS) \
  OWN_BUILD=$(C0_BUILD)/ownchecks CELL_MODELS=$(B0_KIT)/verilog/stdcell ECO_BUILD=$(C0_BUILD)/none \
  PICTURE_CELLS_WIDTH=$(C0_PICTURE_WIDTH)

# The placement picture keeps the scale of tpf's, 700 pixels for its 178.254 um wide die.
C0_PICTURE_WIDTH = 645

C0_PERIOD_NS = $(shell awk '$$1 == "set" && $$2 == "core_period" { print $$3 / 1000 }' constraints/tpf_c0_values.sdc)

.PHONY: c0-synth c0-finish c0-own-checks c0-views-commit floorplan-rules

$(C0_BUILD)/synth/tpf.v: $(KIT_BUILD)/setRC.tcl FORCE
	@$(MAKE) --no-print-directory b1-src
	@$(C0_MAKE) synth

c0-synth: $(C0_BUILD)/synth/tpf.v

c0-%: $(C0_BUILD)/synth/tpf.v $(LAYOUT_BUILD)/final.odb
	@$(C0_MAKE) $*

# The equivalence proof meets the constant spare flops, which have no partner in the RTL, so it runs on the placed
# design, and routing waits for it.
c0-finish: $(C0_BUILD)/synth/tpf.v $(LAYOUT_BUILD)/final.odb
	@$(C0_MAKE) place
	@$(MAKE) --no-print-directory $(C0_BUILD)/layout/place_equiv.txt
	@$(C0_MAKE) finish

$(C0_BUILD)/layout/place_equiv.txt: $(C0_BUILD)/layout/place.v
	@$(C0_MAKE) equiv-place > $@.log 2>&1 || { tail -5 $@.log; echo "FAIL equivalence of the placed tpf_c0"; exit 1; }
	@grep -h 'Verdict' $(C0_BUILD)/layout/equiv/run.log | tail -1 > $@
	@echo "placed tpf_c0: $$(cut -c1-80 $@)"

# FLOORPLAN RULES
# The outline, utilization, width budget and pin spans come from the level's settings and value set.
floorplan-rules:
	@test -s $(LAYOUT_BUILD)/place.def || { echo "FAIL floorplan-rules: no $(LAYOUT_BUILD)/place.def"; exit 1; }
	@$(PYTHON) flow/check_floorplan.py --def $(LAYOUT_BUILD)/place.def --settings flow/settings.tcl \
	  $(addprefix --level ,$(LEVEL_SETTINGS)) --values constraints/$(LEVEL)_values.sdc --chains $(LAYOUT_BUILD)/scan_chains.txt \
	  && echo "PASS floorplan-rules: $(LAYOUT_BUILD)/place.def" || { echo "FAIL floorplan-rules"; exit 1; }

# OWN CHECKS
C0_OWN_CHECKS ?= scan-sim slvt-share xcheck-netlist clock-report banned-cells equiv-final floorplan-rules spare-report

c0-own-checks: $(C0_BUILD)/synth/tpf.v $(LAYOUT_BUILD)/final.odb
	@$(C0_MAKE) own-checks OWN_CHECK_LIST="$(C0_OWN_CHECKS)" SCAN_NETLIST=$(C0_BUILD)/layout/final.v \
	  SCAN_CHAINS=$(C0_BUILD)/layout/scan_chains.txt BANNED_NETLIST=$(C0_BUILD)/layout/final.v \
	  SPARE_DEF=$(C0_BUILD)/layout/final.def SPARE_SETTINGS=flow/levels/tpf_c0.tcl

# COMMITTED VIEWS
c0-views-commit: c0-views
	@mkdir -p views/c0
	cp $(addprefix $(C0_BUILD)/views/,$(VIEWS_COMMITTED)) views/c0/

# FUNCTION
# tpf_c0 reads the patched RTL of tpf_b1, so function-b1 runs its bench, coverage and mutants as well.
