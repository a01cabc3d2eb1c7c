source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/checks.tcl
set build $::env(LAYOUT_BUILD)
# A level with an ECO stage after routing finishes its database.
read_db $build/[expr {[info exists ::env(FINISH_FROM)] && $::env(FINISH_FROM) ne "" ? $::env(FINISH_FROM) : "route"}].odb
source $::env(FLOW_DIR)/modes.tcl
source $platform/setRC.tcl

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies
check_macros

# HAND-OFF
# The database and DEF are written before extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# EXTRACTED TIMING
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach scene [concat [dict keys $corners] [lmap corner [dict keys $corners] {string cat shift_ $corner}]] {
  puts "scene $scene"
  report_checks -scenes $scene -path_delay min_max -format end -group_path_count 1 -digits 1
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew
report_design_area
