source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/checks.tcl
set build $::env(LAYOUT_BUILD)
read_db $build/scan.odb
read_sdc $::env(LAYOUT_SDC)
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_min_layer-$signal_max_layer

# INPUT CHECKS
check_macros
check_supplies
check_constraints 0

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SPARE CELLS
# A level with a spare plan places its groups here, before the chains are stitched and the tree is built.
if {[info exists spare_grid]} {
  source $::env(FLOW_DIR)/spares.tcl
}

# SCAN CHAINS
source $::env(FLOW_DIR)/scan_stitch.tcl

# PINS
# A level that takes the pins of another layout places each one exactly where that layout has it.
if {[info exists ::env(PIN_SOURCE)] && $::env(PIN_SOURCE) ne ""} {
  source $build/pins.tcl
} elseif {[info exists released_pins]} {
  source $released_pins
} else {
  place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers -corner_avoidance 2
}

# INCREMENTAL PLACEMENT
global_placement -incremental -timing_driven -density $place_density

# REPAIR
# Every mode holds the mode ports by case analysis, which hides the slew of their buffer trees from repair, so the
# case analysis is lifted while the design is repaired.
estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer
foreach port $mode_ports {
  unset_case_analysis [get_ports $port]
}
repair_design
foreach port $mode_ports {
  set_case_analysis 0 [get_ports $port]
}

# DETAILED PLACEMENT
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

# OUTPUT CHECKS
global_connect
check_supplies
check_macros
check_constraints

write_db $build/place.odb
write_def $build/place.def
write_verilog $build/place.v
