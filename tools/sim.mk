# SETTINGS
SIM_ROOT    ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SIM_BUILD   ?= $(SIM_ROOT)/build/sim
SIM_THREADS ?= 4
SIM_PERIOD  ?= 1.1111
SIM_SEED    ?= 1

SIM_RTL    = $(sort $(wildcard $(SIM_ROOT)/rtl/*.sv))
SIM_MODELS = $(sort $(wildcard $(SIM_ROOT)/tb/macros/*.v)) $(sort $(wildcard $(SIM_ROOT)/tb/cells/*.v))
SIM_BENCH  = $(SIM_ROOT)/tb/tpf_tb_pkg.sv $(SIM_ROOT)/tb/tpf_tb_l2.sv $(SIM_ROOT)/tb/tpf_tb.sv
SIM_FILES  = $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)

# One entry a run, separated by semicolons; the sign-off bench list in design.json is the same.
SIM_CASES ?= steady_x,edges_and_mips,interleaved_redirect
SIM_RUNS ?= +test=workload;+test=confidence;\
  +test=reset_core +seed=1 +apb_phase_ns=3.217 +verilator+rand+reset+2 +verilator+seed+11;\
  +test=reset_apb +seed=2 +apb_phase_ns=7.771 +verilator+rand+reset+2 +verilator+seed+23;\
  +test=reset_both +seed=3 +apb_phase_ns=5.393 +verilator+rand+reset+2 +verilator+seed+37;\
  +test=dr_cases;+test=invalidate;+test=case +case=$(SIM_CASES);+test=directed;+test=murphi;+test=epoch_wrap

# Runs of open items (tb/pending); they fail until the item is closed and are not part of sign-off.
SIM_PENDING_RUNS ?=

SIM_BINARY = $(SIM_BUILD)/verilator/tpf_tb

.PHONY: bench bench-pending bench-build xcheck

# BENCH IN VERILATOR
$(SIM_BINARY): $(SIM_FILES)
	mkdir -p $(SIM_BUILD)
	verilator --binary --timing -Wno-fatal --top-module tpf_tb -j $(SIM_THREADS) \
	  --Mdir $(SIM_BUILD)/verilator -o tpf_tb $(SIM_FILES) > $(SIM_BUILD)/verilator.log 2>&1 \
	  || (tail -40 $(SIM_BUILD)/verilator.log; exit 1)

bench-build: $(SIM_BINARY)

# Each run passes when its last line is BENCH PASS; the runs go one after another from the root.
bench: SIM_LIST = $(SIM_RUNS)
bench: SIM_LOG = run
bench-pending: SIM_LIST = $(SIM_PENDING_RUNS)
bench-pending: SIM_LOG = pending

bench bench-pending: $(SIM_BINARY)
	@cd $(SIM_ROOT) && status=0 && number=0 && runs='$(SIM_LIST)' && IFS=';' && for run in $$runs; do \
	  IFS=' '; number=$$((number + 1)); log=$(SIM_BUILD)/$(SIM_LOG)$$number.log; \
	  start=$$(date +%s.%N); \
	  $(SIM_BINARY) $$run +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
	    echo "PASS $$seconds s $$run"; \
	  else \
	    echo "FAIL $$seconds s $$run ($$log)"; status=1; \
	  fi; \
	  IFS=';'; \
	done; exit $$status

# FOUR-STATE CHECK
# The bench raises $error on an unknown control output once both resets are released, and the
# simulator then exits non-zero.
xcheck:
	mkdir -p $(SIM_BUILD)/xcheck
	printf '%s\n' $(SIM_FILES) > $(SIM_BUILD)/xcheck/files.f
	cd $(SIM_ROOT) && poppy sim -f $(SIM_BUILD)/xcheck/files.f --top tpf_tb --timescale 1ns/1ps \
	  --threads $(SIM_THREADS) --seed $(SIM_SEED) +test=xcheck +period_ns=$(SIM_PERIOD) \
	  > $(SIM_BUILD)/xcheck/run.log 2>&1 || (tail -20 $(SIM_BUILD)/xcheck/run.log; exit 1)
	@grep -v '^- ' $(SIM_BUILD)/xcheck/run.log | tail -n 1 | grep -qx 'BENCH PASS' || (tail -20 $(SIM_BUILD)/xcheck/run.log; exit 1)
