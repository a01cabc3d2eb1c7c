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

# MODE PORT TREES
# Every mode holds these ports by case analysis, so timing repair sees no slew on their buffer trees and would
# shrink the buffers to delay cells. Their slew is repaired once with the case analysis lifted and a margin for
# the routed wires, and the trees are then kept as they are.
foreach port $mode_ports {
  unset_case_analysis [get_ports $port]
}
estimate_parasitics -placement
repair_design -slew_margin $mode_tree_slew_margin
foreach port $mode_ports {
  set_case_analysis 0 [get_ports $port]
}
foreach port $mode_ports {
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
}

# MACRO CLOCK PINS
# The macros leave the clock net while the tree is built, and join the register tree afterwards; left on it, they
# get a branch of their own that the tree builder balances against their insertion delay, not the registers.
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
# Buffers at even steps from the south-west entry to the centroid, the first at the entry, so the port's
# driver sees a short wire. They are kept out of reach of the tree builder, which grows the tree from the last
# trunk net.
set entry_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set entry_x [expr {([$entry_box xMin] + [$entry_box xMax]) / 2.0}]
set entry_y [expr {([$entry_box yMin] + [$entry_box yMax]) / 2.0}]
set length [expr {(abs($centroid_x - $entry_x) + abs($centroid_y - $entry_y)) / $dbu}]
set stages [expr {max(2, int(ceil($length / $trunk_step)))}]
set trunk_master [$db findMaster $trunk_buffer]
set loads [$clock_net getITerms]
set input_net $clock_net
set trunk_nets [list [$clock_net getName]]
for {set stage 1} {$stage <= $stages} {incr stage} {
  set share [expr {double($stage - 1) / ($stages - 1)}]
  set x [expr {$entry_x + $share * ($centroid_x - $entry_x)}]
  set y [expr {$entry_y + $share * ($centroid_y - $entry_y)}]
  set buffer [odb::dbInst_create $block $trunk_master clock_trunk_$stage]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  set input_net [odb::dbNet_create $block clock_trunk_net_$stage]
  $input_net setSigType CLOCK
  [$buffer findITerm Y] connect $input_net
  lappend trunk_nets clock_trunk_net_$stage
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $input_net
}
detailed_placement
for {set stage 1} {$stage <= $stages} {incr stage} {
  [$block findInst clock_trunk_$stage] setPlacementStatus FIRM
  set_dont_touch [get_cells clock_trunk_$stage]
}
set_dont_touch [get_nets [lrange $trunk_nets 0 end-1]]
puts "clock trunk: $stages x $trunk_buffer over [format %.1f $length] um"

# TREE
clock_tree_synthesis -root_buf $tree_buffer -buf_list $tree_buffers {*}$tree_tool_args
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TRUNK WIRES
create_ndr -name clock_trunk -width [list $trunk_rule_layers $trunk_width] -spacing [list $trunk_rule_layers *2]
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
  set_net_routing -layers $trunk_layers [get_nets $name]
}

# MACROS ON THE REGISTER TREE
# Each macro clock pin gets its own buffer, fed from the same net as the nearest leaf buffer of ungated registers
# and placed at the pin, so the macro is clocked with those registers and their leaf keeps its load. The buffer is
# a strong one, because a macro clock pin loads it like a whole leaf.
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

# The net at the top of a buffer chain, so that a macro never joins another clock's tree.
proc tree_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

set leaf_drivers {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set registers 0
  foreach iterm [$net getITerms] {
    if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers && ![behind_gate $net] && [[tree_root $net] getName] eq [$clock_net getName]} {
    lappend leaf_drivers $inst
  }
}
set macro_index 0
foreach iterm $macro_clock_pins {
  set box [$iterm getBBox]
  set best ""
  set best_distance 1e30
  foreach inst $leaf_drivers {
    set other [$inst getBBox]
    set distance [expr {abs([$other xMin] - [$box xMin]) + abs([$other yMin] - [$box yMin])}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster $tree_buffer] clkbuf_macro_$macro_index]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  set net [odb::dbNet_create $block clknet_macro_$macro_index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  incr macro_index
  puts [format "macro %s beside %s, %.1f um away" [[$iterm getInst] getName] [$best getName] [expr {$best_distance / $dbu}]]
}

# A level that sets macro_parent_upsize gives each tree buffer that now also drives macro buffers the strong tree
# buffer, since a macro buffer loads its parent like a leaf.
if {[info exists macro_parent_upsize] && $macro_parent_upsize} {
  set upsized 0
  for {set index 0} {$index < $macro_index} {incr index} {
    set parent [[[$block findInst clkbuf_macro_$index] findITerm A] getNet]
    foreach iterm [$parent getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match BUF* [[$driver getMaster] getName]]
          && [[$driver getMaster] getName] ne $tree_buffer} {
        $driver swapMaster [$db findMaster $tree_buffer]
        incr upsized
      }
    }
  }
  puts "macro parents: $upsized tree buffers set to $tree_buffer"
}
detailed_placement
estimate_parasitics -placement

# UNGATED LEAVES
# The gates add delay that the tree builder may balance only coarsely, so each ungated leaf net gets a delay
# buffer when the ungated registers arrive earlier than the gated ones by more than the margin.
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
set gated_mean [mean [dict get $arrivals gated]]
set ungated_mean [mean [dict get $arrivals ungated]]
puts [format "leaf arrival: gated %.1f ps, ungated %.1f ps" $gated_mean $ungated_mean]
if {$gated_mean - $ungated_mean > $leaf_pad_margin} {
  foreach name [dict keys $ungated_nets] {
    insert_buffer -net [get_nets $name] -buffer_cell $leaf_pad_buffer -buffer_name leaf_pad -net_name leaf_pad_net
  }
  puts "padded [dict size $ungated_nets] ungated leaf nets with $leaf_pad_buffer"
}

# REPAIR
# Port budgets follow the built tree, so the constraints are read again before timing repair.
source $::env(FLOW_DIR)/modes.tcl
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# OUTPUT CHECKS
global_connect
check_supplies
check_macros
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $build/cts.odb
write_def $build/cts.def
