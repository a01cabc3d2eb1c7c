# SHIFT MODE
# Read through a level's mode file, which first reads the level's value set: core_period, the functional period,
# bounds the paths between the clocks here too.

# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift mode: every flop takes its scan input, the clock gates are open, and the reset ports bypass the synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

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

# CORE_CLK PORTS
set core_in [get_ports {core_rst_n quad_valid quad_data[*] dmd_req_valid dmd_req_addr[*] dmd_req_tag[*] \
                        l2_req_ready l2_fill_valid l2_fill_id[*] l2_fill_data[*]}]
set core_out [get_ports {quad_ready dmd_req_ready l2_req_valid l2_req_data[*] l2_fill_credit \
                         dmd_rsp_valid dmd_rsp_hit dmd_rsp_tag[*] dmd_rsp_data[*]}]
set_input_delay {*}$core_edge -max 4000 $core_in
set_input_delay {*}$core_edge -min 0 $core_in
set_output_delay {*}$core_edge -max 4000 $core_out
set_output_delay {*}$core_edge -min 0 $core_out

# APB_PCLK PORTS
set apb_in [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_edge -max 4000 $apb_in
set_input_delay {*}$apb_edge -min 0 $apb_in
set_output_delay {*}$apb_edge -max 4000 $apb_out
set_output_delay {*}$apb_edge -min 0 $apb_out

# SCAN CHAINS
# Chain 0 shifts on apb_pclk and the others on core_clk.
set chain_count [llength [get_ports scan_in[*]]]
set core_scan_in {}
set core_scan_out {}
for {set chain 1} {$chain < $chain_count} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_edge -max 4000 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max 4000 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$apb_edge -max 4000 [get_ports {scan_in[0]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$apb_edge -max 4000 [get_ports {scan_out[0]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[0]}]

# CROSSINGS
# No chain crosses between the clocks, and the two test clocks are not balanced against each other. The functional
# paths between them keep the same bound as in functional mode, one core_clk period, without a hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]
