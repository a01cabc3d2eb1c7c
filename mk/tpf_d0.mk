# REVISION D0
# Level tpf_d0 is revision B1's function with a 32 KB staging buffer in other memories. Its sources are a copy of
# revision B1's patched copy with two patches of its own in revd/, the bench and model patch first and the RTL patch
# second, so that every released level keeps its sources. It builds in a folder of its own, with its own value set,
# settings, macro plan and spare grid. A target of the frozen level runs for it as d0-TARGET.
D0_BUILD := $(BUILD)/d0
D0_SRC := $(D0_BUILD)/src
D0_PATCHES := eco/bench.patch eco/rtl.patch revd/bench.patch revd/rtl.patch
D0_SIGNOFF_CFG := signoff/tpf_d0.toml
D0_MACROS := fakeram7_256x256 fakeram7_64x28 fakeregfile_128x64

# The bench's runs, as the level's design JSON lists them; the added tests run beside older ones.
D0_SIM_RUNS = +test=workload; \
  +test=confidence; \
  +test=reset_core +seed=1 +apb_phase_ns=3.217 +verilator+rand+reset+2 +verilator+seed+11; \
  +test=reset_apb +seed=2 +apb_phase_ns=7.771 +verilator+rand+reset+2 +verilator+seed+23; \
  +test=reset_both +seed=3 +apb_phase_ns=5.393 +verilator+rand+reset+2 +verilator+seed+37; \
  +test=dr_cases; \
  +test=invalidate,fill_all; \
  +test=case +case=steady_x,edges_and_mips,interleaved_redirect; \
  +test=directed,victim_upper,fill_other_pair; \
  +test=murphi,reset_upper; \
  +test=epoch_wrap,set_bit6,pair_alternate,prefetch_half; \
  +test=dist_cap

D0_PERIOD_NS = $(shell awk '$$1 == "set" && $$2 == "core_period" { print $$3 / 1000 }' constraints/tpf_d0_values.sdc)

# The placement picture keeps the scale of tpf's, 700 pixels for its 178.254 um wide die.
D0_PICTURE_WIDTH = $(shell awk '$$1 == "set" && $$2 == "die_outline" { gsub(/[{}]/, ""); printf "%d", $$3 * 700 / 178.254 + 0.5 }' constraints/tpf_d0_values.sdc)

D0_MAKE = $(MAKE) --no-print-directory LEVEL=tpf_d0 BUILD=$(D0_BUILD) BUILD_DIR=$(D0_BUILD) KIT_BUILD=$(KIT_BUILD) \
  SYNTH_DIR=$(D0_BUILD)/synth SYNTH_KIT=$(B0_KIT) SYNTH_RTL='$(D0_SRC)/rtl/*.sv' STAMP_FILES_rtl='$(D0_SRC)/rtl/*.sv' \
  SYNTH_MACROS='$(D0_MACROS)' LAYOUT_NETLIST=$(D0_BUILD)/synth/tpf.v LAYOUT_BUILD=$(D0_BUILD)/layout \
  VIEWS_BUILD=$(D0_BUILD)/views PLATFORM_DIR=$(B0_KIT) PIN_SOURCE=$(LAYOUT_BUILD)/final.def \
  PIN_VALUES=constraints/tpf_d0_values.sdc PIN_OPTIONS=--spans FINISH_FROM=eco \
  LAYOUT_SDC=constraints/tpf_d0_func.sdc LAYOUT_SHIFT_SDC=constraints/tpf_d0_shift.sdc \
  SIM_ROOT=$(abspath $(D0_SRC)) SIM_BUILD=$(abspath $(D0_BUILD))/sim SIM_PERIOD=$(D0_PERIOD_NS) \
  MACRO_MODELS='$(abspath $(D0_SRC))/tb/macros/*.v' OWN_BUILD=$(D0_BUILD)/ownchecks \
  CELL_MODELS=$(B0_KIT)/verilog/stdcell ECO_BUILD=$(D0_BUILD)/none PICTURE_CELLS_WIDTH=$(D0_PICTURE_WIDTH)

.PHONY: d0-src d0-bench d0-synth d0-finish d0-own-checks d0-views-commit d0-bench-signoff

# The copy is made beside the old one and replaces it only where it differs, so that a run reading the sources is
# not disturbed by another target that makes them again.
d0-src:
	@mkdir -p $(D0_BUILD) && new=$$(mktemp -d $(D0_BUILD)/src.XXXXXX) && mkdir -p $$new/tests \
	  && cp -r rtl tb model $$new/ && cp -r tests/cases $$new/tests/ \
	  && for patch in $(D0_PATCHES); do patch -p1 -s -d $$new < $$patch || { rm -rf $$new; exit 1; }; done \
	  && if diff -r -q $$new $(D0_SRC) > /dev/null 2>&1; then rm -rf $$new; \
	     else rm -rf $(D0_SRC) && mv $$new $(D0_SRC); fi
	@echo "d0 sources: $(D0_SRC) with $(D0_PATCHES)"

