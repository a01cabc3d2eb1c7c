source $::env(FLOW_DIR)/settings.tcl
set corners {typical TT}
source $::env(FLOW_DIR)/libraries.tcl
set out $::env(ESTIMATE_OUT)
set max_unmatched $::env(ESTIMATE_MAX_UNMATCHED)

proc fail {message} {
  puts "FAIL power-estimate: $message"
  exit 1
}

# ACTIVITY TABLE
# One line a bit: name, toggles in the window, share of the window at one.
set activity_file $::env(ESTIMATE_ACTIVITY)
if {![file readable $activity_file]} {
  fail "no activity file $activity_file"
}
set stream [open $activity_file]
if {![regexp {^# window_ns (\S+) (\S+) cycles (\d+)$} [gets $stream] -> window_start window_end cycles]} {
  fail "$activity_file has no window line"
}
set activity [dict create]
while {[gets $stream line] >= 0} {
  if {[scan $line "%s %d %f" name toggles duty] != 3} {
    fail "unparsed line in $activity_file: $line"
  }
  dict set activity $name [list $toggles $duty]
}
close $stream
puts "activity: [dict size $activity] bits, window $window_start to $window_end ns, $cycles cycles"

read_db $::env(ESTIMATE_DB)
set block [ord::get_db_block]

# CLOCK TREE
# A database whose clock port drives buffers has its tree; a placed one has ideal clocks, and its clock power
# counts only the gates and the nets that they drive.
set tree_masters {^(BUF|INV|CKINV|HB)}
set root_net [[$block findBTerm core_clk] getNet]
set tree_built 0
foreach iterm [$root_net getITerms] {
  if {[regexp $tree_masters [[[$iterm getInst] getMaster] getName]]} {
    set tree_built 1
  }
}
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $::env(ESTIMATE_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_min_layer-$signal_max_layer
set_wire_rc -clock -layer $clock_wire_layer
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement
puts "clocks: [expr {$tree_built ? {propagated through the tree} : {ideal, no tree}}]"

proc set_activity {pin toggles duty} {
  set_power_activity -pins $pin -activity [expr {double($toggles) / $::cycles}] -duty $duty -clock core_clk
}

# INPUT PORTS
set ports_set 0
foreach port [get_ports -quiet *] {
  set name [get_full_name $port]
  if {[get_property $port direction] ne "input" || $name in {core_clk apb_pclk}} continue
  if {![dict exists $activity $name]} {
    fail "input port $name has no activity"
  }
  lassign [dict get $activity $name] toggles duty
  set_power_activity -input_ports $port -activity [expr {double($toggles) / $cycles}] -duty $duty -clock core_clk
  incr ports_set
}

# REGISTERS, GATES AND MACROS
# A flop is named after its register bit, with the cell type that synthesis gave it as a suffix. Spare flops have
# no register and hold their reset value.
set flops {}
set gates {}
set spares 0
set unmatched {}
set macro_pins 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^ICG} $master]} {
    set wrapper [regsub {\.u_icg$} $name {}]
    if {![dict exists $activity $wrapper.gclk] || ![dict exists $activity $wrapper.en]} {
      lappend unmatched $name
      continue
    }
    lassign [dict get $activity $wrapper.gclk] toggles duty
    set_activity [sta::find_pin $name/GCLK] $toggles $duty
    lappend gates $name [lindex [dict get $activity $wrapper.en] 1]
  } elseif {[regexp {^(SDF|DFF)} $master]} {
    set output [expr {[$inst findITerm QN] ne "NULL" ? "QN" : "Q"}]
    if {[string match spare_* $name]} {
      set_activity [sta::find_pin $name/$output] 0 [expr {$output eq "QN" ? 1.0 : 0.0}]
      incr spares
      continue
    }
    set register [regsub {\$_[A-Z0-9_]+_$} $name {}]
    if {![dict exists $activity $register]} {
      lappend unmatched $name
      continue
    }
    lassign [dict get $activity $register] toggles duty
    set_activity [sta::find_pin $name/$output] $toggles [expr {$output eq "QN" ? 1.0 - $duty : $duty}]
    lappend flops $inst
  } elseif {$master in $macro_masters} {
    # The macros' read ports carry the simulation's own read data.
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set bit $name.[[$iterm getMTerm] getName]
      if {![dict exists $activity $bit]} {
        lappend unmatched $name/[[$iterm getMTerm] getName]
        continue
      }
      lassign [dict get $activity $bit] toggles duty
      set_activity [sta::find_pin $name/[[$iterm getMTerm] getName]] $toggles $duty
      incr macro_pins
    }
  } elseif {[regexp {^(DHL|DLL|ASYNC)} $master]} {
    fail "latch or other sequential cell $name ($master) has no rule"
  }
}
puts "annotated: [llength $flops] flops, [expr {[llength $gates] / 2}] clock gates, $macro_pins macro outputs,\
  $ports_set input ports, $spares spare flops held"
