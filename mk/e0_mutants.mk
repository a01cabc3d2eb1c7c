# MUTANTS OF REVISION E ENABLES
# Each new clock enable is held at 1, held at 0 and stripped of its reset, invalidate, carry, clear or upper-slot
# term, on a copy of the level's sources. A gate held open must be proved by the unit proof against revision B1 to
# change no output; every other mutant must fail some run of the locked bench. Each job holds two threads.
E0_MUTANT_WORK = $(E0_BUILD)/enable-mutants
E0_MUTANT_JOBS ?= 1
E0_MUTANT_OPTIONS ?=
E0_MUTANT_PROVE = $(MAKE) --no-print-directory e0-equiv-units B1_BUILD=$(abspath $(E0_MUTANT_WORK))/b1 \
  E0_UNIT_SRC={source} E0_UNIT_DIR={work} E0_UNITS={unit} E0_UNIT_THREADS=2

.PHONY: e0-enable-mutants

e0-enable-mutants:
	@$(MAKE) --no-print-directory e0-src E0_BUILD=$(E0_MUTANT_WORK)/e0
	@$(MAKE) --no-print-directory b1-src B1_BUILD=$(E0_MUTANT_WORK)/b1
	@python3 tests/mutants/e0_enables.py --source $(E0_MUTANT_WORK)/e0/src --work $(E0_MUTANT_WORK)/mutants \
	  --runs '$(B1_SIM_RUNS)' --simulate '$(E0_MUTANT_SIMULATE)' $(E0_MUTANT_STARTS) \
	  --prove '$(E0_MUTANT_PROVE)' $(E0_MUTANT_VERDICTS) --jobs $(E0_MUTANT_JOBS) $(E0_MUTANT_OPTIONS)
