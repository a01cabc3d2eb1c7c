source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
set build $::env(LAYOUT_BUILD)
set trial $::env(GRID_TRIAL_DIR)
file mkdir $trial
read_db $build/place.odb

# TRIAL SETTINGS
# A trial file overrides grid settings, so that grids are compared on one placement.
if {[info exists ::env(GRID_TRIAL_SETTINGS)] && $::env(GRID_TRIAL_SETTINGS) ne ""} {
  source $::env(GRID_TRIAL_SETTINGS)
}

# GRID
pdngen -ripup
source $::env(FLOW_DIR)/pdn_grid.tcl
global_connect

# RESISTANCE
# Sign-off's sheet and cut resistances, since the platform leaves M8 and M9 at zero.
set tech [ord::get_db_tech]
dict for {layer ohms} $ir_resistance {
  [$tech findLayer $layer] setResistance $ohms
}

# POWER
# Instance power of the last sign-off workload where given, with each macro's fixed power added.
set block [ord::get_db_block]
set powered 0
if {[info exists ::env(GRID_TRIAL_POWER)] && [file exists $::env(GRID_TRIAL_POWER)]} {
  set stream [open $::env(GRID_TRIAL_POWER)]
  gets $stream
  while {[gets $stream line] >= 0} {
    lassign [split $line \t] name master internal switching leakage total
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    if {[dict exists $macro_power_mw $master]} {
      set total [expr {$total + [dict get $macro_power_mw $master] * 1e-3}]
    }
    set_pdnsim_inst_power -inst $name -power $total
    incr powered
  }
  close $stream
}
puts "grid trial: $powered instances given workload power"

# DROP
set_pdnsim_net_voltage -net $power_net -voltage $ir_supply
set_pdnsim_net_voltage -net $ground_net -voltage 0
foreach net [list $power_net $ground_net] {
  analyze_power_grid -net $net -source_type FULL -voltage_file $trial/$net.voltage.csv -enable_em -em_outfile $trial/$net.current.csv
}

# ROUTABILITY
if {[info exists ::env(GRID_TRIAL_ROUTE)] && $::env(GRID_TRIAL_ROUTE)} {
  set_routing_layers -signal $signal_min_layer-$signal_max_layer
  global_route -allow_congestion -verbose -congestion_report_file $trial/congestion.rpt
  report_wire_length -net * -global_route -summary
}
write_db $trial/grid.odb
