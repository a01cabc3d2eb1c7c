# WORKLOAD DUMP
# The workload run of a level's source copy, with every signal of the design dumped for the power estimate's
# activity. Arrays are dumped too, since the registers of arrays are flops of their own.
ESTIMATE_SIM_THREADS ?= 4

estimate_sim_files = $(sort $(wildcard $(1)/rtl/*.sv)) $(sort $(wildcard $(1)/tb/macros/*.v)) \
  $(sort $(wildcard $(1)/tb/cells/*.v)) $(addprefix $(1)/tb/,tpf_tb_pkg.sv tpf_tb_l2.sv tpf_tb.sv)

# Arguments: source copy, output folder, core period in ns.
define estimate_dump
	@test -d $(1)/rtl -a -f $(1)/tb/tpf_tb.sv || { echo "FAIL power-activity: no source copy in $(1)"; exit 1; }
	@mkdir -p $(2)
	@printf '%s\n' $(abspath $(call estimate_sim_files,$(1))) > $(2)/files.f
	cd $(1) && poppy sim -f $(abspath $(2))/files.f --top tpf_tb --timescale 1ns/1ps --threads $(ESTIMATE_SIM_THREADS) \
	  --seed 1 -vcd $(abspath $(2))/workload.vcd +vcd_arrays +test=workload +period_ns=$(3) > $(abspath $(2))/workload.log 2>&1 \
	  || { tail -20 $(2)/workload.log; echo "FAIL power-activity: the workload run failed"; exit 1; }
	@grep -v '^- ' $(2)/workload.log | tail -n 1 | grep -qx 'BENCH PASS' \
	  || { tail -20 $(2)/workload.log; echo "FAIL power-activity: the workload run did not pass"; exit 1; }
endef
