source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/checks.tcl
set build $::env(LAYOUT_BUILD)

# READ
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_verilog $::env(LAYOUT_NETLIST)
link_design $top
read_sdc $::env(LAYOUT_SDC)

# OUTLINE
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set site_lib [$lib findSite $site]
  }
}
set site_width [microns [$site_lib getWidth]]
set row_height [microns [$site_lib getHeight]]
set core_target [expr {($cell_area + $macro_area) / $core_utilization}]
set core_height [expr {round(sqrt($core_target / $core_aspect) / $row_height) * $row_height}]
set core_width [expr {round($core_target / $core_height / $site_width) * $site_width}]

# The outline was frozen with the RTL, so the core keeps those figures whatever the netlist's area.
if {[info exists frozen_core]} {
  puts [format "outline: computed core %.3f x %.3f um, frozen core %.3f x %.3f um" $core_width $core_height {*}$frozen_core]
  lassign $frozen_core core_width core_height
}
# A level with a die target takes the largest core of its aspect on the row grid whose die fits, and stops where
# that core or the utilization it gives differs from the figures of its value set.
if {[info exists die_area_target]} {
  set rows [expr {int(sqrt($die_area_target / $core_aspect) / $row_height) + 1}]
  while {$rows > 0} {
    set core_height [expr {$rows * $row_height}]
    set core_width [expr {floor($core_aspect * $core_height / $site_width + 1e-6) * $site_width}]
    if {($core_width + 2 * $core_margin) * ($core_height + 2 * $core_margin) <= $die_area_target} {
      break
    }
    incr rows -1
  }
  set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
  puts [format "outline: die target %.0f um2, %d rows, core %.3f x %.3f um, %.1f%% full" \
    $die_area_target $rows $core_width $core_height [expr {100 * $utilization}]]
  lassign $core_outline recorded_width recorded_height
  if {abs($core_width - $recorded_width) > 0.001 || abs($core_height - $recorded_height) > 0.001} {
    error "core $core_width x $core_height um differs from the value set's $core_outline"
  }
  if {abs($utilization - $start_utilization) > 0.005} {
    error [format "starting utilization %.3f differs from the value set's %.3f" $utilization $start_utilization]
  }
}
# A level whose value set records the outline of its starting utilization stops where the netlist gives another.
if {![info exists die_area_target] && [info exists core_outline]} {
  lassign $core_outline recorded_width recorded_height
  if {abs($core_width - $recorded_width) > 0.001 || abs($core_height - $recorded_height) > 0.001} {
    error "core $core_width x $core_height um differs from the value set's $core_outline"
  }
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%.0f um2, %.1f%% full, %.3f:1), die %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height [expr {$core_width * $core_height}] \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] [expr {$core_width / $core_height}] \
  $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# MACROS
proc macros_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
set bank_lib [[ord::get_db] findMaster $bank_master]
set bank_width [microns [$bank_lib getWidth]]
set tag_lib [[ord::get_db] findMaster $tag_master]
set tag_width [microns [$tag_lib getWidth]]
set tag_height [microns [$tag_lib getHeight]]
set table_lib [[ord::get_db] findMaster $table_master]
set table_height [microns [$table_lib getHeight]]

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# A level with a macro plan of its own places its macros in that script, which also names its channels and
# their budgets.
if {[info exists macro_plan]} {
  source $macro_plan
} else {
  set banks [macros_of $bank_master $bank_pattern]
  set demand_tags [macros_of $tag_master $demand_tag_pattern]
  set prefetch_tags [macros_of $tag_master $prefetch_tag_pattern]
  set tables [macros_of $table_master $table_pattern]
  if {[llength $banks] != 4 || [llength $demand_tags] != 4 || [llength $prefetch_tags] != 4 || [llength $tables] != 1} {
    error "macros found: [llength $banks] banks, [llength $demand_tags] + [llength $prefetch_tags] tags, [llength $tables] tables"
  }

  # Banks stand back to back in pairs, so B1 and B2 share one pin channel and B3 faces the east strip.
  set b3_left [snap [expr {$core_right - $east_strip - $bank_width}] $site_width]
  set b2_left [expr {$b3_left - $bank_width}]
  set b1_left [snap [expr {$b2_left - $bank_channel - $bank_width}] $site_width]
  set b0_left [expr {$b1_left - $bank_width}]
  foreach name $banks left [list $b0_left $b1_left $b2_left $b3_left] orient {R0 MY R0 MY} {
    place_macro -macro_name $name -location [list $left $core_bottom] -orientation $orient -exact
  }

  # The tag copies and the register file form one column west of B0, the register file flush north.
  # Stacked tags stand two M4 tracks apart, because the lowest pin of a tag, and the obstruction of the tag below,
  # would otherwise lie nearer to an obstruction than the wide-metal spacing allows.
  set tag_left [snap [expr {$b0_left - $tag_channel - $tag_width}] $site_width]
  set table_bottom [expr {$core_top - $table_height}]
  place_macro -macro_name [lindex $tables 0] -location [list $tag_left $table_bottom] -orientation R0 -exact

  set demand_bottom [snap [expr {$core_bottom + $tag_floor}] $row_height]
  set column_height [expr {4 * $tag_height + 3 * $tag_gap}]
  set prefetch_bottom [snap [expr {$table_bottom - $table_gap - $column_height}] $row_height]
  foreach column [list $demand_tags $prefetch_tags] bottom [list $demand_bottom $prefetch_bottom] {
    foreach name $column {
      place_macro -macro_name $name -location [list $tag_left $bottom] -orientation R0 -exact
      set bottom [expr {$bottom + $tag_height + $tag_gap}]
    }
  }

  set channels [list \
    east_strip [expr {$core_right - $b3_left - $bank_width}] \
    bank_channel [expr {$b2_left - $b1_left - $bank_width}] \
    tag_channel [expr {$b0_left - $tag_left - $tag_width}] \
    west_of_tags [expr {$tag_left - $core_left}] \
    under_tags [expr {$demand_bottom - $core_bottom}] \
    between_tags [expr {$prefetch_bottom - $demand_bottom - $column_height}] \
    under_table [expr {$table_bottom - $prefetch_bottom - $column_height}]]
}

