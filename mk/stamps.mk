# CONTENT STAMPS
# Stages depend on these stamps, not on the sources themselves, so a stage redoes when an input's content
# changes and not when only its date does (a fresh checkout, a touched file).
STAMPS := $(BUILD)/stamps

# LEVEL
# Each level's mode files read its own value set and then the mode constraints that every level shares.
LEVEL ?= tpf
LEVEL_SETTINGS = $(wildcard flow/levels/$(LEVEL).tcl)
LEVEL_SDC = $(addprefix constraints/,$(LEVEL)_func.sdc $(LEVEL)_shift.sdc $(LEVEL)_values.sdc func.sdc shift.sdc)

.PHONY: FORCE
FORCE:

$(STAMPS)/%.sum: FORCE
	@mk/stamp.sh $@ $(STAMP_FILES_$*)

STAMP_FILES_rtl          = $(sort $(wildcard rtl/*.sv))
STAMP_FILES_constraints  = $(LEVEL_SDC)
STAMP_FILES_synth_script = tools/synth.tcl tools/synth.mk
STAMP_FILES_flow         = $(sort $(wildcard flow/*.tcl flow/*.py)) tools/layout.mk tools/layout_hooks.tcl
STAMP_FILES_bench        = $(sort $(wildcard tb/*.sv tb/macros/*.v tb/cells/*.v)) tools/sim.mk

stamp = $(STAMPS)/$(1).sum

# One stamp for each source file, under the file's own path.
$(STAMPS)/files/%: FORCE
	@mk/stamp.sh $@ $*

src = $(addprefix $(STAMPS)/files/,$(1))
