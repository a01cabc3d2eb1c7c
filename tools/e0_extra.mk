# EXTRA BENCH OF REVISION E
# Verilator builds the extra bench with the options that sign-off gives a bench, unknown values drawn from each run's
# seed. Poppy runs the same bench for the enable mutants, one run a process in one thread.
E0_EXTRA_BUILD = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique --top-module tpf_e0_extra_tb -j $(E0_EXTRA_THREADS) --Mdir $(E0_EXTRA_WORK)/obj -o bench
E0_EXTRA_SEED = +verilator+seed+1
E0_EXTRA_MUTANT_SIMULATE = poppy sim -f {files} --top tpf_e0_extra_tb --timescale 1ns/1ps --threads 1 --build-threads 1 \
  {start} {arguments} +period_ns=$(E0_PERIOD_NS)
