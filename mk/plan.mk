# SPEED GRADE PLAN
# The frozen layouts of tpf (placed or routed) timed at 1 GHz with the revised kit, and their failing paths
# listed by class. The layouts are only read: nothing here rebuilds or writes build/layout, so they are no
# prerequisites of the rule.
PLAN_STAGE ?= place
PLAN_BUILD ?= $(BUILD)/plan
PLAN_KIT ?= $(BUILD)/kit
PLAN_SDC ?= constraints/tpf_1ghz_func.sdc
PLAN_THREADS ?= 4

.PHONY: plan-paths

plan-paths: $(PLAN_BUILD)/paths_$(PLAN_STAGE).log

$(PLAN_BUILD)/paths_%.log: LAYOUT_THREADS = $(PLAN_THREADS)
$(PLAN_BUILD)/paths_%.log: $(call src,flow/plan_paths.tcl flow/revised_cells.tcl flow/settings.tcl flow/libraries.tcl $(PLAN_SDC) constraints/tpf_1ghz_values.sdc constraints/func.sdc)
	@test -s $(LAYOUT_BUILD)/$*.odb || { echo "no layout $(LAYOUT_BUILD)/$*.odb"; exit 1; }
	@test -s $(PLAN_KIT)/rcx_patterns.rules || { echo "no revised kit in $(PLAN_KIT)"; exit 1; }
	@mkdir -p $(PLAN_BUILD)
	@rm -f $@ $(PLAN_BUILD)/paths_$*.tsv
	PLAN_STAGE=$* PLAN_BUILD=$(PLAN_BUILD) PLATFORM_DIR=$(abspath $(PLAN_KIT)) LAYOUT_SDC=$(PLAN_SDC) \
	  $(LAYOUT_RUN) -log $@.part flow/plan_paths.tcl > /dev/null || { tail -30 $@.part; exit 1; }
	@! grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing|no library cell)' $@.part
	@mv $@.part $@
	@grep -E '^(revised cells|worst slack|tns|failing endpoints|slvt trial)' $@
	@column -t -s "$$(printf '\t')" $(PLAN_BUILD)/paths_$*.tsv
