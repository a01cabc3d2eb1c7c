source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/checks.tcl
set build $::env(LAYOUT_BUILD)
read_db $build/floorplan.odb

source $::env(FLOW_DIR)/pdn_grid.tcl

# CHECK
global_connect
check_supplies
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
foreach net [list $power_net $ground_net] {
  check_power_grid -net $net
}

write_db $build/pdn.odb
