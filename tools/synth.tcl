set out_dir $::env(SYNTH_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

# LIBRARIES
# Slow corner only, from the level's kit. Flops and clock gates come from the LVT library alone, logic from all three
# threshold flavors.
set lib_dir $::env(SYNTH_KIT)/lib/NLDM
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}

# The SRAM views are in ns and pF, so they come after the cells that set the units.
# A level with other memories names them in SYNTH_MACROS.
set macros {fakeram_256x128 fakeram7_64x28 fakeregfile_128x64}
if {[info exists ::env(SYNTH_MACROS)] && $::env(SYNTH_MACROS) ne ""} {
  set macros $::env(SYNTH_MACROS)
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

# CELL CHOICE
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Scan flops are swapped in after the floorplan, and clock gates stand only where the RTL places them.
set_dont_use {SDF* ICG*}

# Every ASAP7 scan flop has QN only, so DFFHQx4 and DFFLQx4 (Q) have no scan twin. Barring them leaves
# DFFHQNx1..x3, each of which swaps one for one to SDFHx1..x3 with the same QN output.
set_dont_use {DFFHQx4_* DFFLQx4_*}

# DESIGN
read_rtl -top tpf {*}$argv

# Constant and equal registers stay, and every register holds the RTL value, so that sign-off can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay apart in name only, for the cell count by unit.
set_keep_hierarchy -all -across

# The reset bypass muxes stay the kit cells that the RTL places. Merged into the logic around it, the core one
# became an OA222 whose consensus term carried core_rst_n past its synchronizer.
set bypass_muxes [get_cells {u_core_reset_sync/u_bypass/u_mux u_apb_reset_sync/u_bypass/u_mux}]
if {[llength $bypass_muxes] != 2} {
  puts stderr "found [llength $bypass_muxes] reset bypass muxes, expected 2"
  exit 1
}
set_dont_touch $bypass_muxes

set_thread_count 4

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# SYNTHESIS
synthesize -stages $out_dir/stages

# REPORTS
report_results > $report_dir/results.txt
report_estimate > $report_dir/estimate.txt
report_cell_usage > $report_dir/cell_usage.txt
report_design_area > $report_dir/area.txt
report_worst_slack -max > $report_dir/worst_slack.txt
report_tns -max >> $report_dir/worst_slack.txt
report_checks -path_count 20 -group_path_count 5 > $report_dir/checks.txt

# Cells are counted under the unit instance that holds them, lanes apart.
set total 0
set slvt 0
set macros 0
set by_unit [dict create]
foreach cell [get_cells *] {
  incr total
  set master [get_property $cell ref_name]
  if {[get_property $cell is_macro]} { incr macros }
  if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
  set unit top
  regexp {^((?:g_lane\[\d+\][./])?u_\w+)[./]} [get_full_name $cell] -> unit
  dict incr by_unit $unit
}

set count_file [open $report_dir/cells_by_unit.txt w]
puts $count_file [format "%-28s %8s" unit cells]
foreach unit [lsort [dict keys $by_unit]] {
  puts $count_file [format "%-28s %8d" $unit [dict get $by_unit $unit]]
}
puts $count_file [format "%-28s %8d" total $total]
puts $count_file [format "%-28s %8d" "of which macros" $macros]
set slvt_share [expr {100.0 * $slvt / ($total - $macros)}]
puts $count_file [format "%-28s %8d (%.1f%% of standard cells)" SLVT $slvt $slvt_share]
close $count_file

# The limit is 32% SLVT, so a netlist over it is not written.
if {$slvt_share > 32.0} {
  puts stderr "SLVT share [format %.1f $slvt_share]% is over 32%"
  exit 1
}

write_netlist -flat -paths $out_dir/tpf.v
