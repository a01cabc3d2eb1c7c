set corners {slow SS}
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
set stage $::env(PLAN_STAGE)
if {$stage ni {place final}} {
  error "PLAN_STAGE must be place or final, not $stage"
}
set output $::env(PLAN_BUILD)
read_db $::env(LAYOUT_BUILD)/$stage.odb
set block [ord::get_db_block]
set db [ord::get_db]

# REVISED CELLS
# The frozen layouts still hold xp33 cells, which the revised kit has no Liberty for, and a path through a cell
# without Liberty would not be timed at all. Each takes its allowed twin in memory, or is rebuilt from two cells,
# as the kit-update ECO does.
source $::env(FLOW_DIR)/revised_cells.tcl

# Fill, decap and tap cells have no signal pins and need no Liberty.
proc is_logic {master} {
  if {[$master isBlock]} {
    return 0
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 1
    }
  }
  return 0
}

set allowed {}
foreach cell [get_lib_cells */*] {
  dict set allowed [get_name $cell] 1
}

set twins {}
set swapped 0
set rebuilt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![is_logic $master] || [dict exists $allowed $name]} {
    continue
  }
  if {![dict exists $twins $name]} {
    dict set twins $name [find_twin $name $allowed]
  }
  set twin [dict get $twins $name]
  $inst setDoNotTouch 0
  if {$twin ne ""} {
    $inst swapMaster [$db findMaster $twin]
    incr swapped
    continue
  }
  lassign [cell_parts $name] function drive variant vt
  if {![dict exists $split_cells $function]} {
    error "no allowed twin or rebuild for $name"
  }
  split_cell $inst [dict get $split_cells $function] $rebuilt $vt
  incr rebuilt
}
puts "revised cells: $swapped swapped to twins, $rebuilt rebuilt from two cells"

# Every logic cell must now have Liberty, or its paths would drop out of the tables.
set untimed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_logic $master] && [get_lib_cells -quiet */[$master getName]] eq ""} {
    incr untimed
  }
}
if {$untimed} {
  error "$untimed cells have no Liberty in the revised kit"
}

