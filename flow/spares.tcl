set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# OBSTACLES
# Fixed cells (macros, taps) and placement blockages; each placed group joins them.
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Free spans of one row, as {left right} pairs in database units.
proc free_spans {x0 y0 x1 y1} {
  global obstacles
  set cuts {}
  foreach box $obstacles {
    lassign $box bx0 by0 bx1 by1
    if {$by1 <= $y0 || $by0 >= $y1 || $bx1 <= $x0 || $bx0 >= $x1} {
      continue
    }
    lappend cuts [list $bx0 $bx1]
  }
  set spans {}
  set left $x0
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut cx0 cx1
    if {$cx0 > $left} {
      lappend spans [list $left $cx0]
    }
    if {$cx1 > $left} {
      set left $cx1
    }
  }
  if {$left < $x1} {
    lappend spans [list $left $x1]
  }
  return $spans
}

# The legal place nearest to a point for a run of cells of the given width: row, left edge and distance.
proc nearest_place {x y width} {
  global rows site_width
  set best {}
  foreach entry $rows {
    lassign $entry row rx0 ry0 rx1 ry1
    set dy [expr {abs(($ry0 + $ry1) / 2 - $y)}]
    if {$best ne "" && $dy >= [lindex $best 2]} {
      continue
    }
    foreach span [free_spans $rx0 $ry0 $rx1 $ry1] {
      lassign $span sx0 sx1
      set low [expr {$rx0 + (($sx0 - $rx0 + $site_width - 1) / $site_width + 1) * $site_width}]
      set high [expr {$rx0 + (($sx1 - $rx0) / $site_width - 1) * $site_width - $width}]
      if {$high < $low} {
        continue
      }
      set left [expr {$rx0 + (round($x - $width / 2.0) - $rx0) / $site_width * $site_width}]
      set left [expr {min(max($left, $low), $high)}]
      set distance [expr {hypot($left + $width / 2.0 - $x, $dy)}]
      if {$best eq "" || $distance < [lindex $best 2]} {
        set best [list $row $left $distance]
      }
    }
  }
  if {$best eq ""} {
    error "no free row for a spare group near ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
  }
  return $best
}

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no spare cell $name"
  }
  return $master
}

# One group: cells left to right in one row, inputs tied low, the flop clocked and on scan enable.
proc place_group {prefix cells x y clock_port} {
  global block obstacles
  set width 0
  foreach {suffix master_name} $cells {
    incr width [[spare_master $master_name] getWidth]
  }
  lassign [nearest_place $x $y $width] row left distance
  set bottom [[$row getBBox] yMin]
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  set clock_net [[$block findBTerm $clock_port] getNet]
  set enable_net [[$block findBTerm $::scan_enable_port] getNet]
  set cursor $left
  foreach {suffix master_name} $cells {
    set master [spare_master $master_name]
    set inst [odb::dbInst_create $block $master ${prefix}_$suffix]
    $inst setOrient [$row getOrient]
    $inst setLocation $cursor $bottom
    $inst setPlacementStatus FIRM
    incr cursor [$master getWidth]
    switch -glob $master_name {
      TIELO* {
        [$inst findITerm L] connect $tie_net
        $inst setDoNotTouch 1
      }
      SDF* {
        [$inst findITerm D] connect $tie_net
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SE] connect $enable_net
      }
      default {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
        $inst setDoNotTouch 1
      }
    }
  }
  $tie_net setDoNotTouch 1
  lappend obstacles [list $left $bottom $cursor [[$row getBBox] yMax]]
  return $distance
}

# CORE GROUPS
set core [$block getCoreArea]
lassign $spare_grid columns grid_rows
set pitch_x [expr {([$core xMax] - [$core xMin]) / double($columns)}]
set pitch_y [expr {([$core yMax] - [$core yMin]) / double($grid_rows)}]
set group 0
set worst 0.0
for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
    set y [expr {round([$core yMin] + ($grid_row + 0.5) * $pitch_y)}]
    set distance [place_group [format spare_g%02d $group] $spare_group_cells $x $y core_clk]
    set worst [expr {max($worst, $distance)}]
    incr group
  }
}
puts [format "spare groups: %d on a %dx%d grid, pitch %.1f x %.1f um, largest shift from a grid point %.1f um" \
  $group $columns $grid_rows [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] [expr {$worst / $dbu}]]

# APB FLOPS
# Beside the bridge's own flops, on its clock and so on its chain.
set sum_x 0
set sum_y 0
set count 0
foreach inst [$block getInsts] {
  if {[string match $spare_apb_pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
}
if {$count == 0} {
  error "no flop matches $spare_apb_pattern"
}
set apb_cells [list tie TIELOx1_ASAP7_75t_R]
for {set index 0} {$index < $spare_apb_flops} {incr index} {
  lappend apb_cells dff$index $spare_flop
}
place_group spare_apb $apb_cells [expr {$sum_x / $count}] [expr {$sum_y / $count}] apb_pclk
puts "spare flops on apb_pclk: $spare_apb_flops beside $count bridge flops"
