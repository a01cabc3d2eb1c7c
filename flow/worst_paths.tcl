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
# Every path group gives its own worst paths, one an endpoint, so the worst of the design are among them.
set count 5
set table [open $::env(PATHS_TABLE) w]
foreach {check delay} {setup max hold min} {
  set ends [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] < $count} {
    error "$mode $corner: only [llength $ends] $check paths"
  }
  set paths {}
  foreach end [lrange $ends 0 [expr {$count - 1}]] {
    set points {}
    foreach point [get_property $end points] {
      lappend points [get_property $point pin] [get_property $point arrival]
    }
    set start [lindex $points 0]
    set pins [[$end path] pins]
    set clock_pin [lindex $pins [expr {[lsearch -exact $pins $start] + 1}]]
    lappend paths [list $start [get_property $end endpoint] [get_property $end slack] $clock_pin $points]
  }

  # An arrival asked of a pin frees the points of the paths found before, so the paths are read out first.
  foreach path $paths {
    lassign $path start endpoint slack clock_pin points

    # LAUNCH
    # The points begin at the register's output, and its clock pin follows that in the path's own pin list.
    # Their arrivals hold the clock latency even under set_max_delay -ignore_clock_latency, so the clock pin's
    # arrival is taken off in every case.
    set previous ""
    if {$clock_pin ne "" && ![$start is_top_level_port]} {
      set previous [get_property $clock_pin arrival_${delay}_rise]
    }

    # CELLS AND WIRES
    # The delay into a driver is the cell's, and the delay into a load is the wire's.
    set cells 0.0
    set wires 0.0
    foreach {pin arrival} $points {
      if {$previous ne ""} {
        if {[get_property $pin direction] eq ([$pin is_top_level_port] ? "input" : "output")} {
          set cells [expr {$cells + $arrival - $previous}]
        } else {
          set wires [expr {$wires + $arrival - $previous}]
        }
      }
      set previous $arrival
    }
    puts $table [join [list $mode $corner $check [get_full_name $start] [get_full_name $endpoint] $slack $cells $wires] \t]
  }
}
close $table