# CONSTRAINTS AND PARASITICS
# The placed design has ideal clocks. The routed one has its tree, so the port budgets are taken at the mean clock
# arrival as sign-off takes them, and its wires are extracted with the revised rules.
if {$stage eq "final"} {
  set ::clock_tree_built 1
}
read_sdc $::env(LAYOUT_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_min_layer-$signal_max_layer
if {$stage eq "final"} {
  set_propagated_clock [all_clocks]
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# SETUP AT THE SLOW CORNER
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1

# PATH CLASSES
# The first class whose start and end patterns both match takes the path. Names are read without escapes.
set classes {
  "event counters"         {.*}                                 {^u_regs\.counter\[}
  "address lanes"          {.*}                                 {^g_lane\[\d+\]\.u_addr_gen\.}
  "candidate block"        {.*}                                 {^u_stream_pred\.cand_}
  "bank write data"        {.*}                                 {^u_stage_banks\..*/(wd_in|addr_in|we_in|ce_in|w_mask_in)}
  "hit data to D5"         {^u_stage_banks\.}                   {^u_demand\.dmd_rsp_}
  "hit data to east port"  {^u_demand\.dmd_rsp_}                {^dmd_rsp_}
  "l2_req_ready"           {^l2_req_ready$}                     {.*}
  "cancel compare"         {^(u_demand|u_stream_pred)\.}        {^u_issue_queue\.}
  "reset at port gates"    {^core_rst_n$}                       {^[a-z0-9_]+(\[\d+\])?$}
}

proc unit_of {name} {
  if {[regexp {^(g_lane\[\d+\]\.u_\w+|u_\w+)} $name unit]} {
    return $unit
  }
  if {[string first / $name] < 0 && [string first . $name] < 0} {
    regsub {\[.*} $name {} name
    return "port $name"
  }
  return "top"
}

proc plain_name {pin} {
  return [string map {\\ {}} [get_full_name $pin]]
}

# One path at every endpoint within a period of failing, so that a named class that meets timing still shows its
# margin. A search limit reached would hide endpoints, so it stops the run.
set limit 500000
set paths [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 \
  -slack_max [get_property [get_clocks core_clk] period]]
if {[llength $paths] >= $limit} {
  error "endpoints reach the search limit of $limit"
}

# A named class is listed in every case, an unnamed unit pair only where it fails.
set found {}
foreach {name start_pattern end_pattern} $classes {
  dict set found $name {0 Inf}
}
set failing 0
set total 0.0
foreach path $paths {
  set start [plain_name [get_property $path startpoint]]
  set end [plain_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set class ""
  foreach {name start_pattern end_pattern} $classes {
    if {[regexp $start_pattern $start] && [regexp $end_pattern $end]} {
      set class $name
      break
    }
  }
  if {$class eq ""} {
    if {$slack >= 0} {
      continue
    }
    set class "other: [unit_of $start] -> [unit_of $end]"
  }
  if {![dict exists $found $class]} {
    dict set found $class {0 Inf}
  }
  set record [dict get $found $class]
  set count [lindex $record 0]
  if {$slack < 0} {
    incr count
    incr failing
    set total [expr {$total + $slack}]
  }
  if {$slack < [lindex $record 1]} {
    set record [list $count $slack $start $end [get_property $path startpoint] [get_property $path endpoint]]
  }
  dict set found $class [lreplace $record 0 0 $count]
}

# The failing slacks must add up to the timer's own total negative slack, which counts every failing endpoint.
set tns [total_negative_slack -max]
puts [format "failing endpoints: %d, slack sum %.1f ps, total negative slack %.1f ps" $failing $total $tns]
if {abs($total - $tns) > max(1.0, 1e-4 * abs($tns))} {
  error "the failing paths do not add up to the total negative slack"
}

# WORST PATH OF EACH CLASS
# Read from the timer's JSON report, whose points carry arrival and place, and load capacitance at a driver pin
# only. The delay into a driver is the cell's, and the delay into a load the wire's. A register
# start counts from its clock pin, so the cells hold the clock-to-output delay. Span is the half perimeter of the
# box around every pin of the path.
proc path_points {section text} {
  set at [string first "\"$section\": \[" $text]
  if {$at < 0} {
    return {}
  }
  set body [string range $text $at [string first "\n  \]" $text $at]]
  set points {}
  foreach entry [regexp -all -inline {\{[^{}]*\}} $body] {
    if {![regexp {"pin": "([^"]*)".*"x": ([-0-9.e+]+),\s*"y": ([-0-9.e+]+),\s*"arrival": ([-0-9.e+]+)} $entry -> pin x y arrival]} {
      error "unreadable path point: $entry"
    }
    set driver [regexp {"capacitance":} $entry]
    lappend points [list $pin [expr {$x * 1e6}] [expr {$y * 1e6}] [expr {$arrival * 1e12}] $driver]
  }
  return $points
}

set table [open $output/paths_$stage.tsv w]
puts $table [join {class endpoints worst_slack cells wires stages span_um start end} \t]
foreach class [lsort -command {apply {{a b} {
    upvar found found
    expr {[lindex [dict get $found $a] 1] < [lindex [dict get $found $b] 1] ? -1 : 1}
  }}} [dict keys $found]] {
  lassign [dict get $found $class] count slack start end start_pin end_pin
  if {$slack eq "Inf"} {
    puts $table [join [list $class 0 - - - - - - -] \t]
    continue
  }
  set from [expr {[$start_pin is_top_level_port] ? "-from" : "-through"}]
  with_output_to_variable text {
    report_checks -path_delay max $from $start_pin -to $end_pin -format json -group_path_count 1
  }
  set clock_points [path_points source_clock_path $text]
  set points [path_points source_path $text]
  if {[llength $points] < 2} {
    error "no path report for class $class"
  }
  set previous ""
  set stages 0
  if {[llength $clock_points] && ![$start_pin is_top_level_port]} {
    set previous [lindex $clock_points end 3]
  }
  set cells 0.0
  set wires 0.0
  lassign [lindex $points 0] pin x_min y_min
  set x_max $x_min
  set y_max $y_min
  foreach point $points {
    lassign $point pin x y arrival driver
    if {$previous ne ""} {
      if {$driver} {
        set cells [expr {$cells + $arrival - $previous}]
        incr stages
      } else {
        set wires [expr {$wires + $arrival - $previous}]
      }
    }
    set previous $arrival
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
  }
  set span [expr {$x_max - $x_min + $y_max - $y_min}]
  puts $table [join [list $class $count [format %.1f $slack] [format %.1f $cells] [format %.1f $wires] $stages \
    [format %.0f $span] $start $end] \t]
}
close $table

# Full reports of the worst path of each class, for reading its structure.
dict for {class record} $found {
  lassign $record count slack start end start_pin end_pin
  if {$slack eq "Inf"} {
    continue
  }
  set from [expr {[$start_pin is_top_level_port] ? "-from" : "-through"}]
  puts "\nworst path of class $class"
  report_checks -path_delay max $from $start_pin -to $end_pin -fields {input_pin slew cap fanout} -digits 1
}

# SLVT TRIAL
# Every logic cell on a failing path takes its SLVT twin, in memory, and the paths are timed again until none
# fails or no cell is left to change. Registers and clock gates keep their Vt, as the revised kit requires.
set slvt {}
for {set round 1} {$round <= 8} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 -slack_max 0]
  set changed 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_property $pin instance]]
      set name [[$inst getMaster] getName]
      if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} $name] || ![regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} twin]
          || [get_lib_cells -quiet */$twin] eq ""} {
        continue
      }
      $inst setDoNotTouch 0
      $inst swapMaster [$db findMaster $twin]
      dict set slvt [$inst getName] 1
      incr changed
    }
  }
  puts [format "slvt trial round %d: %d failing endpoints, %d cells to SLVT (%d in all), worst slack %.1f ps, tns %.1f ps" \
    $round [llength $paths] $changed [dict size $slvt] [worst_slack -max] [total_negative_slack -max]]
  if {$changed == 0} {
    break
  }
}
