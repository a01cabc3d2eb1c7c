# PERIOD AND OUTLINE
source constraints/tpf_d0_values.sdc

# MACROS
set macro_masters {fakeram7_256x256 fakeram7_64x28 fakeregfile_128x64}
set bank_master fakeram7_256x256
set bank_pattern {u_stage_banks*}
set bank_order {*pair*0*west* *pair*0*east* *pair*1*west* *pair*1*east*}   ;# lower pair, then upper
set macro_plan flow/levels/tpf_d0_macros.tcl

# CELLS
# As tpf_b0: repair may use SLVT logic cells, and the revised kit has no SLVT flop, latch or clock gate.
set dont_use_cells {DFFHQx4_* DFFLQ* SDF*_R DFF*_R ICG*_R}

# FLOORPLAN
# The outline was released with revision D, so the core keeps the value set's outline whatever the netlist's area;
# the floorplan script stops below any width budget.
set frozen_core $core_outline
set core_utilization $start_utilization
set east_strip $east_strip_budget
set bank_channel [expr {$bank_channel_budget + 0.1}]   ;# the tags move sideways by up to one track for their pins
set table_gap $tag_gap_height
set copy_gap $tag_gap_height
set pair_gap 0.192                     ;# two tracks after each pair's move onto the tracks
set max_placed_utilization 0.62

# CLOCK TREE
# The first tree had two more levels than tpf_c0's, with leaves of 19 registers on average against 23: the sparse
# west logic spreads the registers, so the leaf clusters filled up to their span before their count. The clusters
# may span more, and the leaves keep their count.
set tree_cluster_diameter 60

# The tree buffers that the macros hang on also get the strong tree buffer: on the first tree a BUFx4 that drove
# four tag macros' buffers took 52 ps, against about 30 for its peers.
set macro_parent_upsize 1

# The tree is nine levels deep over the larger die, each stage 30 to 50 ps at the slow corner, so the trunk and tree
# buffers are the SLVT ones (the clock gates stay LVT, as the revised kit has no SLVT gate).
set trunk_buffer BUFx24_ASAP7_75t_SL
set tree_buffer BUFx12f_ASAP7_75t_SL
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}

# LAST VIOLATIONS
set eco_rounds 3                       ;# ECO rounds on the routed database, at most

# PLACEMENT GATE
set setup_target_ps [expr {-0.05 * $core_period}]

# STATIC DROP
set macro_power_mw {fakeram7_256x256 10.0 fakeregfile_128x64 2.0 fakeram7_64x28 0.6}
set macro_power_mw [dict map {master power} $macro_power_mw {expr {$power * $macro_power_period / $core_period}}]

# SPARE CELLS
# tpf_c0's group of 13 cells on an 11 x 8 grid, about tpf_c0's pitch over the larger core.
set spare_grid {11 8}
set spare_flop SDFHx1_ASAP7_75t_L
set spare_group_cells [list \
  tie TIELOx1_ASAP7_75t_R inv0 INVx2_ASAP7_75t_R inv1 INVx2_ASAP7_75t_R nand2 NAND2x1_ASAP7_75t_R \
  nand2b NAND2x1_ASAP7_75t_R nor2 NOR2x1_ASAP7_75t_R aoi22 AOI22x1_ASAP7_75t_R oai22 OAI22x1_ASAP7_75t_R \
  ao22 AO22x1_ASAP7_75t_R xor2 XOR2x1_ASAP7_75t_R buf2 BUFx2_ASAP7_75t_R buf6 BUFx6f_ASAP7_75t_R dff $spare_flop]
set spare_apb_pattern {u_apb_bridge*}
set spare_apb_flops 3
