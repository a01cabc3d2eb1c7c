source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
set build $::env(LAYOUT_BUILD)
read_db $build/place.odb
read_sdc $::env(LAYOUT_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_min_layer-$signal_max_layer
estimate_parasitics -placement

# SETUP AT THE SLOW CORNER
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1

# PLACEMENT GATE
# Detailed routing starts only from a placement whose worst setup slack is within the level's target.
set worst_setup [sta::worst_slack -max]
puts [format "placement gate: worst setup slack %.1f ps, target %.1f ps, %s" $worst_setup $setup_target_ps \
  [expr {$worst_setup >= $setup_target_ps ? "met" : "missed"}]]
report_check_types -max_slew -max_capacitance -max_fanout -violators

# WORST PATHS BY UNIT
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(g_lane\\?\[\d+\\?\]\.u_\w+|u_\w+)} $name unit]} {
    return [string map {\\ {}} $unit]
  }
  return "(port)"
}

set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0]
set pairs {}
foreach path $paths {
  set key "[unit_of [$path startpoint]] -> [unit_of [$path endpoint]]"
  set slack [$path slack]
  if {![dict exists $pairs $key]} {
    dict set pairs $key [list 0 $slack [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
  }
  lassign [dict get $pairs $key] count worst start end
  if {$slack < $worst} {
    set worst $slack
    set start [get_full_name [$path startpoint]]
    set end [get_full_name [$path endpoint]]
  }
  dict set pairs $key [list [expr {$count + 1}] $worst $start $end]
}
puts "failing endpoints by unit: [llength $paths]"
foreach key [lsort -command {apply {{a b} {
    upvar pairs pairs
    expr {[lindex [dict get $pairs $a] 1] < [lindex [dict get $pairs $b] 1] ? -1 : 1}
  }}} [dict keys $pairs]] {
  lassign [dict get $pairs $key] count worst start end
  puts [format "  %-40s %5d endpoints, worst %7.1f ps  %s -> %s" $key $count [expr {$worst * 1e12}] $start $end]
}

# AREA
report_design_area
set core [[ord::get_db_block] getCoreArea]
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master]} {
    dict incr counts taps
  } elseif {[[$inst getMaster] isBlock]} {
    dict incr counts macros
  } elseif {[string match SDF* $master]} {
    dict incr counts scan_flops
    dict incr counts cells
  } else {
    dict incr counts cells
  }
}
puts "instances: $counts"

# CONGESTION
global_route -allow_congestion -verbose -congestion_report_file $build/place_congestion.rpt
