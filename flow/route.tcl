source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/checks.tcl
set build $::env(LAYOUT_BUILD)
read_db $build/cts.odb
read_sdc $build/cts.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$signal_max_layer

# GLOBAL ROUTE
global_route -congestion_report_file $build/route_congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $build/route_drc.rpt -droute_end_iter $route_iterations
global_connect
check_supplies
report_worst_slack -max
report_worst_slack -min
write_db $build/route.odb
