# EXTRA BENCH OF REVISION E
# Directed runs for the enables whose mutants the locked bench cannot see: a counter cleared above its low byte, an
# invalidate of the upper line valid rows, the issue order across slot 0 and the upper slots, and the epochs after a
# reset from a random start. It runs on the level's source copy with the locked bench's package, and sign-off takes it
# as an extra bench.
E0_EXTRA_SOURCE = $(BUILD)/e0/src
E0_EXTRA_WORK = $(abspath $(BUILD)/e0/extra)
E0_EXTRA_THREADS ?= 3
E0_EXTRA_BENCH = tests/extra/tpf_e0_extra_tb.sv
E0_EXTRA_RUNS = +test=counter_clear;+test=line_invalidate;+test=age_order;\
  +test=epoch_reset +seed=4 +verilator+rand+reset+2 +verilator+seed+41
E0_EXTRA_FILES = $(sort $(wildcard $(E0_EXTRA_SOURCE)/rtl/*.sv)) $(sort $(wildcard $(E0_EXTRA_SOURCE)/tb/cells/*.v)) \
  $(sort $(wildcard $(E0_EXTRA_SOURCE)/tb/macros/*.v)) $(E0_EXTRA_SOURCE)/tb/tpf_tb_pkg.sv $(E0_EXTRA_BENCH)

.PHONY: e0-extra-bench e0-extra-build

e0-extra-bench: e0-src
	@$(MAKE) --no-print-directory e0-extra-build
	@status=0 && number=0 && runs='$(E0_EXTRA_RUNS)' && IFS=';' && for run in $$runs; do \
	  IFS=' '; run=$$(echo $$run); number=$$((number + 1)); log=$(E0_EXTRA_WORK)/run$$number.log; \
	  $(E0_EXTRA_WORK)/obj/bench $(E0_EXTRA_SEED) $$run +period_ns=$(E0_PERIOD_NS) > $$log 2>&1; \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
	    echo "PASS $$run"; \
	  else \
	    echo "FAIL $$run ($$log)"; status=1; \
	  fi; \
	  IFS=';'; \
	done; exit $$status

e0-extra-build: $(E0_EXTRA_WORK)/obj/bench

$(E0_EXTRA_WORK)/obj/bench: $(E0_EXTRA_FILES)
	@mkdir -p $(E0_EXTRA_WORK)
	@$(E0_EXTRA_BUILD) $(E0_EXTRA_FILES) > $(E0_EXTRA_WORK)/build.log 2>&1 || { tail -20 $(E0_EXTRA_WORK)/build.log; exit 1; }

# The enable mutants take the extra bench's runs after the locked bench's.
e0-enable-mutants: override E0_MUTANT_OPTIONS += --extra-runs '$(E0_EXTRA_RUNS)' \
  --extra-simulate '$(E0_EXTRA_MUTANT_SIMULATE)' --extra-files tb/tpf_tb_pkg.sv $(abspath $(E0_EXTRA_BENCH))
