set block [ord::get_db_block]
set db [ord::get_db]

# CLOCK DOMAINS
# Follows a clock net up through buffers, inverters and clock gates to its port.
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set roots {}
set members {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $roots $clock_net]} {
    dict set roots $clock_net [clock_port $clock_net]
  }
  set domain [dict get $roots $clock_net]
  if {![dict exists $scan_domains $domain]} {
    error "scan flop [$inst getName] is clocked from '$domain', which has no chains"
  }
  set box [$inst getBBox]
  dict lappend members $domain [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CHAIN ORDER
# Each chain takes a vertical strip of its domain's flops, up the strip's west half and down its east half,
# so that both ends of the chain lie near the scan pins on the south edge.
set firsts [lsort -integer [concat [dict values $scan_domains] $scan_chain_count]]
set chains {}
foreach domain [dict keys $scan_domains] {
  set first [dict get $scan_domains $domain]
  set count [expr {[lindex $firsts [expr {[lsearch $firsts $first] + 1}]] - $first}]
  set flops [lsort -integer -index 1 [dict get $members $domain]]
  set total [llength $flops]
  if {$total > $count * $scan_max_length} {
    error "$domain has $total scan flops, over $count chains of $scan_max_length"
  }
  for {set strip 0} {$strip < $count} {incr strip} {
    set start [expr {$strip * $total / $count}]
    set end [expr {($strip + 1) * $total / $count - 1}]
    set part [lrange $flops $start $end]
    set half [expr {[llength $part] / 2}]
    set order [concat [lsort -integer -index 2 [lrange $part 0 [expr {$half - 1}]]] \
      [lsort -integer -decreasing -index 2 [lrange $part $half end]]]
    set order [lmap item $order {lindex $item 0}]

    # A chain never ends on the first stage of a synchronizer.
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [string match $sync_first_stage_pattern [[lindex $order end] getName]]} {
      set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
      incr last -1
    }
    dict set chains [expr {$first + $strip}] [list $domain $order]
  }
}

# STITCH
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$block makeNewNetName]]
    $iterm connect $net
  }
  return $net
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set report [open $build/scan_chains.txt w]
foreach index [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $index] domain order
  set previous [port_net $block "$scan_in_port\[$index\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $block [$inst findITerm QN]]
  }

  # The tie that held the scan output low goes, and a buffer drives the port from the last flop.
  set out_net [port_net $block "$scan_out_port\[$index\]"]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set old_driver [$iterm getInst]
      set old_input ""
      foreach input [$old_driver getITerms] {
        if {[$input isInputSignal]} {
          set old_input [$input getNet]
        }
      }
      odb::dbInst_destroy $old_driver
      if {$old_input ne "" && $old_input ne "NULL" && [llength [$old_input getITerms]] == 1 && [llength [$old_input getBTerms]] == 0} {
        set tie [[lindex [$old_input getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old_input
      }
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net

  puts $report "chain $index $domain [llength $order] [lmap inst $order {$inst getName}]"
  puts "scan chain $index: $domain, [llength $order] flops"
}
close $report

foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    error "scan flop [$inst getName] is left out of the chains"
  }
}
