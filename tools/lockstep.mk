# LOCKSTEP SIMULATOR
# Poppy compiles and simulates each run in one call, in four states from an unknown start, so that an unknown or
# floating output is compared as a value. A run that asks for a random start (+verilator+rand+reset+2) runs a second
# time with the DUT in two states from a random start drawn from that run's +verilator+seed+ value. Poppy draws a
# register's start from the seed and the register's name, so both RTL copies start alike wherever their registers
# match. Each process keeps one thread.
# LOCKSTEP_SIMULATOR=verilator builds each copy once, as the bench does, and runs the list as it stands; Verilator
# also draws a variable's random start from the seed and its name. Its four builds, two at a time, take about 25
# minutes on a loaded machine.
LOCKSTEP_SIMULATOR ?= poppy
LOCKSTEP_PERIOD ?= $(SIM_PERIOD)
LOCKSTEP_JOBS ?= 4

ifeq ($(LOCKSTEP_SIMULATOR),verilator)
LOCKSTEP_TOOL_OPTIONS = --build 'verilator --binary --timing -Wno-fatal --top-module tpf_tb -j 2 --Mdir {build} \
  -o tpf_tb -f {files}' --simulate '{build}/tpf_tb {arguments} +period_ns=$(LOCKSTEP_PERIOD) +port_trace={trace}'
else
LOCKSTEP_TOOL_OPTIONS = --simulate 'poppy sim -f {files} --top tpf_tb --timescale 1ns/1ps --threads 1 \
  --build-threads 1 --seed 1 {options} {arguments} +period_ns=$(LOCKSTEP_PERIOD) +port_trace={trace}' \
  --also '\+verilator\+rand\+reset\+2 .*\+verilator\+seed\+([0-9]+)' \
  '--seed \1 --two-state=random:\1 --two-state-module tpf'
endif
