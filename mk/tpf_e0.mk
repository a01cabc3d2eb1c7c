# REVISION E0
# Level tpf_e0 is tpf_c0 with more of its registers behind clock gates. Its sources are revision B1's patched copy
# with the RTL patch in reve/ applied last, so that every released level keeps its sources. It takes tpf_c0's flow,
# value set, outline, pins and spare grid from files of its own, and builds in a folder of its own. A target of the
# frozen level runs for it as e0-TARGET.
E0_BUILD := $(BUILD)/e0
E0_SRC := $(E0_BUILD)/src
E0_PATCHES := eco/bench.patch eco/rtl.patch reve/rtl.patch
E0_SIGNOFF_CFG := signoff/tpf_e0.toml

E0_PERIOD_NS = $(shell awk '$$1 == "set" && $$2 == "core_period" { print $$3 / 1000 }' constraints/tpf_e0_values.sdc)

E0_MAKE = $(MAKE) --no-print-directory LEVEL=tpf_e0 BUILD=$(E0_BUILD) BUILD_DIR=$(E0_BUILD) KIT_BUILD=$(KIT_BUILD) \
  SYNTH_DIR=$(E0_BUILD)/synth SYNTH_KIT=$(B0_KIT) SYNTH_RTL='$(E0_SRC)/rtl/*.sv' STAMP_FILES_rtl='$(E0_SRC)/rtl/*.sv' \
  LAYOUT_NETLIST=$(E0_BUILD)/synth/tpf.v LAYOUT_BUILD=$(E0_BUILD)/layout VIEWS_BUILD=$(E0_BUILD)/views \
  PLATFORM_DIR=$(B0_KIT) PIN_SOURCE=$(LAYOUT_BUILD)/final.def PIN_VALUES=constraints/tpf_e0_values.sdc FINISH_FROM=eco ECO_FROM=size \
  LAYOUT_SDC=constraints/tpf_e0_func.sdc LAYOUT_SHIFT_SDC=constraints/tpf_e0_shift.sdc \
  SIM_ROOT=$(abspath $(E0_SRC)) SIM_BUILD=$(abspath $(E0_BUILD))/sim SIM_PERIOD=$(E0_PERIOD_NS) \
  OWN_BUILD=$(E0_BUILD)/ownchecks CELL_MODELS=$(B0_KIT)/verilog/stdcell ECO_BUILD=$(E0_BUILD)/none \
  PICTURE_CELLS_WIDTH=$(C0_PICTURE_WIDTH)

.PHONY: e0-src e0-bench e0-synth e0-finish e0-own-checks e0-views-commit e0-bench-signoff

# The copy is made beside the old one and replaces it only where it differs, so that a run reading the sources is
# not disturbed by another target that makes them again.
e0-src:
	@mkdir -p $(E0_BUILD) && new=$$(mktemp -d $(E0_BUILD)/src.XXXXXX) && mkdir -p $$new/tests \
	  && cp -r rtl tb model $$new/ && cp -r tests/cases $$new/tests/ \
	  && for patch in $(E0_PATCHES); do patch -p1 -s -d $$new < $$patch || { rm -rf $$new; exit 1; }; done \
	  && if diff -r -q $$new $(E0_SRC) > /dev/null 2>&1; then rm -rf $$new; \
	     else rm -rf $(E0_SRC) && mv $$new $(E0_SRC); fi
	@echo "e0 sources: $(E0_SRC) with $(E0_PATCHES)"

e0-bench: e0-src
	@$(MAKE) --no-print-directory bench SIM_ROOT=$(abspath $(E0_SRC)) SIM_BUILD=$(abspath $(E0_BUILD))/sim \
	  SIM_RUNS='$(B1_SIM_RUNS)' SIM_PERIOD=$(E0_PERIOD_NS)

$(E0_BUILD)/synth/tpf.v: $(KIT_BUILD)/setRC.tcl FORCE
	@$(MAKE) --no-print-directory e0-src
	@$(E0_MAKE) synth

e0-synth: $(E0_BUILD)/synth/tpf.v

e0-%: $(E0_BUILD)/synth/tpf.v $(LAYOUT_BUILD)/final.odb
	@$(E0_MAKE) $*

# The equivalence proof meets the constant spare flops, which have no partner in the RTL, so it runs on the placed
# design, and routing waits for it.
e0-finish: $(E0_BUILD)/synth/tpf.v $(LAYOUT_BUILD)/final.odb
	@$(E0_MAKE) place
	@$(MAKE) --no-print-directory $(E0_BUILD)/layout/place_equiv.txt
	@$(E0_MAKE) finish

$(E0_BUILD)/layout/place_equiv.txt: $(E0_BUILD)/layout/place.v
	@$(E0_MAKE) equiv-place > $@.log 2>&1 || { tail -5 $@.log; echo "FAIL equivalence of the placed tpf_e0"; exit 1; }
	@grep -h 'Verdict' $(E0_BUILD)/layout/equiv/run.log | tail -1 > $@
	@echo "placed tpf_e0: $$(cut -c1-80 $@)"

# OWN CHECKS
E0_OWN_CHECKS ?= scan-sim slvt-share xcheck-netlist clock-report banned-cells equiv-final floorplan-rules spare-report \
  e0-equiv-units e0-lockstep

# The proofs and the lockstep against revision B1 read its source copy from the top folder.
e0-own-checks: $(E0_BUILD)/synth/tpf.v $(LAYOUT_BUILD)/final.odb
	@$(MAKE) --no-print-directory b1-src
	@$(E0_MAKE) own-checks B1_BUILD=$(B1_BUILD) E0_UNIT_SRC=$(E0_SRC) E0_UNIT_DIR=$(E0_BUILD)/equiv-units LOCKSTEP_WORK=$(abspath $(E0_BUILD))/lockstep \
	  OWN_CHECK_LIST="$(E0_OWN_CHECKS)" SCAN_NETLIST=$(E0_BUILD)/layout/final.v \
	  SCAN_CHAINS=$(E0_BUILD)/layout/scan_chains.txt BANNED_NETLIST=$(E0_BUILD)/layout/final.v \
	  SPARE_DEF=$(E0_BUILD)/layout/final.def SPARE_SETTINGS=flow/levels/tpf_e0.tcl

# COMMITTED VIEWS
e0-views-commit: e0-views
	@mkdir -p views/e0
	cp $(addprefix $(E0_BUILD)/views/,$(VIEWS_COMMITTED)) views/e0/

# FUNCTION
# The level's bench, coverage and mutants, on its patched copy, as sign-off runs them.
e0-bench-signoff: $(KIT_BUILD)/setRC.tcl e0-src
	signoff run $(E0_SIGNOFF_CFG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function-e0 -j $(THREADS)
