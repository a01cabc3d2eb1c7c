# KIT-UPDATE ECO
# laypnr runs the ECO stages in flow/ on the frozen database with the revised kit. Each stage saves a database, so
# a change to one script redoes only that stage and those after it.
ECO_START ?= build/layout/final.odb
ECO_BUILD ?= build/eco
ECO_KIT ?= build/kit
ECO_THREADS ?= 4
ECO_HOOKS ?= tools/eco_hooks.tcl
ECO_SCRIPTS = flow/eco.tcl flow/revised_cells.tcl flow/settings.tcl flow/libraries.tcl flow/checks.tcl flow/modes.tcl $(LEVEL_SDC)

ECO_RUN = ECO_START=$(ECO_START) ECO_BUILD=$(ECO_BUILD) ECO_BASE_PLATFORM=$(FLOW_HOME)/platforms/asap7 \
  ECO_HOOKS=$(ECO_HOOKS) PLATFORM_DIR=$(ECO_KIT) $(LAYOUT_TOOL) -threads $(ECO_THREADS) -no_splash -exit

define eco_stage
	@mkdir -p $(ECO_BUILD)
	$(ECO_RUN) -log $(ECO_BUILD)/$(1).log flow/$(1).tcl > /dev/null || { tail -30 $(ECO_BUILD)/$(1).log; exit 1; }
	@! grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing|no library cell)' $(ECO_BUILD)/$(1).log
	@grep -E '^(banned|swap|split|repair|route|final|cells|nets|after|capacitance)' $(ECO_BUILD)/$(1).log || true
endef

.PHONY: eco

eco: $(ECO_BUILD)/final.gds

$(ECO_BUILD)/swap.odb: $(ECO_START) $(ECO_KIT)/setRC.tcl $(call src,flow/eco_swap.tcl $(ECO_SCRIPTS))
	$(call eco_stage,eco_swap)

$(ECO_BUILD)/repair.odb: $(ECO_BUILD)/swap.odb $(call src,flow/eco_repair.tcl $(ECO_HOOKS))
	$(call eco_stage,eco_repair)

$(ECO_BUILD)/route.odb: $(ECO_BUILD)/repair.odb $(call src,flow/eco_route.tcl)
	$(call eco_stage,eco_route)

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/route.odb $(call src,flow/eco_finish.tcl)
	$(call eco_stage,eco_finish)
	cat $(ECO_BUILD)/summary_*.txt > $(ECO_BUILD)/summary.txt

# KLayout finds the LEFs from the DEF's folder, so the kit's path is made absolute. Without the LEFs it would only
# warn, and write cells without layout.
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb $(call src,flow/merge_gds.py)
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd def_file=$(ECO_BUILD)/final.def -rd out=$@ \
	  -rd platform=$(abspath $(ECO_KIT)) -rd settings_file=flow/settings.tcl > $(ECO_BUILD)/merge_gds.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/merge_gds.log; exit 1; }
	@! grep -m 5 -E 'Macro not found|Invalid via' $(ECO_BUILD)/merge_gds.log || { rm -f $@; exit 1; }

# ECO CLOCK TREES
# The clock report of layout.mk, on the ECO layout with the revised kit. The sub-make moves the ECO stages to another
# folder, so that only the layout stages name this one, and -o keeps it from remaking the ECO database.
.PHONY: eco-clock-report
eco-clock-report: $(ECO_BUILD)/final.odb
	@rm -f $(ECO_BUILD)/clock_report.log
	@$(MAKE) --no-print-directory clock-report LAYOUT_BUILD=$(ECO_BUILD) PLATFORM_DIR=$(ECO_KIT) \
	  LAYOUT_THREADS=$(ECO_THREADS) ECO_BUILD=$(ECO_BUILD)/none -o $(ECO_BUILD)/final.odb
