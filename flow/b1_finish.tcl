source $::env(FLOW_DIR)/eco.tcl
read_db $build/route.odb
source $::env(FLOW_DIR)/modes.tcl
source $platform/setRC.tcl
start_summary 3_finish

# HAND-OFF
# Fill stays where the base layers have it. The database and DEF are written before extraction, which drops the
# router's patches.
global_connect
check_placement -verbose
check_supplies
check_macros
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# CHANGES SINCE THE BASE LAYERS
lassign [read_layout_state $build/start_state.txt] start_cells start_nets
lassign [layout_state] final_cells final_nets
set counts {added 0 removed 0 resized 0 moved 0}
dict for {name record} $final_cells {
  if {![dict exists $start_cells $name]} {
    dict incr counts added
    continue
  }
  lassign [dict get $start_cells $name] master x y orient
  if {$master ne [lindex $record 0]} {
    dict incr counts resized
  }
  if {$x != [lindex $record 1] || $y != [lindex $record 2] || $orient ne [lindex $record 3]} {
    dict incr counts moved
  }
}
dict for {name record} $start_cells {
  if {![dict exists $final_cells $name]} {
    dict incr counts removed
  }
}
set rerouted {}
dict for {name record} $final_nets {
  if {![dict exists $start_nets $name] || [lindex [dict get $start_nets $name] 1] ne [lindex $record 1]} {
    lappend rerouted $name
  }
}
set sink [open $build/nets_rerouted.txt w]
puts $sink [join [lsort $rerouted] \n]
close $sink
note "cells added [dict get $counts added], removed [dict get $counts removed], resized [dict get $counts resized],\
  moved [dict get $counts moved]"
note "nets rerouted [llength $rerouted] of [dict size $final_nets] (nets_rerouted.txt)"
dict for {kind count} $counts {
  if {$count} {
    error "the fix $kind $count cells of the base layers"
  }
}

# EXTRACTED TIMING
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
report_eco_timing "final" $build/final_timing.rpt
report_clock_skew
report_design_area
