# WORST PATHS
# The five worst setup and hold paths of a sign-off run in each mode at the slow and fast corner, timed again
# from the run's own netlist, parasitics and constraints, as a table for its run record.
PATHS_RUN ?= $(BUILD)/signoff/tpf
PATHS_BUILD ?= $(BUILD)/paths/$(notdir $(PATHS_RUN))
PATHS_CLASSES ?=
PATHS_SESSIONS ?= func_SS func_FF shift_SS shift_FF
PYTHON ?= python3

# The layout tool's own timer put the worst setup slack 1.6 ps away from sign-off's on the same files, so the
# paths are timed in OpenSTA, as sign-off times them.
PATHS_TIMER ?= sta

.PHONY: worst-paths

worst-paths: $(foreach session,$(PATHS_SESSIONS),$(PATHS_BUILD)/$(session).tsv)
	@$(PYTHON) flow/worst_paths.py $^ > $(PATHS_BUILD)/worst_paths.rst
	@cat $(PATHS_BUILD)/worst_paths.rst

# One session a mode and corner, as sign-off times them.
$(PATHS_BUILD)/%.tsv: $(PATHS_RUN)/report.json $(call src,flow/worst_paths.tcl)
	@mkdir -p $(PATHS_BUILD)
	@rm -f $@
	PATHS_RUN=$(PATHS_RUN) PATHS_MODE=$(firstword $(subst _, ,$*)) PATHS_CORNER=$(lastword $(subst _, ,$*)) \
	  PATHS_TABLE=$@ $(PATHS_TIMER) -no_splash -exit flow/worst_paths.tcl > $(PATHS_BUILD)/$*.log 2>&1; \
	  test -s $@ || { grep -v '^Warning' $(PATHS_BUILD)/$*.log | tail -20; rm -f $@; exit 1; }

# COMMITTED VIEWS
# The LEF abstract and the Liberty views are kept in views/, and sign-off holds them equal to the ones just
# built. Run this after a layout change that moves them, and commit the result.
VIEWS_COMMITTED = tpf.lef tpf_slow.lib tpf_typical.lib tpf_fast.lib

.PHONY: views-commit

views-commit: views
	@mkdir -p views
	cp $(addprefix $(VIEWS_BUILD)/,$(VIEWS_COMMITTED)) views/

# POWER BY PART
# Sign-off's power figures of each level's last run, split into clock tree, registers, logic and macros.
POWER_RUNS ?= tpf tpf_eco tpf_1ghz

.PHONY: power-split
power-split:
	@$(PYTHON) flow/power_split.py $(foreach run,$(POWER_RUNS),$(run)=$(BUILD)/signoff/$(run)/report.json)

# POWER BY INSTANCE GROUP
# Sign-off's power of each instance, by clock branch, register group with its gate, hold-cell class and logic, for
# the first level and beside it each further one. A level's files are its last sign-off run and its routed netlist.
POWER_GROUP_LEVELS ?= tpf_c0 tpf_e0
POWER_GROUP_OUT ?= $(BUILD)/power-groups

power_group_files = $(BUILD)/signoff/$(1)/power/instances.tsv,$(BUILD)/$(patsubst tpf_%,%,$(1))/layout/final.v,$\
  $(BUILD)/signoff/$(1)/activity/activity.tcl,$(BUILD)/signoff/$(1)/report.json,signoff/$(1).limits.toml

.PHONY: power-groups
power-groups:
	@mkdir -p $(POWER_GROUP_OUT)
	@first=$(firstword $(POWER_GROUP_LEVELS)); files="$(call power_group_files,$(firstword $(POWER_GROUP_LEVELS)))"; \
	  IFS=, read -r instances netlist activity report limits <<< "$$files"; \
	  $(PYTHON) flow/power_groups.py --instances $$instances --netlist $$netlist --activity $$activity --report $$report \
	    --limits $$limits --tsv $(POWER_GROUP_OUT)/groups.tsv --top 40 \
	    $(foreach level,$(wordlist 2,9,$(POWER_GROUP_LEVELS)),--compare $(level)=$(call power_group_files,$(level)))

# PATHS BY CLASS
# The worst setup path into the classes of endpoints that revision B1 touches, from a run's own files.
.PHONY: class-paths
class-paths: $(PATHS_RUN)/report.json $(call src,flow/class_paths.tcl)
	@mkdir -p $(PATHS_BUILD)
	@PATHS_RUN=$(PATHS_RUN) PATHS_MODE=func PATHS_CORNER=SS PATHS_TABLE=$(PATHS_BUILD)/classes.tsv PATHS_CLASSES=$(PATHS_CLASSES) \
	  $(PATHS_TIMER) -no_splash -exit flow/class_paths.tcl > $(PATHS_BUILD)/classes.log 2>&1 \
	  || { grep -v '^Warning' $(PATHS_BUILD)/classes.log | tail -20; exit 1; }
	@grep -E ' ps ' $(PATHS_BUILD)/classes.log

# FIRST TREE
# The clock report on the tree stage's database, with wires estimated from the placement, at the slow corner in
# functional mode. It reads the database as it stands and never rebuilds it.
.PHONY: tree-stage-report
tree-stage-report:
	@test -s $(LAYOUT_BUILD)/cts.odb || { echo "FAIL tree-stage-report: no $(LAYOUT_BUILD)/cts.odb"; exit 1; }
	@CLOCK_STAGE=cts CLOCK_CORNER=slow CLOCK_SDC=$(LAYOUT_SDC) $(LAYOUT_RUN) -log $(LAYOUT_BUILD)/clock_tree_stage.log \
	  flow/clock_report.tcl > /dev/null || { tail -5 $(LAYOUT_BUILD)/clock_tree_stage.log; exit 1; }
	@grep -E ' core_clk: |^FAIL|Error' $(LAYOUT_BUILD)/clock_tree_stage.log
