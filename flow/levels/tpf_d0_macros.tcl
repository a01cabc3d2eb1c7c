# MACRO PLAN OF LEVEL tpf_d0
# Sourced by the floorplan script in place of the frozen plan. The specification's section "Revision D" gives
# the arrangement and its reasons.

set banks [macros_of $bank_master $bank_pattern]
set demand_tags [macros_of $tag_master $demand_tag_pattern]
set prefetch_tags [macros_of $tag_master $prefetch_tag_pattern]
set tables [macros_of $table_master $table_pattern]
if {[llength $banks] != 4 || [llength $demand_tags] != 8 || [llength $prefetch_tags] != 8 || [llength $tables] != 1} {
  error "macros found: [llength $banks] banks, [llength $demand_tags] + [llength $prefetch_tags] tags, [llength $tables] tables"
}
set bank_height [microns [$bank_lib getHeight]]

# BANK STACK
# Two pairs, flush with the south edge and the east strip. In a pair the west macro (bits 0 to 255) has its pins
# west and the east macro (bits 256 to 511) has them east. The upper pair is mirrored about X, so that the four
# clock pins, at the top edge of an unflipped macro, and the address and control pins meet at the stack's middle.
# The pairs stand a few tracks apart, since each moves by up to one track for its pins.
set stack_right [snap [expr {$core_right - $east_strip}] $site_width]
set stack_left [expr {$stack_right - 2 * $bank_width}]
set upper_bottom [expr {$core_bottom + $bank_height + $pair_gap}]
set ordered {}
foreach pattern $bank_order {
  set found [lsearch -all -inline -glob $banks $pattern]
  if {[llength $found] != 1} {
    error "bank pattern $pattern matches [llength $found] banks"
  }
  lappend ordered [lindex $found 0]
}
lassign $ordered lower_west lower_east upper_west upper_east
foreach name [list $lower_west $lower_east $upper_west $upper_east] \
        left [list $stack_left [expr {$stack_left + $bank_width}] $stack_left [expr {$stack_left + $bank_width}]] \
        bottom [list $core_bottom $core_bottom $upper_bottom $upper_bottom] orient {R0 MY MX R180} {
  place_macro -macro_name $name -location [list $left $bottom] -orientation $orient -exact
}

# TAG COLUMN
# West of the bank channel, from the north edge down: the register file flush north, the prefetch copy toward the
# filter and queue, then the demand copy toward the demand path, with the level's gaps between them. A way's two
# halves abut, lower half first; stacked tags stand two M4 tracks apart, as in tpf. What is left of the height
# lies under the demand copy.
set tag_left [snap [expr {$stack_left - $bank_channel - $tag_width}] $site_width]
set table_bottom [expr {$core_top - $table_height}]
place_macro -macro_name [lindex $tables 0] -location [list $tag_left $table_bottom] -orientation R0 -exact

set column_height [expr {8 * $tag_height + 7 * $tag_gap}]
set prefetch_bottom [expr {floor(($table_bottom - $table_gap - $column_height) / $row_height) * $row_height}]
set demand_bottom [expr {floor(($prefetch_bottom - $copy_gap - $column_height) / $row_height) * $row_height}]
if {$demand_bottom < $core_bottom} {
  error "the tag copies and the register file do not fit one column with their gaps"
}
foreach column [list $demand_tags $prefetch_tags] bottom [list $demand_bottom $prefetch_bottom] {
  foreach name $column {
    place_macro -macro_name $name -location [list $tag_left $bottom] -orientation R0 -exact
    set bottom [expr {$bottom + $tag_height + $tag_gap}]
  }
}

set channels [list \
  east_strip [expr {$core_right - $stack_right}] \
  bank_channel [expr {$stack_left - $tag_left - $tag_width}] \
  west_of_tags [expr {$tag_left - $core_left}] \
  between_tags [expr {$prefetch_bottom - $demand_bottom - $column_height}] \
  under_table [expr {$table_bottom - $prefetch_bottom - $column_height}]]
set channel_budgets [list east_strip $east_strip_budget bank_channel $bank_channel_budget west_of_tags $west_logic_budget]
puts [format "floor under_tags %6.2f um" [expr {$demand_bottom - $core_bottom}]]
puts [format "floor over_stack %6.2f um" [expr {$core_top - $upper_bottom - $bank_height}]]

# FAR CORNER
# No cell stands farther from the clock entry than the sink distance of the value set (Manhattan), so that the
# tree's insertion stays within the specification's budget. Each row ends where its top edge meets that distance,
# and rows wholly beyond it go, so the corner gets neither cells nor taps.
set entry_x [expr {$core_left + $clock_pin_offset}]
set dbu [$block getDbUnitsPerMicron]
set trimmed 0
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set top [expr {[$box yMax] / double($dbu)}]
  set reach [expr {$sink_distance_limit + $entry_x - $top}]
  if {[$box xMax] / double($dbu) <= $reach} {
    continue
  }
  set site [$row getSite]
  set spacing [$row getSpacing]
  lassign [$row getOrigin] origin_x origin_y
  set sites [expr {int(floor(($reach * $dbu - $origin_x) / $spacing))}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites <= 0} {
    incr removed
    continue
  }
  odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites $spacing
  incr trimmed
}
puts [format "far corner: %d rows shortened and %d removed beyond %.0f um of the clock entry" $trimmed $removed \
  $sink_distance_limit]
