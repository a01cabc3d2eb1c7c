# REVISION B1
# Level tpf_b1 is tpf_b0 with one functional change, made in metal only. The change is two patches in eco/, the
# bench and model patch first and the RTL patch second, applied to a copy of rtl/, tb/ and model/ so that revision A
# stays as released. The design JSON of the level reads the copy.
B1_BUILD ?= $(BUILD)/b1
B1_SRC := $(B1_BUILD)/src
B1_PATCHES := $(wildcard eco/bench.patch eco/rtl.patch)
B1_SIGNOFF_CFG := signoff/tpf_b1.toml

B1_SIM_RUNS = $(SIM_RUNS);+test=dist_cap

.PHONY: b1-src b1-bench b1-synth b1-own-checks b1-views b1-views-commit b1-bench-signoff spare-use

b1-src:
	@rm -rf $(B1_SRC) && mkdir -p $(B1_SRC)/tests
	@cp -r rtl tb model $(B1_SRC)/ && cp -r tests/cases $(B1_SRC)/tests/
	@for patch in $(B1_PATCHES); do patch -p1 -s -d $(B1_SRC) < $$patch || exit 1; done
	@echo "b1 sources: $(B1_SRC) with $(or $(B1_PATCHES),no patch)"

b1-bench: b1-src
	@$(MAKE) --no-print-directory bench SIM_ROOT=$(abspath $(B1_SRC)) SIM_BUILD=$(abspath $(B1_BUILD))/sim \
	  SIM_RUNS='$(B1_SIM_RUNS)'

# SYNTHESIS
# The changed RTL, with tpf_b0's constraints and the revised kit, as the base layers were built.
B1_MAKE = $(MAKE) --no-print-directory LEVEL=tpf_b0 BUILD=$(B1_BUILD) BUILD_DIR=$(B1_BUILD) KIT_BUILD=$(KIT_BUILD) \
  SYNTH_DIR=$(B1_BUILD)/synth SYNTH_KIT=$(abspath $(KIT_BUILD)) SYNTH_RTL='$(B1_SRC)/rtl/*.sv' \
  STAMP_FILES_rtl='$(B1_SRC)/rtl/*.sv' LAYOUT_BUILD=$(B1_BUILD)/layout VIEWS_BUILD=$(B1_BUILD)/views \
  PLATFORM_DIR=$(abspath $(KIT_BUILD)) LAYOUT_SDC=constraints/tpf_b0_func.sdc LAYOUT_SHIFT_SDC=constraints/tpf_b0_shift.sdc \
  SIM_ROOT=$(abspath $(B1_SRC)) SIM_BUILD=$(abspath $(B1_BUILD))/sim SIM_PERIOD=$(B0_PERIOD_NS) \
  OWN_BUILD=$(B1_BUILD)/ownchecks CELL_MODELS=$(abspath $(KIT_BUILD))/verilog/stdcell ECO_BUILD=$(B1_BUILD)/none \
  LAYOUT_NETLIST=$(B1_BUILD)/none.v B1_CHECK_LAYOUT=$(B1_BUILD)/layout B1_CHECK_SYNTH=$(B1_BUILD)/synth \
  B1_CHECK_RTL='$(B1_SRC)/rtl/*.sv' B1_CHECK_KIT=$(KIT_BUILD)

$(B1_BUILD)/synth/tpf.v: $(KIT_BUILD)/setRC.tcl FORCE
	@$(MAKE) --no-print-directory b1-src
	@$(B1_MAKE) synth

b1-synth: $(B1_BUILD)/synth/tpf.v

# The base layers come from tpf_b0's own make call.
$(BUILD)/b0/layout/final.odb: $(KIT_BUILD)/setRC.tcl $(LAYOUT_BUILD)/final.odb FORCE
	@$(MAKE) --no-print-directory b0-finish

# OWN CHECKS
B1_OWN_CHECKS ?= scan-sim slvt-share xcheck-netlist b1-clock-report banned-cells b1-equiv-final macro-places spare-use

b1-own-checks: $(B1_BUILD)/layout/final.gds
	@$(B1_MAKE) own-checks OWN_CHECK_LIST="$(B1_OWN_CHECKS)" SCAN_NETLIST=$(B1_BUILD)/layout/final.v \
	  SCAN_CHAINS=$(BUILD)/b0/layout/scan_chains.txt BANNED_NETLIST=$(B1_BUILD)/layout/final.v \
	  PIN_SOURCE=$(LAYOUT_BUILD)/final.def SPARE_USE_DEF=$(B1_BUILD)/layout/final.def \
	  SPARE_BASE_DEF=$(BUILD)/b0/layout/final.def SPARE_USED=$(B1_BUILD)/layout/spares_used.txt -o $(B1_BUILD)/layout/final.odb

# The spares that the fix used and left, by group, against the base layers and the fix's own list.
SPARE_USE_DEF ?= $(B1_BUILD)/layout/final.def
SPARE_BASE_DEF ?= $(BUILD)/b0/layout/final.def
SPARE_USED ?= $(B1_BUILD)/layout/spares_used.txt

spare-use:
	@$(PYTHON) flow/spare_report.py $(SPARE_USE_DEF) flow/levels/tpf_b0.tcl --used-against $(SPARE_BASE_DEF) \
	  --list $(SPARE_USED)

# VIEWS
b1-views: $(B1_BUILD)/layout/final.gds
	@$(B1_MAKE) views -o $(B1_BUILD)/layout/final.odb

b1-views-commit: b1-views
	@mkdir -p views/b1
	cp $(addprefix $(B1_BUILD)/views/,$(VIEWS_COMMITTED)) views/b1/

# FUNCTION
# The level's bench, coverage and mutants, on the changed RTL, as sign-off runs them.
b1-bench-signoff: $(KIT_BUILD)/setRC.tcl b1-src
	signoff run $(B1_SIGNOFF_CFG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function-b1 -j $(THREADS)
