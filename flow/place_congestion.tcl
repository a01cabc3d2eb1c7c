source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
set build $::env(LAYOUT_BUILD)
read_db $build/place.odb
read_sdc $::env(LAYOUT_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$signal_max_layer

# GLOBAL ROUTE OF THE PLACEMENT
# Judges a placement before the clock tree: overflow by layer, the tightest area, and the guides for the map.
global_route -verbose -allow_congestion -guide_file $build/place_guides.txt \
  -congestion_report_file $build/place_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
