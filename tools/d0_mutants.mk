# MUTANTS OF REVISION D
# Every mutant of the pair select, the tag-half selects and row bit 8 goes through the runs that hold revision D's
# own tests, on a mutated copy of the level's sources. The simulator compiles and runs a copy in about a second,
# where a Verilator build takes minutes. Registers and memories start at 0, as in Verilator's runs without a random
# reset, so that a mutant is not killed by an unknown value alone. Each simulator process keeps a second thread, so
# two jobs hold four.
D0_MUTANT_RUNS ?= invalidate,fill_all;directed,victim_upper,fill_other_pair;murphi,reset_upper;epoch_wrap,set_bit6,pair_alternate,prefetch_half
D0_MUTANT_JOBS ?= 2
D0_MUTANT_OPTIONS ?=

.PHONY: d0-mutants

d0-mutants: d0-src
	@python3 tests/mutants/d0_mutants.py --source $(D0_SRC) --work $(D0_BUILD)/mutants --runs '$(D0_SIM_RUNS)' \
	  --select '$(D0_MUTANT_RUNS)' --jobs $(D0_MUTANT_JOBS) \
	  --simulate 'poppy sim -f {files} --top tpf_tb --timescale 1ns/1ps --threads 1 --build-threads 1 --seed 1 --x-initial 0 -initreg 0 {arguments} +period_ns=$(D0_PERIOD_NS)' \
	  $(D0_MUTANT_OPTIONS)
