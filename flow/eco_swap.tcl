source $::env(FLOW_DIR)/eco.tcl
read_db $::env(ECO_START)
source $::env(FLOW_DIR)/modes.tcl
source $platform/setRC.tcl
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$signal_max_layer
set block [ord::get_db_block]
set db [ord::get_db]
start_summary 1_swap

# START RECORD
remove_fillers
set start [layout_state]
write_layout_state $start $build/start_state.txt

# FROZEN WIRES EXTRACTED
# Both extractions read the frozen wires before any cell changes. The installed rules give the timing of the swap
# alone, and the revised rules add the capacitance change.
extract_parasitics -for_timing -ext_model_file $::env(ECO_BASE_PLATFORM)/rcx_patterns.rules
write_spef $build/frozen_rc.spef
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $build/revised_rc.spef

# BANNED INSTANCES
# A logic cell is banned when the revised kit has no Liberty cell of its name.
proc banned_class {name} {
  lassign [cell_parts $name] function drive variant vt
  if {[string match *xp33* $name]} {
    return "xp33 $vt"
  }
  foreach {prefix kind} {SDF "scan flop" DFF flop DHL latch DLL latch ICG "clock gate"} {
    if {[string match $prefix* $function]} {
      return "$vt $kind"
    }
  }
  return "$vt other"
}

set allowed [liberty_cell_names]
set banned {}
set classes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [llength [signal_pins $master]] == 0 || [dict exists $allowed [$master getName]]} {
    continue
  }
  dict incr classes [banned_class [$master getName]]
  lappend banned $inst
}
foreach class [lsort [dict keys $classes]] {
  note [format "banned %-20s %6d" $class [dict get $classes $class]]
}
note "banned instances: [llength $banned]"

set twins {}
foreach inst $banned {
  set name [[$inst getMaster] getName]
  if {[dict exists $twins $name]} {
    continue
  }
  set twin [find_twin $name $allowed]
  if {$twin ne "" && [signal_pins [$db findMaster $twin]] ne [signal_pins [$inst getMaster]]} {
    error "twin $twin of $name has other pins"
  }
  set function [lindex [cell_parts $name] 0]
  if {$twin eq "" && ![dict exists $split_cells $function]} {
    error "no allowed twin or split for $name"
  }
  dict set twins $name $twin
  puts "twin $name -> [expr {$twin eq "" ? "split ([dict get $split_cells $function])" : $twin}]"
}

# SWAP
global_route -start_incremental
set swapped 0
set split 0
set movable {}
set split_outputs {}
foreach inst $banned {
  set master [$inst getMaster]
  set twin [dict get $twins [$master getName]]
  if {$twin eq ""} {
    lassign [cell_parts [$master getName]] function drive variant vt
    set name [$inst getName]
    set cells [split_cell $inst [dict get $split_cells $function] $split $vt]
    note "split: $name ([$master getName]) into [lmap cell $cells {[$cell getMaster] getName}]"
    lappend split_outputs [[[lindex $cells 1] findITerm Y] getNet]
    lappend movable {*}$cells
    incr split
    continue
  }
  set twin_master [$db findMaster $twin]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $twin_master
  $inst setDoNotTouch $kept
  if {[$twin_master getWidth] != [$master getWidth]} {
    lappend movable $inst
  }
  incr swapped
}
note "swap: $swapped swapped to twins, $split split in two cells, [llength $movable] cells to legalize"

# SPLIT FAN-OUT
# Registers whose next state passes a rebuilt gate, through logic or through a clock gate's enable, and macros with
# such an input. A frozen-logic check sees their logic change, so they are listed for the sign-off configuration.
set nets $split_outputs
set seen {}
set groups {}
set registers {}
while {[llength $nets]} {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[$master isBlock]} {
      dict set groups [string map {\\ {}} [$inst getName]] 1
      continue
    }
    if {[regexp {^(SDF|DFF)} [$master getName]]} {
      if {[[$iterm getMTerm] getName] in {D CLK}} {
        dict set registers [$inst getName] 1
        regsub {\$.*} [string map {\\ {}} [$inst getName]] {} group
        regsub {\[[0-9]+\]$} $group {} group
        dict set groups $group 1
      }
      continue
    }
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        lappend nets [$other getNet]
      }
    }
  }
}
set sink [open $build/split_fanout.txt w]
puts $sink [join [lsort [dict keys $groups]] \n]
close $sink
note "split fan-out: [dict size $registers] registers in [dict size $groups] groups (split_fanout.txt)"

