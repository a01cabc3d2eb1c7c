source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/checks.tcl
set build $::env(LAYOUT_BUILD)
set tree_tool_args {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}
read_db $build/place.odb
read_sdc $::env(LAYOUT_SDC)
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_min_layer-$signal_max_layer
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm core_clk] getNet]

# MACRO CLOCK PINS
# The macros leave the clock net for the tree build and join the register tree afterwards, so the tree builder
# does not give them a tree of their own.
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clock_pins $iterm
  }
}
foreach iterm $macro_clock_pins {
  $iterm disconnect
}

# SINK CENTROID
set sum_x 0.0
set sum_y 0.0
set sinks 0
foreach iterm [$clock_net getITerms] {
  set box [[$iterm getInst] getBBox]
  set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
  set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  incr sinks
}
set centroid_x [expr {$sum_x / $sinks}]
set centroid_y [expr {$sum_y / $sinks}]
puts [format "clock sinks %d, centroid (%.1f, %.1f) um" $sinks [expr {$centroid_x / $dbu}] [expr {$centroid_y / $dbu}]]

# TRUNK
# Buffers at even steps from the south-west entry to the centroid; the last one drives every first-level sink.
set entry_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set entry_x [expr {([$entry_box xMin] + [$entry_box xMax]) / 2.0}]
set entry_y [expr {([$entry_box yMin] + [$entry_box yMax]) / 2.0}]
set length [expr {(abs($centroid_x - $entry_x) + abs($centroid_y - $entry_y)) / $dbu}]
set stages [expr {max(1, int(ceil($length / $trunk_step)))}]
set trunk_master [$db findMaster $trunk_buffer]
set loads [$clock_net getITerms]
set input_net $clock_net
for {set stage 1} {$stage <= $stages} {incr stage} {
  set share [expr {double($stage) / $stages}]
  set x [expr {$entry_x + $share * ($centroid_x - $entry_x)}]
  set y [expr {$entry_y + $share * ($centroid_y - $entry_y)}]
  set buffer [odb::dbInst_create $block $trunk_master clock_trunk_$stage]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  set input_net [odb::dbNet_create $block clock_trunk_$stage]
  $input_net setSigType CLOCK
  [$buffer findITerm Y] connect $input_net
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $input_net
}
detailed_placement
for {set stage 1} {$stage <= $stages} {incr stage} {
  [$block findInst clock_trunk_$stage] setPlacementStatus FIRM
}
puts "clock trunk: $stages x $trunk_buffer over [format %.1f $length] um"

# TREE
set tree_nets [list [$input_net getName] [[[$block findBTerm apb_pclk] getNet] getName]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis -clk_nets $tree_nets -root_buf $tree_buffer -buf_list $tree_buffers -sink_clustering_enable {*}$tree_tool_args
set_propagated_clock [all_clocks]

# MACROS ON THE REGISTER TREE
foreach iterm $macro_clock_pins {
  set box [[$iterm getInst] getBBox]
  set best ""
  set best_distance 1e30
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] || [[$inst getMaster] isBlock]} {
      continue
    }
    set other [$inst getBBox]
    set distance [expr {abs([$other xMin] - [$box xMin]) + abs([$other yMin] - [$box yMax])}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  $iterm connect [[$best findITerm Y] getNet]
}

# UNGATED LEAVES
# The gates add delay that the tree builder balances only coarsely, so each ungated leaf net gets a delay
# buffer when the ungated registers arrive earlier than the gated ones by more than the margin.
estimate_parasitics -placement
proc behind_gate {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return 1
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set arrivals {gated {} ungated {}}
set ungated_nets {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set kind [expr {[behind_gate $net] ? "gated" : "ungated"}]
  dict lappend arrivals $kind [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  if {$kind eq "ungated"} {
    dict set ungated_nets [$net getName] 1
  }
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / max(1, [llength $values])}]
}
set gap [expr {[mean [dict get $arrivals gated]] - [mean [dict get $arrivals ungated]]}]
puts [format "leaf arrival: gated %.1f ps, ungated %.1f ps" [mean [dict get $arrivals gated]] [mean [dict get $arrivals ungated]]]
if {$gap > $leaf_pad_margin} {
  foreach name [dict keys $ungated_nets] {
    insert_buffer -net [get_nets $name] -buffer_cell $leaf_pad_buffer -buffer_name leaf_pad -net_name leaf_pad
  }
  puts "padded [dict size $ungated_nets] ungated leaf nets with $leaf_pad_buffer"
}

# REPAIR
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
estimate_parasitics -placement
repair_clock_nets
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
check_supplies
check_macros

report_clock_skew
report_worst_slack -max
report_worst_slack -min
write_db $build/cts.odb
write_sdc $build/cts.sdc
