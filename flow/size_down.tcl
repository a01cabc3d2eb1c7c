# SIZING AFTER CLOSURE
# On the routed database, cells on paths with setup slack to spare are made smaller, keeping the level's setup
# margin at the slow corner in both modes, and only the nets of resized or moved cells are routed again. Hold and
# slew are timed again on extracted wires, and the ECO stage that follows repairs what the sizing broke.
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/checks.tcl
set build $::env(LAYOUT_BUILD)
read_db $build/route.odb
source $::env(FLOW_DIR)/modes.tcl
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$signal_max_layer
set block [ord::get_db_block]

proc cell_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {$area / double($units * $units)}]
}

proc timing {label} {
  global platform build
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/size.spef
  read_spef $build/size.spef
  puts [format "size %s: worst setup slack %.2f ps, worst hold slack %.2f ps, %d slew violations, %.1f um2 of core cells" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
    [sta::max_slew_violation_count] [cell_area]]
}

timing "routed"
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# DOWNSIZING
global_route -start_incremental
repair_timing -recover_power 100 -setup_margin $size_setup_margin -skip_vt_swap
detailed_placement

set touched 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  incr touched
  if {[dict exists $placed $name] && [lindex [dict get $placed $name] 2] ne [[$inst getMaster] getName]} {
    incr resized
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
detailed_route -output_drc $build/size_drc.rpt -droute_end_iter $route_iterations
puts "size: $resized cells resized, $touched cells resized or moved"

timing "sized"
check_antennas
global_connect
check_supplies
check_macros
write_db $build/size.odb
