source $::env(FLOW_DIR)/eco.tcl
read_db $build/patch.odb
source $::env(FLOW_DIR)/modes.tcl
source $platform/setRC.tcl
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$signal_max_layer
start_summary 2_route

# DETAILED ROUTE
# Only the nets that the patch touched have lost their wires; the router keeps the rest.
detailed_route -output_drc $build/route_drc.rpt -droute_end_iter $route_iterations

# CHECKS
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set faults [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
note [format "route: %d slew or capacitance faults, setup %.1f ps, hold %.1f ps" $faults [worst_slack -max] [worst_slack -min]]
check_antennas
global_connect
check_supplies
set report [open $build/route_drc.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
note "route: $markers router markers left"
write_db $build/route.odb
