source $::env(FLOW_DIR)/settings.tcl
set corner $::env(CLOCK_CORNER)
set corners [list $corner [dict get $corner_processes $corner]]
source $::env(FLOW_DIR)/libraries.tcl
set build $::env(LAYOUT_BUILD)
# The routed layout with its extracted wires; CLOCK_STAGE=cts reads the first tree on the placed design with wires
# estimated from the placement, as the tree stage sees them.
set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "final"}]
read_db $build/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
if {$stage eq "final"} {
  read_spef $build/final.spef
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}
set mode [file rootname [file tail $::env(CLOCK_SDC)]]
set block [ord::get_db_block]

# CLOCK NETWORK
# Each tree is walked from its port through buffers, inverters and gates down to the register and macro clock
# pins, so every pin of the tree is seen, not only those that the timer calls clock pins.
proc tree_pins {port} {
  set sinks {}
  set pins {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      lappend pins $name
      set master [$inst getMaster]
      set outputs {}
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend outputs $other
        }
      }
      if {[$master isBlock] || [string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} {
        lappend sinks $name
      } else {
        foreach other $outputs {
          lappend pins "[$inst getName]/[[$other getMTerm] getName]"
          lappend nets [$other getNet]
        }
      }
    }
  }
  return [list $sinks $pins]
}

# CLOCK-PATH SLEW LIMIT
# A set_max_transition -clock_path in the constraints holds every pin of the trees; without one, only the sinks
# are held, to the limit in the settings.
set tree_slew_limit ""
set source [open $::env(CLOCK_SDC)]
foreach line [split [read $source] \n] {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "set_max_transition" && "-clock_path" in $words} {
    set tree_slew_limit [lindex $words 1]
  }
}
close $source

# INSERTION DELAY AND SKEW
set failures 0
foreach clock {core_clk apb_pclk} {
  lassign [tree_pins $clock] sinks pins
  set arrivals {}
  set missing 0
  foreach name $sinks {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      incr missing
      continue
    }
    lappend arrivals [list $arrival $name]
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest first
  lassign [lindex $arrivals end] latest last
  set skew [expr {$latest - $earliest}]
  puts [format "%s %s %s: %d sinks, insertion %.1f ps (%s), earliest %.1f ps (%s), skew %.1f ps" \
    $mode $corner $clock [llength $arrivals] $latest $last $earliest $first $skew]
  if {$missing} {
    puts "FAIL $mode $corner $clock: $missing sinks have no clock arrival"
    incr failures
  }
  if {$latest > $clock_insertion_limit} {
    puts [format "FAIL %s %s %s: insertion %.1f ps over %.1f ps" $mode $corner $clock $latest $clock_insertion_limit]
    incr failures
  }
  if {$skew > $clock_skew_limit} {
    puts [format "FAIL %s %s %s: skew %.1f ps over %.1f ps" $mode $corner $clock $skew $clock_skew_limit]
    incr failures
  }

  # SLEW AT THE SINKS
  set worst 0.0
  set worst_pin ""
  foreach name $sinks {
    set slew [get_property [get_pins $name] slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
  }
  puts [format "%s %s %s: worst sink slew %.1f ps (%s)" $mode $corner $clock $worst $worst_pin]
  if {$worst > $clock_slew_limit} {
    puts [format "FAIL %s %s %s: sink slew %.1f ps over %.1f ps at %s" $mode $corner $clock $worst $clock_slew_limit $worst_pin]
    incr failures
  }

  # SLEW ON THE TREE
  set worst 0.0
  set worst_pin ""
  foreach name $pins {
    set slew [get_property [get_pins $name] slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
  }
  if {$tree_slew_limit eq ""} {
    puts [format "%s %s %s: %d tree pins, worst slew %.1f ps (%s), no clock-path limit in the constraints" \
      $mode $corner $clock [llength $pins] $worst $worst_pin]
  } else {
    puts [format "%s %s %s: %d tree pins, worst slew %.1f ps (%s), limit %.1f ps" \
      $mode $corner $clock [llength $pins] $worst $worst_pin $tree_slew_limit]
    if {$worst > $tree_slew_limit} {
      puts [format "FAIL %s %s %s: tree slew %.1f ps over %.1f ps at %s" $mode $corner $clock $worst $tree_slew_limit $worst_pin]
      incr failures
    }
  }
}

if {$failures} {
  error "$failures clock limits missed in $mode at $corner"
}
