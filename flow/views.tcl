source $::env(FLOW_DIR)/settings.tcl
set corner $::env(VIEW_CORNER)
set corners [list $corner [dict get $corner_processes $corner]]
source $::env(FLOW_DIR)/libraries.tcl
set build $::env(LAYOUT_BUILD)
set views $::env(VIEWS_BUILD)
read_db $build/final.odb
source $platform/setRC.tcl

# CONSTRAINTS WITHOUT DRIVERS
# A timing model would count the ports' driving cell into every arc, so its constraints leave that line out.
set source [open $::env(LAYOUT_SDC)]
set text [read $source]
close $source
set model_sdc $views/tpf_model_$corner.sdc
set sink [open $model_sdc w]
foreach line [split $text \n] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $sink $line
  }
}
close $sink
set ::clock_tree_built 1
read_sdc $model_sdc

# TIMING VIEWS
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $views/tpf_$corner.spef
write_timing_model -library_name tpf_$corner -cell_name $top $views/tpf_$corner.lib

# LAYOUT VIEWS
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/tpf.lef
  write_verilog $views/tpf.v
  read_sdc $::env(LAYOUT_SDC)
  write_sdc $views/tpf.sdc
}
