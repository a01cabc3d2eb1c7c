proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# MACROS
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults 0
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "macro $name is not fixed ([$inst getPlacementStatus])"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro $name lies outside the core"
      incr faults
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      puts "macro $name is off the manufacturing grid"
      incr faults
    }
    foreach other $macros {
      if {$other eq $inst || [$other getName] < $name} {
        continue
      }
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        puts "macro $name overlaps [$other getName]"
        incr faults
      }
    }
  }
  if {$faults} {
    error "$faults macro placement faults"
  }
  puts "macros: [llength $macros] fixed, inside the core, on grid, no overlap"
}

# SUPPLIES
proc check_supplies {} {
  set faults 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$faults < 10} {
          puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
        incr faults
      }
    }
  }
  if {$faults} {
    error "$faults supply pins unconnected"
  }
  puts "supplies: every supply pin is on its net"
}

# TIMING CONSTRAINTS
# Scan inputs stay open until the chains are stitched, so endpoints are checked only after that.
proc check_constraints {{endpoints 1}} {
  set checks {-no_clock -generated_clocks -loops}
  if {$endpoints} {
    lappend checks -unconstrained_endpoints
  }
  if {![check_setup -verbose {*}$checks]} {
    error "constraints leave endpoints or registers untimed"
  }
}
