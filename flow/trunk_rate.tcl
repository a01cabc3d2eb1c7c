# Clock arrival along the trunk and at the sinks against their Manhattan distance from the clock entry, on a routed
# layout at one corner: the figures from which a level derives its insertion budget.
source $::env(FLOW_DIR)/settings.tcl
set corner $::env(CLOCK_CORNER)
set corners [list $corner [dict get $corner_processes $corner]]
source $::env(FLOW_DIR)/libraries.tcl
set build $::env(LAYOUT_BUILD)
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
read_spef $build/final.spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set entry_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set entry_x [expr {([$entry_box xMin] + [$entry_box xMax]) / 2.0 / $dbu}]
set entry_y [expr {([$entry_box yMin] + [$entry_box yMax]) / 2.0 / $dbu}]

proc distance {iterm} {
  global entry_x entry_y dbu
  lassign [$iterm getAvgXY] found x y
  return [expr {abs($x / $dbu - $entry_x) + abs($y / $dbu - $entry_y)}]
}

# TRUNK
set stage 1
while {[set inst [$block findInst clock_trunk_$stage]] ne "NULL"} {
  foreach terminal {A Y} {
    set iterm [$inst findITerm $terminal]
    puts [format "trunk %d %s: %6.1f um, arrival %6.1f ps" $stage $terminal [distance $iterm] \
      [get_property [get_pins clock_trunk_$stage/$terminal] arrival_max_rise]]
  }
  incr stage
}

# SINKS
# The farthest and the latest register or macro clock pin of core_clk.
set farthest {0 {}}
set latest {0 {}}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "clk"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set name [$inst getName]/[[$iterm getMTerm] getName]
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      continue
    }
    set reach [distance $iterm]
    if {$reach > [lindex $farthest 0]} {
      set farthest [list $reach $name $arrival]
    }
    if {$arrival > [lindex $latest 0]} {
      set latest [list $arrival $name $reach]
    }
  }
}
puts [format "farthest sink: %.1f um, arrival %.1f ps (%s)" [lindex $farthest 0] [lindex $farthest 2] [lindex $farthest 1]]
puts [format "latest sink: %.1f ps at %.1f um (%s)" [lindex $latest 0] [lindex $latest 2] [lindex $latest 1]]
