# FUNCTIONAL MODE
# Read through a level's mode file, which first reads the level's value set: core_period and scan_port_budget.

# CLOCKS
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode: scan shift is off and the reset synchronizers are in the path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they take 10% in place of 5%.
# A value set with other memories names them in typical_macros.
if {![info exists typical_macros]} {
  set typical_macros {*/fakeram_256x128 */fakeram7_64x28 */fakeregfile_128x64}
}
set typical_only [get_lib_cells $typical_macros]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# DRIVERS AND LOADS
# A timing model's constraints leave the driving cell out, because the model would count it into every arc.
if {![info exists ::timing_model]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [get_ports *]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set apb_edge [at_mean_arrival apb_pclk]

# CORE_CLK WEST EDGE
set west_in [get_ports {quad_valid quad_data[*] dmd_req_valid dmd_req_addr[*] dmd_req_tag[*]}]
set west_out [get_ports {quad_ready dmd_req_ready}]
set_input_delay {*}$core_edge -max 444 $west_in
set_input_delay {*}$core_edge -min 0 $west_in
set_output_delay {*}$core_edge -max 444 $west_out
set_output_delay {*}$core_edge -min 0 $west_out

# CORE_CLK NORTH EDGE
set north_in [get_ports {l2_req_ready l2_fill_valid l2_fill_id[*] l2_fill_data[*]}]
set north_out [get_ports {l2_req_valid l2_req_data[*] l2_fill_credit}]
set_input_delay {*}$core_edge -max 611 $north_in
set_input_delay {*}$core_edge -min 0 $north_in
set_output_delay {*}$core_edge -max 555 $north_out
set_output_delay {*}$core_edge -min 0 $north_out

# CORE_CLK EAST EDGE
set east_out [get_ports {dmd_rsp_valid dmd_rsp_hit dmd_rsp_tag[*] dmd_rsp_data[*]}]
set_output_delay {*}$core_edge -max 500 $east_out
set_output_delay {*}$core_edge -min 0 $east_out

# APB_PCLK SOUTH EDGE
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_edge -max 4000 $apb_in
set_input_delay {*}$apb_edge -min 0 $apb_in
set_output_delay {*}$apb_edge -max 4000 $apb_out
set_output_delay {*}$apb_edge -min 0 $apb_out

# RESETS
# Both resets assert asynchronously, at the reset synchronizers and at the ready and valid output gates.
# Each is bounded to one period of its own clock, and has no hold check because its release is synchronized.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports apb_presetn]
set_false_path -hold -from [get_ports apb_presetn]

# CROSSINGS
# The APB bridge holds address, data and direction stable while its request level passes a synchronizer, and the
# core holds read data and error while its acknowledge passes one back. Every path between the clocks is therefore
# bounded to one core_clk period, which keeps the skew of each word well inside the synchronizer latency.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]

# SCAN
# The chains carry data only while scan_en is high, which this mode holds low. Their ports are still given
# budgets, so that the first and last flop of every chain have a constrained endpoint. Chain 0 is the
# apb_pclk domain.
set chain_count [llength [get_ports scan_in[*]]]
set scan_core_in {}
set scan_core_out {}
for {set chain 1} {$chain < $chain_count} {incr chain} {
  lappend scan_core_in [get_ports "scan_in\[$chain\]"]
  lappend scan_core_out [get_ports "scan_out\[$chain\]"]
}
set scan_apb_in [get_ports {scan_in[0]}]
set scan_apb_out [get_ports {scan_out[0]}]
set_input_delay {*}$core_edge -max $scan_port_budget $scan_core_in
set_input_delay {*}$core_edge -min 0 $scan_core_in
set_output_delay {*}$core_edge -max $scan_port_budget $scan_core_out
set_output_delay {*}$core_edge -min 0 $scan_core_out
set_input_delay {*}$apb_edge -max 4000 $scan_apb_in
set_input_delay {*}$apb_edge -min 0 $scan_apb_in
set_output_delay {*}$apb_edge -max 4000 $scan_apb_out
set_output_delay {*}$apb_edge -min 0 $scan_apb_out
