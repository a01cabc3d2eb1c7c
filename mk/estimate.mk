# POWER ESTIMATE
# Our own power of a placed or tree-stage database before routing: typical corner, wires estimated from the
# placement, activity of the workload's window from the level's RTL. Sign-off measures only routed layouts.
#   ESTIMATE_LEVEL     level whose constraints and settings apply
#   ESTIMATE_DB        database to estimate
#   ESTIMATE_RTL_ROOT  the level's source copy (rtl/, tb/), as b1-src writes it
#   ESTIMATE_OUT       results: estimate.txt, gates.tsv, report_power.txt, estimate.log
#   ESTIMATE_ACTIVITY  activity table of the level, shared by its databases
# Example: make power-estimate ESTIMATE_LEVEL=tpf_c0 ESTIMATE_DB=build/c0/layout/cts.odb ESTIMATE_OUT=build/estimate/c0-cts
ESTIMATE_LEVEL ?= tpf_c0
ESTIMATE_DB ?= build/c0/layout/place.odb
ESTIMATE_RTL_ROOT ?= $(B1_SRC)
ESTIMATE_OUT ?= $(BUILD)/estimate/$(ESTIMATE_LEVEL)-$(basename $(notdir $(ESTIMATE_DB)))
ESTIMATE_ACTIVITY ?= $(BUILD)/estimate/$(ESTIMATE_LEVEL)-activity/activity.txt
ESTIMATE_PERIOD_NS = $(shell awk '$$1 == "set" && $$2 == "core_period" { print $$3 / 1000 }' \
  constraints/$(ESTIMATE_LEVEL)_values.sdc)

# A flop that matches no simulated register keeps the timer's default activity. Ten of them at about 1.2 uW each
# move the estimate by about 0.01 mW, well below the smallest lever judged with it, so more than ten fail the run.
ESTIMATE_MAX_UNMATCHED ?= 10

.PHONY: power-activity power-estimate power-estimate-db

power-activity:
	$(call estimate_dump,$(ESTIMATE_RTL_ROOT),$(dir $(ESTIMATE_ACTIVITY)),$(ESTIMATE_PERIOD_NS))
	$(PYTHON) flow/power_activity.py $(dir $(ESTIMATE_ACTIVITY))workload.vcd $(dir $(ESTIMATE_ACTIVITY))workload.log \
	  -o $(ESTIMATE_ACTIVITY)

power-estimate: power-activity
	@$(MAKE) --no-print-directory power-estimate-db

# The estimate alone, from the activity table already written for the level.
power-estimate-db:
	@test -f $(ESTIMATE_DB) || { echo "FAIL power-estimate: no database $(ESTIMATE_DB)"; exit 1; }
	@mkdir -p $(ESTIMATE_OUT) && rm -f $(ESTIMATE_OUT)/estimate.txt
	@PLATFORM_DIR=$(abspath $(KIT_BUILD)) LEVEL_SETTINGS=$(wildcard flow/levels/$(ESTIMATE_LEVEL).tcl) \
	  ESTIMATE_DB=$(ESTIMATE_DB) ESTIMATE_SDC=constraints/$(ESTIMATE_LEVEL)_func.sdc ESTIMATE_ACTIVITY=$(ESTIMATE_ACTIVITY) \
	  ESTIMATE_OUT=$(ESTIMATE_OUT) ESTIMATE_MAX_UNMATCHED=$(ESTIMATE_MAX_UNMATCHED) \
	  $(LAYOUT_TOOL) -threads 4 -no_splash -exit -log $(ESTIMATE_OUT)/estimate.log flow/power_estimate.tcl > /dev/null \
	  || { grep -E '^FAIL|Error' $(ESTIMATE_OUT)/estimate.log; exit 1; }
	@grep -E '^FAIL|Error' $(ESTIMATE_OUT)/estimate.log && exit 1 || true
	@cat $(ESTIMATE_OUT)/estimate.txt
