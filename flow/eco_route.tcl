source $::env(FLOW_DIR)/eco.tcl
read_db $build/repair.odb
source $::env(FLOW_DIR)/modes.tcl
source $platform/setRC.tcl
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$signal_max_layer
start_summary 3_route

# DETAILED ROUTE
# Wires that the swap and the repair left in place are kept, and only the nets without wires are routed.
detailed_route -output_drc $build/route_drc.rpt -droute_end_iter $route_iterations

# ROUTED REPAIR
# The router may move untouched nets to make way, and one such bank read-data net came out at 26 fF in place of
# 15, over the slew limit. The routed layout is therefore extracted and repaired until it holds every limit or the
# rounds run out.
set round 0
while 1 {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  set faults [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  note [format "route round %d: %d slew or capacitance faults, setup %.1f ps, hold %.1f ps" $round $faults $setup $hold]
  if {($faults == 0 && $setup >= 0 && $hold >= 0) || $round == $routed_repair_rounds} {
    break
  }
  incr round
  lassign [repair_round] changed touched
  note "route round $round: $changed cells added or resized, $touched nets to route again"
  detailed_route -output_drc $build/route_drc.rpt -droute_end_iter $route_iterations
}

# MARKERS
set markers [clear_markers $build/route_drc.rpt 3]
note "route: $markers router markers left"
if {$markers > 0} {
  error "eco route: $markers router markers left"
}
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set faults [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
note [format "route final: %d slew or capacitance faults, setup %.1f ps, hold %.1f ps" $faults [worst_slack -max] \
  [worst_slack -min]]

# CHECKS
check_antennas
global_connect
check_supplies

write_db $build/route.odb
