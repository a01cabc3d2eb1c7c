source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/checks.tcl
set build $::env(LAYOUT_BUILD)
read_db $build/route.odb
read_sdc $build/cts.sdc

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies
check_macros

# HAND-OFF
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_sdc $build/final.sdc
