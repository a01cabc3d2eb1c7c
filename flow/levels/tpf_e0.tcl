# PERIOD AND OUTLINE
source constraints/tpf_e0_values.sdc

# CELLS
# As tpf_b0: repair may use SLVT logic cells, and the revised kit has no SLVT flop, latch or clock gate.
set dont_use_cells {DFFHQx4_* DFFLQ* SDF*_R DFF*_R ICG*_R}

# FLOORPLAN
# The core follows from the die target, not from the netlist, and every channel is held to its budget.
unset frozen_core
set core_utilization $start_utilization
set east_strip [expr {$channel_budget + 0.03}]    ;# rounding to the site grid takes up to half a site
set bank_channel [expr {$channel_budget + 0.03}]
set tag_channel [expr {$channel_budget + 0.1}]   ;# the tags move sideways by up to one track for their pins
set tag_floor 16.0
set table_gap 16.0
set max_placed_utilization 0.72

# PLACEMENT GATE
set setup_target_ps [expr {-0.05 * $core_period}]

# STATIC DROP
set macro_power_mw [dict map {master power} $macro_power_mw {expr {$power * $macro_power_period / $core_period}}]

# SPARE CELLS
# tpf_b0's plan with a second NAND2 in every group, on an 8 x 6 grid over the smaller core.
set spare_grid {8 6}
set spare_flop SDFHx1_ASAP7_75t_L
set spare_group_cells [list \
  tie TIELOx1_ASAP7_75t_R inv0 INVx2_ASAP7_75t_R inv1 INVx2_ASAP7_75t_R nand2 NAND2x1_ASAP7_75t_R \
  nand2b NAND2x1_ASAP7_75t_R nor2 NOR2x1_ASAP7_75t_R aoi22 AOI22x1_ASAP7_75t_R oai22 OAI22x1_ASAP7_75t_R \
  ao22 AO22x1_ASAP7_75t_R xor2 XOR2x1_ASAP7_75t_R buf2 BUFx2_ASAP7_75t_R buf6 BUFx6f_ASAP7_75t_R dff $spare_flop]
set spare_apb_pattern {u_apb_bridge*}
set spare_apb_flops 3

# SIZING AFTER CLOSURE
set size_setup_margin 50.0   ;# ps of setup slack at the slow corner that downsizing leaves on every path
