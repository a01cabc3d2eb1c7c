# PINS
# The frozen block keeps the pins of its release whatever the netlist, since every level and the GPU's floorplan take
# them from it.
set released_pins $::env(FLOW_DIR)/levels/tpf_pins.tcl
