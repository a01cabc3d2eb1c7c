source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/checks.tcl
set build $::env(LAYOUT_BUILD)
read_db $build/cts.odb
source $::env(FLOW_DIR)/modes.tcl
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$signal_max_layer

# TRUNK LAYERS
foreach net [get_nets {core_clk clock_trunk_net_*}] {
  set_net_routing -layers $trunk_layers $net
}

# GLOBAL ROUTE
global_route -verbose -congestion_report_file $build/route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# Hold cells can leave slow edges behind them, so slews are repaired once more.
repair_design
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
puts "global route:"
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $build/global_route.odb

# DETAILED ROUTE
detailed_route -output_drc $build/route_drc.rpt -droute_end_iter $route_iterations
check_antennas
global_connect
check_supplies
write_db $build/route.odb