# LEGALIZE
legalize_cells $movable
global_connect
check_supplies
set touched [unroute_touched $start]
global_route -end_incremental
note "swap: $touched nets to route again"

# TIMING AFTER THE SWAP
# New nets keep the global-route estimate, since the frozen extraction does not have them.
estimate_parasitics -global_routing
read_spef $build/frozen_rc.spef
report_eco_timing "after swap" $build/after_swap.rpt

# WHERE THE CAPACITANCE LANDS
# Setup slack at every endpoint and clock arrival at every clock sink, with the frozen and the revised capacitance,
# summed by unit (the first part of the instance name, or the port group).
proc unit_of {name} {
  if {[string match {_*} $name] || [string match {clk*} $name]} {
    return top
  }
  if {[string first / $name] < 0} {
    regsub {\[.*} $name {} name
    return "port [join [lrange [split $name _] 0 1] _]"
  }
  return [lindex [split $name ./] 0]
}

proc timing_by_pin {} {
  set endpoints [concat [all_registers -data_pins] [all_outputs]]
  set sinks [all_registers -clock_pins]
  foreach master $::macro_masters {
    foreach cell [get_cells -filter "ref_name == $master" *] {
      foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] ne "input"} {
          continue
        }
        if {[get_property $pin is_clock] || [get_property $pin name] eq "clk"} {
          lappend sinks $pin
        } else {
          lappend endpoints $pin
        }
      }
    }
  }
  set slacks {}
  foreach pin $endpoints {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      dict set slacks [get_full_name $pin] $slack
    }
  }
  set arrivals {}
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      dict set arrivals [get_full_name $pin] $arrival
    }
  }
  return [list $slacks $arrivals]
}

set frozen_timing [timing_by_pin]
read_spef $build/revised_rc.spef
report_eco_timing "after capacitance" $build/after_capacitance.rpt
set revised_timing [timing_by_pin]

set units {}
foreach kind {0 1} {
  dict for {name value} [lindex $frozen_timing $kind] {
    if {![dict exists [lindex $revised_timing $kind] $name]} {
      continue
    }
    set unit [unit_of $name]
    set after [dict get [lindex $revised_timing $kind] $name]
    dict lappend units $unit [list $kind $name $value $after]
  }
}
set sink [open $build/capacitance_hits.rpt w]
note "setup slack and mean clock arrival by unit, frozen and revised capacitance (ps):"
set header [format "%-24s %9s %10s %10s %10s %10s %9s %14s" unit endpoints "worst old" "worst new" "mean loss" "max loss" sinks "clock old->new"]
puts $sink $header
note $header
set losses {}
foreach unit [lsort [dict keys $units]] {
  set worst_old Inf
  set worst_new Inf
  set count 0
  set loss_sum 0.0
  set loss_max 0.0
  set sinks 0
  set clock_old 0.0
  set clock_new 0.0
  foreach row [dict get $units $unit] {
    lassign $row kind name old new
    if {$kind == 0} {
      incr count
      set worst_old [expr {min($worst_old, $old)}]
      set worst_new [expr {min($worst_new, $new)}]
      set loss_sum [expr {$loss_sum + $old - $new}]
      set loss_max [expr {max($loss_max, $old - $new)}]
      lappend losses [list [expr {$old - $new}] $name $old $new]
    } else {
      incr sinks
      set clock_old [expr {$clock_old + $old}]
      set clock_new [expr {$clock_new + $new}]
    }
  }
  if {$count} {
    set text [format "%-24s %9d %10.1f %10.1f %10.1f %10.1f" $unit $count $worst_old $worst_new [expr {$loss_sum / $count}] $loss_max]
  } else {
    set text [format "%-24s %9d %10s %10s %10s %10s" $unit 0 - - - -]
  }
  if {$sinks} {
    append text [format " %9d %6.1f->%6.1f" $sinks [expr {$clock_old / $sinks}] [expr {$clock_new / $sinks}]]
  }
  puts $sink $text
  note $text
}
puts $sink "\nSetup slack lost to the capacitance change, largest first (ps):"
foreach row [lrange [lsort -real -decreasing -index 0 $losses] 0 39] {
  lassign $row loss name old new
  puts $sink [format "%7.1f  %8.1f -> %8.1f  %s" $loss $old $new $name]
}
close $sink
puts "capacitance hits written to $build/capacitance_hits.rpt"

write_db $build/swap.odb
