source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/checks.tcl
set build $::env(ECO_BUILD)

# ECO SETTINGS
set banned_patterns {*xp33*}          ;# every Vt; the SLVT sequential library is empty in the revised kit
set eco_slew_margin 10                ;# percent, the router's extraction reads a few percent off sign-off's
set eco_cap_margin 10                 ;# percent
set eco_setup_margin 15.0             ;# ps, the extra capacitance left the frozen layout 2 ps of setup slack
set routed_repair_rounds 2

set hold_tool_args {}
if {[info exists ::env(ECO_HOOKS)]} {
  source $::env(ECO_HOOKS)
}

# CELL CHOICE
# The revised Liberty has no banned cell, and the bar holds should a kit still carry them.
set_dont_use $dont_use_cells
set banned_cells [get_lib_cells -quiet $banned_patterns]
if {[llength $banned_cells]} {
  set_dont_use $banned_cells
}

source $::env(FLOW_DIR)/revised_cells.tcl

proc signal_pins {master} {
  global signal_pin_cache
  set name [$master getName]
  if {[info exists signal_pin_cache($name)]} {
    return $signal_pin_cache($name)
  }
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend pins [$mterm getName]
    }
  }
  set signal_pin_cache($name) [lsort $pins]
  return $signal_pin_cache($name)
}

