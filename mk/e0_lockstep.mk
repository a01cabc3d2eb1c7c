# LOCKSTEP OF REVISION E
# Revision B1's RTL and tpf_e0's run side by side on every run of the locked bench, and every output port is
# compared at every clock edge, valid or not. Revision B1 is first compared with a second build of itself, which
# must give no difference with the same seeds and random starts. The sources are copied into the work folder, so
# that the levels' own copies are not disturbed.
LOCKSTEP_WORK = $(abspath $(BUILD))/e0/lockstep
LOCKSTEP_COMPARE = python3 tests/lockstep/compare.py --runs '$(B1_SIM_RUNS)' $(LOCKSTEP_TOOL_OPTIONS) \
  --jobs $(LOCKSTEP_JOBS)

.PHONY: e0-lockstep e0-lockstep-fault lockstep-src

lockstep-src:
	@$(MAKE) --no-print-directory b1-src B1_BUILD=$(LOCKSTEP_WORK)/b1
	@$(MAKE) --no-print-directory e0-src E0_BUILD=$(LOCKSTEP_WORK)/e0

e0-lockstep: lockstep-src
	@$(LOCKSTEP_COMPARE) --reference b1 $(LOCKSTEP_WORK)/b1/src --candidate b1-again $(LOCKSTEP_WORK)/b1/src \
	  --work $(LOCKSTEP_WORK)/b1-b1
	@$(LOCKSTEP_COMPARE) --reference b1 $(LOCKSTEP_WORK)/b1/src --candidate e0 $(LOCKSTEP_WORK)/e0/src \
	  --work $(LOCKSTEP_WORK)/b1-e0

# Each fault edits a copy of tpf_e0 so that one kind of write lands one core edge late, and must differ from
# revision B1 in some run.
LOCKSTEP_FAULTS ?= late_desc_write late_fill_valid

e0-lockstep-fault: lockstep-src
	@status=0; for fault in $(LOCKSTEP_FAULTS); do \
	  python3 tests/faults/$$fault.py $(LOCKSTEP_WORK)/e0/src $(LOCKSTEP_WORK)/$$fault/src || { status=1; continue; }; \
	  $(LOCKSTEP_COMPARE) --reference b1 $(LOCKSTEP_WORK)/b1/src --candidate $$fault $(LOCKSTEP_WORK)/$$fault/src \
	    --work $(LOCKSTEP_WORK)/b1-$$fault --expect-difference || status=1; \
	done; exit $$status
