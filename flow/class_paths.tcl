source $::env(FLOW_DIR)/settings.tcl
set platform $::env(PLATFORM_DIR)
set run $::env(PATHS_RUN)
set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)

# LIBRARIES
# Sign-off times with its own copies of some kit views (the clock gates' arcs without their conditions), so
# those copies are read where the run holds them.
foreach group $liberty_groups {
  foreach vt $vt_flavours {
    set view [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]] 0]
    set copy $run/liberty[regsub {\.gz$} [file normalize $view] ""]
    if {[file exists $copy]} {
      set view $copy
    }
    read_liberty $view
  }
}
foreach macro $macro_masters {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# LAYOUT AND PARASITICS
read_verilog $run/layout/final.v
link_design $top
read_spef $run/parasitics/$corner.spef

# The constraints as sign-off read them are written in ns and fF.
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $run/timing/$mode/$corner/effective.sdc

# WORST PATHS

# PATHS BY CLASS
# The worst setup path into each class of endpoints that revision B1 touches or sits beside.
set classes {
  "candidate blocks"   {u_stream_pred.cand_b*}
  "Q2 forwarding"      {u_stream_pred.q3_prior_conf*}
  "Q3 match"           {u_stream_pred.q3_match*}
  "capped confidence"  {u_stream_pred.q4_conf*}
  "register read data" {u_regs.cfg_rdata*}
}
# A level may name its own classes in a file of its own (PATHS_CLASSES).
if {[info exists ::env(PATHS_CLASSES)] && $::env(PATHS_CLASSES) ne ""} {
  source $::env(PATHS_CLASSES)
}
set table [open $::env(PATHS_TABLE) w]
foreach {name pattern} $classes {
  set ends [get_pins -quiet $pattern/D]
  # A class of clock gates ends at their enables.
  if {![llength $ends]} {
    set ends [get_pins -quiet $pattern/ENA]
  }
  if {[llength $ends] == 0} {
    error "no endpoint for $name ($pattern)"
  }
  set path [lindex [find_timing_paths -to $ends -path_delay max -group_path_count 1 -sort_by_slack] 0]
  set slack [expr {[get_property $path slack] * 1000.0}]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $table [format "%s\t%.1f\t%s\t%s" $name $slack $start $end]
  puts [format "%-20s %7.1f ps  %s -> %s" $name $slack $start $end]
}
close $table
