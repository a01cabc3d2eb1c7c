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

# HOLD ON EXTRACTED WIRES
# At the fast corner the global-route estimate misses the extracted arrival of some clock pins by 5 to 8 ps, and a
# scan shift path between two such pins lost up to 11 ps of hold in routing. Hold is therefore repaired once more
# on the extracted wires, and the nets of new, resized or moved cells are routed again.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
read_spef $build/route.spef
puts "detailed route:"
report_worst_slack -max
report_worst_slack -min

set block [ord::get_db_block]
set routed_cells {}
foreach inst [$block getInsts] {
  dict set routed_cells [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
repair_design
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed_cells $name] && [dict get $routed_cells $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
detailed_route -output_drc $build/route_drc.rpt -droute_end_iter $route_iterations
check_antennas
global_connect
check_supplies
write_db $build/route.odb