proc liberty_cell_names {} {
  set names {}
  foreach cell [get_lib_cells */*] {
    dict set names [get_name $cell] 1
  }
  return $names
}

# LAYOUT RECORD
# Cells by master, place and orientation, and each net by its pins and the extent of its wire, so that the cells and
# nets that a step touched can be found afterwards.
proc layout_state {} {
  set cells {}
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[llength [signal_pins [$inst getMaster]]] == 0} {
      continue
    }
    lassign [$inst getLocation] x y
    dict set cells [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set wire [$net getWire]
    set extent ""
    if {$wire ne "NULL"} {
      set box [$wire getBBox]
      set extent [list [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict set nets [$net getName] [list [lsort $pins] $extent]
  }
  return [list $cells $nets]
}

proc write_layout_state {state file} {
  lassign $state cells nets
  set sink [open $file w]
  dict for {name record} $cells {
    puts $sink [list cell $name {*}$record]
  }
  dict for {name record} $nets {
    puts $sink [list net $name [lindex $record 1]]
  }
  close $sink
}

proc read_layout_state {file} {
  set cells {}
  set nets {}
  set source [open $file]
  while {[gets $source line] >= 0} {
    if {[lindex $line 0] eq "cell"} {
      dict set cells [lindex $line 1] [lrange $line 2 end]
    } else {
      dict set nets [lindex $line 1] [list {} [lindex $line 2]]
    }
  }
  close $source
  return [list $cells $nets]
}

# Pin shapes of a master, for telling whether a twin's pins lie where the banned cell's did.
proc pin_shapes {master} {
  global pin_shape_cache
  set name [$master getName]
  if {![info exists pin_shape_cache($name)]} {
    set shapes {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set pin_shape_cache($name) [lsort $shapes]
  }
  return $pin_shape_cache($name)
}

# Cells that are new or have another master since the record.
proc changed_cells {before} {
  set old [lindex $before 0]
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[llength [signal_pins [$inst getMaster]]] == 0} {
      continue
    }
    if {![dict exists $old $name] || [lindex [dict get $old $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}

# LEGALIZATION
# Only the given cells may move: every other placed cell is locked while the legalizer runs, and released after.
proc legalize_cells {movable} {
  set keep {}
  foreach inst $movable {
    dict set keep [$inst getName] 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $keep [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# TOUCHED NETS
# A net is routed again when its pins changed, or when one of its cells moved, turned or took a master whose pins
# lie elsewhere.
proc unroute_touched {before} {
  lassign $before old_cells old_nets
  set db [ord::get_db]
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[llength [signal_pins $master]] == 0} {
      continue
    }
    lassign [$inst getLocation] x y
    if {![dict exists $old_cells $name]} {
      dict set moved $name 1
      continue
    }
    lassign [dict get $old_cells $name] old_master old_x old_y old_orient
    if {$old_x != $x || $old_y != $y || $old_orient ne [$inst getOrient] ||
        ($old_master ne [$master getName] && [pin_shapes [$db findMaster $old_master]] ne [pin_shapes $master])} {
      dict set moved $name 1
    }
  }
  set touched 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    set hit 0
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      lappend pins "$name/[[$iterm getMTerm] getName]"
      if {[dict exists $moved $name]} {
        set hit 1
      }
    }
    set name [$net getName]
    if {!$hit && [dict exists $old_nets $name] && [lsort $pins] eq [lindex [dict get $old_nets $name] 0]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
  return $touched
}

# REPAIR ROUND
# Slew, capacitance, setup and hold are repaired with allowed cells, the new and resized cells are legalized with
# every other cell locked, and the nets that they touch lose their wires for the router.
proc repair_round {} {
  global eco_slew_margin eco_cap_margin eco_setup_margin hold_margin hold_tool_args
  global_route -start_incremental
  set before [layout_state]
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $hold_margin {*}$hold_tool_args

  # Hold cells can leave slow edges behind them, so slews are repaired once more.
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin

  set changed [changed_cells $before]
  legalize_cells $changed
  global_connect
  check_supplies
  set touched [unroute_touched $before]
  global_route -end_incremental
  return [list [llength $changed] $touched]
}

# ROUTER MARKERS
# A swapped cell can abut a flop whose M2 pin then leaves no room for the end of the cell's wire, which the router
# cannot mend (OAI31xp67 beside SDFHx1, both flipped). The cells of each marked net that touch the marked cell move
# away by legalization with a site of padding, and the nets that they touch are routed again.
proc marker_pairs {report} {
  set file [open $report]
  set text [read $file]
  close $file
  set pairs {}
  foreach {all net inst} [regexp -all -inline -line {srcs: net:(\S+) inst:(\S+)} $text] {
    dict set pairs [list [string map {\\ {}} $net] [string map {\\ {}} $inst]] 1
  }
  return [list [regexp -all -line {^violation type} $text] [dict keys $pairs]]
}

proc abutting {a b} {
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  expr {[$box_a xMin] <= [$box_b xMax] && [$box_b xMin] <= [$box_a xMax] &&
        [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax]}
}

proc clear_markers {report rounds} {
  global route_iterations
  set block [ord::get_db_block]
  for {set round 1} {$round <= $rounds} {incr round} {
    lassign [marker_pairs $report] markers pairs
    if {$markers == 0} {
      return 0
    }
    set movable {}
    foreach pair $pairs {
      lassign $pair net_name inst_name
      set inst [$block findInst $inst_name]
      foreach iterm [[$block findNet $net_name] getITerms] {
        set cell [$iterm getInst]
        if {$cell ne $inst && [abutting $cell $inst]} {
          dict set movable [$cell getName] $cell
        }
      }
    }
    if {![dict size $movable]} {
      break
    }
    set_placement_padding -instances [dict values $movable] -left 1 -right 1
    global_route -start_incremental
    set before [layout_state]
    legalize_cells [dict values $movable]
    set touched [unroute_touched $before]
    global_route -end_incremental
    note "marker round $round: $markers markers, [dict size $movable] cells moved, $touched nets to route again"
    detailed_route -output_drc $report -droute_end_iter $route_iterations
  }
  lindex [marker_pairs $report] 0
}

# SUMMARY
# Each stage writes its own part of the ECO summary, and make joins them in stage order.
proc note {text} {
  global summary_file
  puts $text
  set sink [open $summary_file a]
  puts $sink $text
  close $sink
}

proc start_summary {stage} {
  global summary_file build
  set summary_file $build/summary_$stage.txt
  file delete $summary_file
}

# TIMING REPORTS
proc report_eco_timing {label file} {
  global corners
  set timing_scenes [concat [dict keys $corners] [lmap corner [dict keys $corners] {string cat shift_ $corner}]]
  set sink [open $file w]
  foreach scene $timing_scenes {
    set setup [worst_slack -max -scene $scene]
    set hold [worst_slack -min -scene $scene]
    set tns [total_negative_slack -max -scene $scene]
    set line [format "%-22s %-10s setup %7.1f ps  tns %9.1f ps  hold %6.1f ps" $label $scene $setup $tns $hold]
    note $line
    puts $sink $line
  }
  close $sink
  foreach scene $timing_scenes {
    report_checks -scenes $scene -path_delay max -group_path_count 10 -format end -digits 1 >> $file
    report_checks -scenes $scene -path_delay min -group_path_count 10 -format end -digits 1 >> $file
  }
  report_checks -path_delay max -group_path_count 3 -fields {capacitance slew} -digits 1 >> $file
  report_checks -path_delay min -group_path_count 3 -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $file
}
