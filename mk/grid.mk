# GRID TRIALS
# A grid is judged on the placed design before routing: static drop at the last sign-off workload's instance
# power, then global-route overflow and wire length. It takes the placement as it stands, so that grids are
# compared on one placement. GRID_SETTINGS overrides the POWER settings for one trial.
GRID_TRIAL   ?= trial
GRID_SETTINGS ?=
GRID_POWER   ?= $(BUILD)/signoff/tpf/power/instances.tsv

.PHONY: grid-trial
grid-trial:
	@test -s $(LAYOUT_BUILD)/place.odb || { echo "FAIL grid-trial: no placement $(LAYOUT_BUILD)/place.odb"; exit 1; }
	@test -s $(GRID_POWER) || { echo "FAIL grid-trial: no instance power $(GRID_POWER)"; exit 1; }
	@mkdir -p $(BUILD)/grid
	GRID_TRIAL_DIR=$(BUILD)/grid/$(GRID_TRIAL) GRID_TRIAL_SETTINGS=$(GRID_SETTINGS) GRID_TRIAL_POWER=$(GRID_POWER) \
	  GRID_TRIAL_ROUTE=1 $(LAYOUT_RUN) -log $(BUILD)/grid/$(GRID_TRIAL).log flow/grid_trial.tcl > /dev/null \
	  || { tail -20 $(BUILD)/grid/$(GRID_TRIAL).log; exit 1; }
	@grep -E 'grid trial|Percentage drop|Worstcase IR|GRT-0018|Total ' $(BUILD)/grid/$(GRID_TRIAL).log
