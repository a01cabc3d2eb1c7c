# SPEED GRADE AT 1 GHZ
# Level tpf_1ghz builds in a folder of its own from the revised kit, with its own value set and settings, and takes
# the pins of tpf's final layout. A target of the frozen level runs for it as 1ghz-TARGET.
G1_BUILD := $(BUILD)/1ghz
G1_KIT = $(abspath $(KIT_BUILD))
G1_SIGNOFF_CFG := signoff/tpf_1ghz.toml

G1_MAKE = $(MAKE) --no-print-directory LEVEL=tpf_1ghz BUILD=$(G1_BUILD) BUILD_DIR=$(G1_BUILD) KIT_BUILD=$(KIT_BUILD) \
  SYNTH_DIR=$(G1_BUILD)/synth SYNTH_KIT=$(G1_KIT) LAYOUT_NETLIST=$(G1_BUILD)/synth/tpf.v \
  LAYOUT_BUILD=$(G1_BUILD)/layout VIEWS_BUILD=$(G1_BUILD)/views PLATFORM_DIR=$(G1_KIT) PIN_SOURCE=$(LAYOUT_BUILD)/final.def \
  LAYOUT_SDC=constraints/tpf_1ghz_func.sdc LAYOUT_SHIFT_SDC=constraints/tpf_1ghz_shift.sdc \
  SIM_BUILD=$(abspath $(G1_BUILD))/sim SIM_PERIOD=$(G1_PERIOD_NS) OWN_BUILD=$(G1_BUILD)/ownchecks \
  CELL_MODELS=$(G1_KIT)/verilog/stdcell ECO_BUILD=$(G1_BUILD)/none

# The simulation period of the bench and the own checks, in ns, from the level's value set.
G1_PERIOD_NS = $(shell awk '$$1 == "set" && $$2 == "core_period" { print $$3 / 1000 }' constraints/tpf_1ghz_values.sdc)

# Synthesis and the bench need only the revised kit; the layout stages also need tpf's pins.
1ghz-synth 1ghz-equiv 1ghz-bench 1ghz-xcheck: $(KIT_BUILD)/setRC.tcl
	@$(G1_MAKE) $(patsubst 1ghz-%,%,$@)

1ghz-%: $(KIT_BUILD)/setRC.tcl $(LAYOUT_BUILD)/final.odb
	@$(G1_MAKE) $*

# OWN CHECKS
G1_OWN_CHECKS ?= scan-sim slvt-share xcheck-netlist clock-report banned-cells equiv-final macro-places

1ghz-own-checks: $(KIT_BUILD)/setRC.tcl $(LAYOUT_BUILD)/final.odb
	@$(G1_MAKE) own-checks OWN_CHECK_LIST="$(G1_OWN_CHECKS)" SCAN_NETLIST=$(G1_BUILD)/layout/final.v \
	  SCAN_CHAINS=$(G1_BUILD)/layout/scan_chains.txt BANNED_NETLIST=$(G1_BUILD)/layout/final.v

# COMMITTED VIEWS
1ghz-views-commit: 1ghz-views
	@mkdir -p views/1ghz
	cp $(addprefix $(G1_BUILD)/views/,$(VIEWS_COMMITTED)) views/1ghz/

# FUNCTION
# The level's bench, coverage and mutants, as sign-off runs them at 1 GHz. Its corners name the revised kit.
1ghz-bench-signoff: $(KIT_BUILD)/setRC.tcl
	signoff run $(G1_SIGNOFF_CFG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function-1ghz -j $(THREADS)

# MACRO PLACES
# The macros keep the places that tpf's floorplan gave them.
.PHONY: macro-places
macro-places:
	@$(PYTHON) flow/macro_places.py $(PIN_SOURCE) $(LAYOUT_BUILD)/final.def
