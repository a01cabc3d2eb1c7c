source $::env(FLOW_DIR)/eco.tcl
read_db $build/swap.odb
source $::env(FLOW_DIR)/modes.tcl
source $platform/setRC.tcl
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$signal_max_layer
start_summary 2_repair

# PARASITICS
# Nets that kept their wires are timed on the revised extraction, and the rest on their global routes.
estimate_parasitics -global_routing
read_spef $build/revised_rc.spef
report_eco_timing "before repair" $build/before_repair.rpt

# REPAIR
lassign [repair_round] changed touched
note "repair: $changed cells added or resized, $touched nets to route again"
report_eco_timing "after repair" $build/after_repair.rpt

write_db $build/repair.odb