d0-bench: d0-src
	@$(MAKE) --no-print-directory bench SIM_ROOT=$(abspath $(D0_SRC)) SIM_BUILD=$(abspath $(D0_BUILD))/sim \
	  SIM_RUNS='$(D0_SIM_RUNS)' SIM_PERIOD=$(D0_PERIOD_NS)

$(D0_BUILD)/synth/tpf.v: $(KIT_BUILD)/setRC.tcl FORCE
	@$(MAKE) --no-print-directory d0-src
	@$(D0_MAKE) synth

d0-synth: $(D0_BUILD)/synth/tpf.v

d0-%: $(D0_BUILD)/synth/tpf.v $(LAYOUT_BUILD)/final.odb
	@$(D0_MAKE) $*

# The equivalence proof meets the constant spare flops, which have no partner in the RTL, so it runs on the placed
# design, and routing waits for it.
d0-finish: $(D0_BUILD)/synth/tpf.v $(LAYOUT_BUILD)/final.odb
	@$(D0_MAKE) place
	@$(MAKE) --no-print-directory $(D0_BUILD)/layout/place_equiv.txt
	@$(D0_MAKE) finish

$(D0_BUILD)/layout/place_equiv.txt: $(D0_BUILD)/layout/place.v
	@$(D0_MAKE) equiv-place > $@.log 2>&1 || { tail -5 $@.log; echo "FAIL equivalence of the placed tpf_d0"; exit 1; }
	@grep -h 'Verdict' $(D0_BUILD)/layout/equiv/run.log | tail -1 > $@
	@echo "placed tpf_d0: $$(cut -c1-80 $@)"

# OWN CHECKS
D0_OWN_CHECKS ?= scan-sim slvt-share xcheck-netlist clock-report banned-cells equiv-final floorplan-rules spare-report

d0-own-checks: $(D0_BUILD)/synth/tpf.v $(LAYOUT_BUILD)/final.odb
	@$(D0_MAKE) own-checks OWN_CHECK_LIST="$(D0_OWN_CHECKS)" SCAN_NETLIST=$(D0_BUILD)/layout/final.v \
	  SCAN_CHAINS=$(D0_BUILD)/layout/scan_chains.txt BANNED_NETLIST=$(D0_BUILD)/layout/final.v \
	  SPARE_DEF=$(D0_BUILD)/layout/final.def SPARE_SETTINGS=flow/levels/tpf_d0.tcl

# COMMITTED VIEWS
d0-views-commit: d0-views
	@mkdir -p views/d0
	cp $(addprefix $(D0_BUILD)/views/,$(VIEWS_COMMITTED)) views/d0/

# FUNCTION
# The level's bench, coverage and mutants, on its patched copy, as sign-off runs them.
d0-bench-signoff: $(KIT_BUILD)/setRC.tcl d0-src
	signoff run $(D0_SIGNOFF_CFG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function-d0 -j $(THREADS)

# WORKLOAD AT 64 SETS
# Revision B1's bench prints neither lines held nor slots live. This target runs revision D's bench with its set
# count put back to 64 on revision B1's RTL, with the 256x128 bank model that revision D's bench patch removes
# restored beside it, so that the workload's figures of both sizes come from make targets. Only the workload test
# runs: the tests that revision D added expect 128 sets.
D0_B1_WORKLOAD := $(D0_BUILD)/workload-b1
.PHONY: d0-workload-b1
d0-workload-b1:
	@rm -rf $(D0_B1_WORKLOAD) && mkdir -p $(D0_B1_WORKLOAD)/src/tests \
	  && cp -r rtl tb model $(D0_B1_WORKLOAD)/src/ && cp -r tests/cases $(D0_B1_WORKLOAD)/src/tests/ \
	  && for patch in eco/bench.patch eco/rtl.patch revd/bench.patch; do \
	       patch -p1 -s -d $(D0_B1_WORKLOAD)/src < $$patch || exit 1; done \
	  && cp tb/macros/fakeram_256x128.v $(D0_B1_WORKLOAD)/src/tb/macros/ \
	  && grep -c '^  localparam int SETS  = 128;$$' $(D0_B1_WORKLOAD)/src/tb/tpf_tb_pkg.sv | grep -qx 1 \
	  || { echo "FAIL d0-workload-b1: the bench's set count line was not found once"; exit 1; }
	@sed -i 's/^  localparam int SETS  = 128;$$/  localparam int SETS  = 64;/' $(D0_B1_WORKLOAD)/src/tb/tpf_tb_pkg.sv
	@$(MAKE) --no-print-directory bench SIM_ROOT=$(abspath $(D0_B1_WORKLOAD))/src \
	  SIM_BUILD=$(abspath $(D0_B1_WORKLOAD))/sim SIM_RUNS='+test=workload'
	@grep -E '^(FIGURE (lines_held_mean|slots_live_mean|hits_per_cycle|allocations_per_cycle)|COUNTERS) ' \
	  $(D0_B1_WORKLOAD)/sim/run1.log