# PINS ON TRACKS
# The router enters a macro pin only along a track, so each macro moves by less than one track pitch until its
# pins lie on the tracks of their layer: up where that keeps it inside the core, else down. A pin that a track
# of the layer above crosses is entered by a via whose metal reaches into the macro and breaks spacing there,
# so a tag macro or the register file, whose pins fill every track, also moves sideways until its pins lie between
# those tracks. The banks stand back to back and keep their places across.
set pin_layer [[ord::get_db_tech] findLayer $macro_pin_layer]
set cross_layer [[$pin_layer getUpperLayer] getUpperLayer]
lassign [[$block findTrackGrid $pin_layer] getGridPatternY 0] track_origin track_count track_pitch
lassign [[$block findTrackGrid $cross_layer] getGridPatternX 0] cross_origin cross_count cross_pitch
set core_box [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      break
    }
  }
  set pin [$iterm getBBox]
  set shift_y [expr {($track_origin - ([$pin yMin] + [$pin yMax]) / 2) % $track_pitch}]
  if {[[$inst getBBox] yMax] + $shift_y > [$core_box yMax]} {
    set shift_y [expr {$shift_y - $track_pitch}]
  }
  set shift_x 0
  set from_track [expr {([$pin xMin] - $cross_origin) % $cross_pitch}]
  set dense [expr {[[$inst getMaster] getName] in [list $tag_master $table_master]}]
  if {$dense && ($from_track == 0 || $from_track + [$pin dx] >= $cross_pitch)} {
    set shift_x [expr {($cross_pitch - [$pin dx]) / 2 - $from_track}]
  }
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $shift_x}] [expr {$y + $shift_y}]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macro %-50s %-20s %4s  %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
      [microns [$box xMin]] [microns [$box yMin]]]
  }
}
check_macros

# CHANNELS
foreach {channel width} $channels {
  puts [format "channel %-14s %6.2f um" $channel $width]
  if {$width < $min_channel} {
    error "$channel is $width um wide, under $min_channel"
  }
}

# A level with a width budget stops where a channel or the west logic falls below it.
if {[info exists west_logic_budget]} {
  if {![info exists channel_budgets]} {
    set channel_budgets [list east_strip $channel_budget bank_channel $channel_budget tag_channel $channel_budget \
                              west_of_tags $west_logic_budget]
  }
  foreach {channel budget} $channel_budgets {
    if {[dict get $channels $channel] < $budget - 0.005} {
      error "$channel is [dict get $channels $channel] um wide, under its budget of $budget"
    }
  }
}

# KEEP-OUTS
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  }
}

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

set west_split [expr {$die_height / 3.0}]
set north_split [expr {$die_width / 2.0}]
set clock_x [expr {$core_left + $clock_pin_offset}]
if {[info exists released_pins]} {
  source $released_pins
} else {
  set_io_pin_constraint -pin_names [port_names {dmd_req_*}] -region left:0-$west_split
  set_io_pin_constraint -pin_names [port_names {quad_*}] -region left:$west_split-$die_height
  set_io_pin_constraint -pin_names [port_names {dmd_rsp_*}] -region right:*
  set_io_pin_constraint -pin_names [port_names {l2_req_*}] -region top:0-$north_split
  set_io_pin_constraint -pin_names [port_names {l2_fill_*}] -region top:$north_split-$die_width
  set_io_pin_constraint -pin_names [port_names {core_rst_n}] -region bottom:0-[expr {$clock_x + 10}]
  set_io_pin_constraint -pin_names [port_names {apb_* scan_*}] -region bottom:[expr {$clock_x + 10}]-$die_width
  place_pin -pin_name core_clk -layer $pin_ver_layers -location [list $clock_x 0] -force_to_die_boundary
  place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers -corner_avoidance 2
}

# SAVE
write_db $build/floorplan.odb
