# LAST VIOLATIONS
# An ECO round on the routed database of a level that names this stage: hold below the margin and slew over its
# limit, as the extracted wires show them, are repaired, and only the nets of new, resized or moved cells are routed
# again. The round repeats while anything is left, up to eco_rounds times, and the stage fails if anything is left.
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/checks.tcl
set build $::env(LAYOUT_BUILD)
read_db $build/[expr {[info exists ::env(ECO_FROM)] && $::env(ECO_FROM) ne "" ? $::env(ECO_FROM) : "route"}].odb
source $::env(FLOW_DIR)/modes.tcl
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$signal_max_layer
set block [ord::get_db_block]

# The hold endpoints under the margin and the pins over their slew limit, on extracted wires.
proc violations {label} {
  global platform build hold_margin
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/eco.spef
  read_spef $build/eco.spef
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  set slews [sta::max_slew_violation_count]
  puts [format "eco %s: worst hold slack %.2f ps (margin %.1f), %d slew violations" $label $hold $hold_margin $slews]
  report_check_types -max_slew -violators -digits 1
  return [list $hold $slews]
}

set rounds 0
lassign [violations "routed"] hold slews
while {($hold < $hold_margin - 0.005 || $slews > 0) && $rounds < $eco_rounds} {
  incr rounds
  set placed {}
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  global_route -start_incremental
  repair_design
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  set touched 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    incr touched
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $build/eco_drc.rpt -droute_end_iter $route_iterations
  puts "eco round $rounds: $touched cells added, resized or moved"
  lassign [violations "round $rounds"] hold slews
}
if {$hold < $hold_margin - 0.005 || $slews > 0} {
  error [format "eco: hold %.2f ps and %d slew violations left after %d rounds" $hold $slews $rounds]
}
check_antennas
global_connect
check_supplies
check_macros
write_db $build/eco.odb