puts "unmatched: [llength $unmatched] (limit $max_unmatched)"
foreach name [lrange $unmatched 0 19] {
  puts "  unmatched $name"
}
if {[llength $unmatched] > $max_unmatched} {
  fail "[llength $unmatched] flops, gates or macro pins match no simulated signal"
}
if {[llength $flops] == 0 || [llength $gates] == 0} {
  fail "no flop or no clock gate annotated"
}

# POWER
set scene [sta::cmd_scene]
report_power -digits 3 > $out/report_power.txt
lassign [sta::design_power $scene] \
  internal switching leakage total \
  - - - sequential - - - combinational - - - clock - - - macro
set stdcell [expr {$sequential + $combinational + $clock}]

# FLOPS BY CLOCK SOURCE
# Each flop's clock pin is traced up through tree buffers and inverters to a gate or to the port.
proc clock_source {net} {
  global source_of tree_cells
  if {[info exists source_of($net)]} {
    return $source_of($net)
  }
  set driver [$net getFirstOutput]
  set source port
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set source [string map {\\ {}} [$inst getName]]
    } else {
      set input ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend input [$iterm getNet]
        }
      }
      if {[llength $input] != 1} {
        fail "clock net [$net getName] is driven by [$inst getName] ($master), which is no buffer or gate"
      }
      set tree_cells([string map {\\ {}} [$inst getName]]) 1
      set source [clock_source [lindex $input 0]]
    }
  }
  set source_of($net) $source
  return $source
}

array set group_count {gated 0 ungated 0}
array set group_power {gated 0.0 ungated 0.0}
array set gate_flops {}
array set gate_power {}
foreach inst $flops {
  set net [[$inst findITerm CLK] getNet]
  set source [expr {$net eq "NULL" ? "port" : [clock_source $net]}]
  set power [lindex [sta::instance_power [sta::find_instance [string map {\\ {}} [$inst getName]]] $scene] 3]
  set group [expr {$source eq "port" ? "ungated" : "gated"}]
  incr group_count($group)
  set group_power($group) [expr {$group_power($group) + $power}]
  if {$source ne "port"} {
    incr gate_flops($source)
    set gate_power($source) [expr {[info exists gate_power($source)] ? $gate_power($source) + $power : $power}]
  }
}
set gate_cells_power 0.0
foreach {gate duty} $gates {
  set gate_cells_power [expr {$gate_cells_power + [lindex [sta::instance_power [sta::find_instance $gate] $scene] 3]}]
}
set buffer_power 0.0
foreach cell [array names tree_cells] {
  set buffer_power [expr {$buffer_power + [lindex [sta::instance_power [sta::find_instance $cell] $scene] 3]}]
}

# RESULTS
set results [open $out/estimate.txt w]
proc result {stream key value} {
  puts $stream [format "%-28s %s" $key $value]
  puts [format "%-28s %s" $key $value]
}
result $results database [file normalize $::env(ESTIMATE_DB)]
result $results clocks [expr {$tree_built ? "propagated" : "ideal"}]
result $results window_ns "$window_start $window_end"
result $results clock_mw [format %.3f [expr {$clock * 1e3}]]
result $results sequential_mw [format %.3f [expr {$sequential * 1e3}]]
result $results combinational_mw [format %.3f [expr {$combinational * 1e3}]]
result $results stdcell_mw [format %.3f [expr {$stdcell * 1e3}]]
result $results macro_mw [format %.3f [expr {$macro * 1e3}]]
result $results total_mw [format %.3f [expr {$total * 1e3}]]
result $results flops_gated "$group_count(gated) [format %.3f [expr {$group_power(gated) * 1e3}]]"
result $results flops_ungated "$group_count(ungated) [format %.3f [expr {$group_power(ungated) * 1e3}]]"
result $results clock_gates "[expr {[llength $gates] / 2}] [format %.3f [expr {$gate_cells_power * 1e3}]]"
result $results clock_buffers "[array size tree_cells] [format %.3f [expr {$buffer_power * 1e3}]]"
result $results unmatched [llength $unmatched]
close $results

# One line a gate: enable duty sampled over the window, flops below it, their power in uW.
set table [open $out/gates.tsv w]
puts $table "gate\tenable_duty\tflops\tflop_uw"
foreach {gate duty} $gates {
  set count [expr {[info exists gate_flops($gate)] ? $gate_flops($gate) : 0}]
  set power [expr {[info exists gate_power($gate)] ? $gate_power($gate) * 1e6 : 0.0}]
  puts $table [format "%s\t%.4f\t%d\t%.2f" [regsub {\.u_icg$} $gate {}] $duty $count $power]
}
close $table
