# MUTANT RUNS OF REVISION E ENABLES
# One simulator process a run, with one thread and a second one that the simulator keeps. A run that asks the bench
# for a random start (+verilator+rand+reset+2) starts the design in two states from that run's seed, as the bench
# starts it in Verilator; the other runs start every register at 0. A unit proof is judged by its own verdict line,
# because the proof command also complains about the units that it was not asked to prove.
E0_MUTANT_SIMULATE = poppy sim -f {files} --top tpf_tb --timescale 1ns/1ps --threads 1 --build-threads 1 \
  {start} {arguments} +period_ns=$(E0_PERIOD_NS)
E0_MUTANT_STARTS = --start '\+verilator\+rand\+reset\+2 .*\+verilator\+seed\+([0-9]+)' \
  '--seed \1 --two-state=random:\1 --two-state-module tpf' --start '.' '--seed 1 --x-initial 0 -initreg 0'
E0_MUTANT_VERDICTS = --proved '^unit {unit}: Verdict: EQUIVALENT,' --differs '^unit {unit}: Verdict: NOT-EQUIVALENT'
