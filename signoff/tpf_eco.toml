include = "signoff/tpf_eco.limits.toml"
design = "design.json"
patience = 3

[vars]
layout = "build/eco"
start = "build/layout"
kit = "build/kit"

[files]
synth = "build/synth/tpf.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# FROZEN DATABASE
# 31 gates of the frozen netlist have a function that the revised kit offers in no allowed drive (A2O1A1I, AOI311,
# AOI32, OAI311 and OAI32), and each is rebuilt from two allowed cells. The registers behind them change their logic
# in structure only, and the equivalence checks prove them. The list below is copied from build/eco/split_fanout.txt,
# which make eco writes, and must be copied again when the frozen netlist changes.
[frozen]
start = "$start/final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]
except = [
  "g_lane[0].u_addr_gen.a1_mip_terms",
  "g_lane[0].u_addr_gen.a1_single_tiles",
  "g_lane[0].u_addr_gen.a2_block_offset",
  "g_lane[1].u_addr_gen.a1_mip_terms",
  "g_lane[1].u_addr_gen.a1_single_tiles",
  "g_lane[1].u_addr_gen.a2_block_offset",
  "g_lane[2].u_addr_gen.a1_mip_terms",
  "g_lane[2].u_addr_gen.a1_single_tiles",
  "g_lane[2].u_addr_gen.a2_block_offset",
  "u_dup_filter.buffer_head",
  "u_dup_filter.buffer_head_valid",
  "u_dup_filter.buffer_tail",
  "u_dup_filter.buffer_tail_valid",
  "u_dup_filter.cam_pointer",
  "u_dup_filter.cam_valid",
  "u_dup_filter.ev_alloc",
  "u_dup_filter.ev_drop_count",
  "u_dup_filter.f2_valid",
  "u_dup_filter.f3_evict_valid",
  "u_dup_filter.f3_no_victim",
  "u_dup_filter.f3_valid",
  "u_dup_filter.f3_way",
  "u_dup_filter.fifo_count",
  "u_dup_filter.fifo_head",
  "u_dup_filter.g_cam[0].addr",
  "u_dup_filter.g_cam[10].addr",
  "u_dup_filter.g_cam[11].addr",
  "u_dup_filter.g_cam[12].addr",
  "u_dup_filter.g_cam[13].addr",
  "u_dup_filter.g_cam[14].addr",
  "u_dup_filter.g_cam[15].addr",
  "u_dup_filter.g_cam[1].addr",
  "u_dup_filter.g_cam[2].addr",
  "u_dup_filter.g_cam[3].addr",
  "u_dup_filter.g_cam[4].addr",
  "u_dup_filter.g_cam[5].addr",
  "u_dup_filter.g_cam[6].addr",
  "u_dup_filter.g_cam[7].addr",
  "u_dup_filter.g_cam[8].addr",
  "u_dup_filter.g_cam[9].addr",
  "u_dup_filter.g_fifo[0].candidate",
  "u_dup_filter.g_fifo[1].candidate",
  "u_dup_filter.g_fifo[2].candidate",
  "u_dup_filter.g_fifo[3].candidate",
  "u_dup_filter.round_robin[0]",
  "u_dup_filter.round_robin[10]",
  "u_dup_filter.round_robin[11]",
  "u_dup_filter.round_robin[12]",
  "u_dup_filter.round_robin[13]",
  "u_dup_filter.round_robin[14]",
  "u_dup_filter.round_robin[15]",
  "u_dup_filter.round_robin[16]",
  "u_dup_filter.round_robin[17]",
  "u_dup_filter.round_robin[18]",
  "u_dup_filter.round_robin[19]",
  "u_dup_filter.round_robin[1]",
  "u_dup_filter.round_robin[20]",
  "u_dup_filter.round_robin[21]",
  "u_dup_filter.round_robin[22]",
  "u_dup_filter.round_robin[23]",
  "u_dup_filter.round_robin[24]",
  "u_dup_filter.round_robin[25]",
  "u_dup_filter.round_robin[26]",
  "u_dup_filter.round_robin[27]",
  "u_dup_filter.round_robin[28]",
  "u_dup_filter.round_robin[29]",
  "u_dup_filter.round_robin[2]",
  "u_dup_filter.round_robin[30]",
  "u_dup_filter.round_robin[31]",
  "u_dup_filter.round_robin[32]",
  "u_dup_filter.round_robin[33]",
  "u_dup_filter.round_robin[34]",
  "u_dup_filter.round_robin[35]",
  "u_dup_filter.round_robin[36]",
  "u_dup_filter.round_robin[37]",
  "u_dup_filter.round_robin[38]",
  "u_dup_filter.round_robin[39]",
  "u_dup_filter.round_robin[3]",
  "u_dup_filter.round_robin[40]",
  "u_dup_filter.round_robin[41]",
  "u_dup_filter.round_robin[42]",
  "u_dup_filter.round_robin[43]",
  "u_dup_filter.round_robin[44]",
  "u_dup_filter.round_robin[45]",
  "u_dup_filter.round_robin[46]",
  "u_dup_filter.round_robin[47]",
  "u_dup_filter.round_robin[48]",
  "u_dup_filter.round_robin[49]",
  "u_dup_filter.round_robin[4]",
  "u_dup_filter.round_robin[50]",
  "u_dup_filter.round_robin[51]",
  "u_dup_filter.round_robin[52]",
  "u_dup_filter.round_robin[53]",
  "u_dup_filter.round_robin[54]",
  "u_dup_filter.round_robin[55]",
  "u_dup_filter.round_robin[56]",
  "u_dup_filter.round_robin[57]",
  "u_dup_filter.round_robin[58]",
  "u_dup_filter.round_robin[59]",
  "u_dup_filter.round_robin[5]",
  "u_dup_filter.round_robin[60]",
  "u_dup_filter.round_robin[61]",
  "u_dup_filter.round_robin[62]",
  "u_dup_filter.round_robin[63]",
  "u_dup_filter.round_robin[6]",
  "u_dup_filter.round_robin[7]",
  "u_dup_filter.round_robin[8]",
  "u_dup_filter.round_robin[9]",
  "u_issue_queue.alloc_cancel_seen",
  "u_issue_queue.cancel_seen",
  "u_issue_queue.g_slot[0].addr",
  "u_issue_queue.g_slot[0].desc",
  "u_issue_queue.g_slot[0].sidx",
  "u_issue_queue.g_slot[0].way",
  "u_issue_queue.g_slot[10].addr",
  "u_issue_queue.g_slot[10].desc",
  "u_issue_queue.g_slot[10].sidx",
  "u_issue_queue.g_slot[10].way",
  "u_issue_queue.g_slot[11].addr",
  "u_issue_queue.g_slot[11].desc",
  "u_issue_queue.g_slot[11].sidx",
  "u_issue_queue.g_slot[11].way",
  "u_issue_queue.g_slot[12].addr",
  "u_issue_queue.g_slot[12].desc",
  "u_issue_queue.g_slot[12].sidx",
  "u_issue_queue.g_slot[12].way",
  "u_issue_queue.g_slot[13].addr",
  "u_issue_queue.g_slot[13].desc",
  "u_issue_queue.g_slot[13].sidx",
  "u_issue_queue.g_slot[13].way",
  "u_issue_queue.g_slot[14].addr",
  "u_issue_queue.g_slot[14].desc",
  "u_issue_queue.g_slot[14].sidx",
  "u_issue_queue.g_slot[14].way",
  "u_issue_queue.g_slot[15].addr",
  "u_issue_queue.g_slot[15].desc",
  "u_issue_queue.g_slot[15].sidx",
  "u_issue_queue.g_slot[15].way",
  "u_issue_queue.g_slot[16].addr",
  "u_issue_queue.g_slot[16].desc",
  "u_issue_queue.g_slot[16].sidx",
  "u_issue_queue.g_slot[16].way",
  "u_issue_queue.g_slot[17].addr",
  "u_issue_queue.g_slot[17].desc",
  "u_issue_queue.g_slot[17].sidx",
  "u_issue_queue.g_slot[17].way",
  "u_issue_queue.g_slot[18].addr",
  "u_issue_queue.g_slot[18].desc",
  "u_issue_queue.g_slot[18].sidx",
  "u_issue_queue.g_slot[18].way",
  "u_issue_queue.g_slot[19].addr",
  "u_issue_queue.g_slot[19].desc",
  "u_issue_queue.g_slot[19].sidx",
  "u_issue_queue.g_slot[19].way",
  "u_issue_queue.g_slot[1].addr",
  "u_issue_queue.g_slot[1].desc",
  "u_issue_queue.g_slot[1].sidx",
  "u_issue_queue.g_slot[1].way",
  "u_issue_queue.g_slot[20].addr",
  "u_issue_queue.g_slot[20].desc",
  "u_issue_queue.g_slot[20].sidx",
  "u_issue_queue.g_slot[20].way",
  "u_issue_queue.g_slot[21].addr",
  "u_issue_queue.g_slot[21].desc",
  "u_issue_queue.g_slot[21].sidx",
  "u_issue_queue.g_slot[21].way",
  "u_issue_queue.g_slot[22].addr",
  "u_issue_queue.g_slot[22].desc",
  "u_issue_queue.g_slot[22].sidx",
  "u_issue_queue.g_slot[22].way",
  "u_issue_queue.g_slot[23].addr",
  "u_issue_queue.g_slot[23].desc",
  "u_issue_queue.g_slot[23].sidx",
  "u_issue_queue.g_slot[23].way",
  "u_issue_queue.g_slot[24].addr",
  "u_issue_queue.g_slot[24].desc",
  "u_issue_queue.g_slot[24].sidx",
  "u_issue_queue.g_slot[24].way",
  "u_issue_queue.g_slot[25].addr",
  "u_issue_queue.g_slot[25].desc",
  "u_issue_queue.g_slot[25].sidx",
  "u_issue_queue.g_slot[25].way",
  "u_issue_queue.g_slot[26].addr",
  "u_issue_queue.g_slot[26].desc",
  "u_issue_queue.g_slot[26].sidx",
  "u_issue_queue.g_slot[26].way",
  "u_issue_queue.g_slot[27].addr",
  "u_issue_queue.g_slot[27].desc",
  "u_issue_queue.g_slot[27].sidx",
  "u_issue_queue.g_slot[27].way",
  "u_issue_queue.g_slot[28].addr",
  "u_issue_queue.g_slot[28].desc",
  "u_issue_queue.g_slot[28].sidx",
  "u_issue_queue.g_slot[28].way",
  "u_issue_queue.g_slot[29].addr",
  "u_issue_queue.g_slot[29].desc",
  "u_issue_queue.g_slot[29].sidx",
  "u_issue_queue.g_slot[29].way",
  "u_issue_queue.g_slot[2].addr",
  "u_issue_queue.g_slot[2].desc",
  "u_issue_queue.g_slot[2].sidx",
  "u_issue_queue.g_slot[2].way",
  "u_issue_queue.g_slot[30].addr",
  "u_issue_queue.g_slot[30].desc",
  "u_issue_queue.g_slot[30].sidx",
  "u_issue_queue.g_slot[30].way",
  "u_issue_queue.g_slot[31].addr",
  "u_issue_queue.g_slot[31].desc",
  "u_issue_queue.g_slot[31].sidx",
  "u_issue_queue.g_slot[31].way",
  "u_issue_queue.g_slot[3].addr",
  "u_issue_queue.g_slot[3].desc",
  "u_issue_queue.g_slot[3].sidx",
  "u_issue_queue.g_slot[3].way",
  "u_issue_queue.g_slot[4].addr",
  "u_issue_queue.g_slot[4].desc",
  "u_issue_queue.g_slot[4].sidx",
  "u_issue_queue.g_slot[4].way",
  "u_issue_queue.g_slot[5].addr",
  "u_issue_queue.g_slot[5].desc",
  "u_issue_queue.g_slot[5].sidx",
  "u_issue_queue.g_slot[5].way",
  "u_issue_queue.g_slot[6].addr",
  "u_issue_queue.g_slot[6].desc",
  "u_issue_queue.g_slot[6].sidx",
  "u_issue_queue.g_slot[6].way",
  "u_issue_queue.g_slot[7].addr",
  "u_issue_queue.g_slot[7].desc",
  "u_issue_queue.g_slot[7].sidx",
  "u_issue_queue.g_slot[7].way",
  "u_issue_queue.g_slot[8].addr",
  "u_issue_queue.g_slot[8].desc",
  "u_issue_queue.g_slot[8].sidx",
  "u_issue_queue.g_slot[8].way",
  "u_issue_queue.g_slot[9].addr",
  "u_issue_queue.g_slot[9].desc",
  "u_issue_queue.g_slot[9].sidx",
  "u_issue_queue.g_slot[9].way",
  "u_issue_queue.older",
  "u_issue_queue.slot_discard",
  "u_issue_queue.slot_dtag_done",
  "u_issue_queue.slot_live",
  "u_issue_queue.slot_sent",
  "u_quad_intake.q2_x_axis_step_x",
  "u_quad_intake.q2_x_axis_step_y",
  "u_quad_intake.q2_y_axis_step_x",
  "u_quad_intake.q2_y_axis_step_y",
  "u_quad_intake.q3_step_x",
  "u_quad_intake.q3_step_y",
  "u_stage_tags.g_way[0].u_prefetch_tag.u_macro",
  "u_stage_tags.g_way[1].u_prefetch_tag.u_macro",
  "u_stage_tags.g_way[2].u_prefetch_tag.u_macro",
  "u_stage_tags.g_way[3].u_prefetch_tag.u_macro",
  "u_stage_tags.line_valid",
  "u_stream_pred.q2_stored_valid",
]
reason = "registers behind the 31 gates rebuilt from two allowed cells, whose function the revised kit has in no allowed drive"

# CORNERS
# The revised kit times every corner, and its SLVT sequential library is left out because it holds no cell. The cells
# that it dropped are read as well, from Liberty that the ECO writes, because the frozen start still holds them. The
# ECO netlist has none of them, which banned-cells checks.
[[corner]]
name = "SS"
role = "slow"
rcx = "$kit/rcx_patterns.rules"
lib = [
  "$kit/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz",
]
extra_lib = [
  "$layout/dropped_liberty/dropped_asap7sc7p5t_AO_LVT_SS_nldm_211120.lib",
  "$layout/dropped_liberty/dropped_asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib",
  "$layout/dropped_liberty/dropped_asap7sc7p5t_OA_LVT_SS_nldm_211120.lib",
  "$layout/dropped_liberty/dropped_asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib",
  "$layout/dropped_liberty/dropped_asap7sc7p5t_AO_RVT_SS_nldm_211120.lib",
  "$layout/dropped_liberty/dropped_asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib",
  "$layout/dropped_liberty/dropped_asap7sc7p5t_OA_RVT_SS_nldm_211120.lib",
  "$layout/dropped_liberty/dropped_asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib",
  "$layout/dropped_liberty/dropped_asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib",
  "$layout/dropped_liberty/dropped_asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib",
  "$layout/dropped_liberty/dropped_asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib",
  "$layout/dropped_liberty/dropped_asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib",
  "$layout/dropped_liberty/dropped_asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib",
]

[[corner]]
name = "TT"
role = "typical"
rcx = "$kit/rcx_patterns.rules"
lib = [
  "$kit/lib/NLDM/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_LVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_AO_SLVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_SLVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib.gz",
]
extra_lib = [
  "$layout/dropped_liberty/dropped_asap7sc7p5t_AO_LVT_TT_nldm_211120.lib",
  "$layout/dropped_liberty/dropped_asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib",
  "$layout/dropped_liberty/dropped_asap7sc7p5t_OA_LVT_TT_nldm_211120.lib",
  "$layout/dropped_liberty/dropped_asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib",
  "$layout/dropped_liberty/dropped_asap7sc7p5t_AO_RVT_TT_nldm_211120.lib",
  "$layout/dropped_liberty/dropped_asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib",
  "$layout/dropped_liberty/dropped_asap7sc7p5t_OA_RVT_TT_nldm_211120.lib",
  "$layout/dropped_liberty/dropped_asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib",
  "$layout/dropped_liberty/dropped_asap7sc7p5t_AO_SLVT_TT_nldm_211120.lib",
  "$layout/dropped_liberty/dropped_asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib",
  "$layout/dropped_liberty/dropped_asap7sc7p5t_OA_SLVT_TT_nldm_211120.lib",
  "$layout/dropped_liberty/dropped_asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib",
  "$layout/dropped_liberty/dropped_asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib",
]

[[corner]]
name = "FF"
role = "fast"
rcx = "$kit/rcx_patterns.rules"
lib = [
  "$kit/lib/NLDM/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_RVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib.gz",
]
extra_lib = [
  "$layout/dropped_liberty/dropped_asap7sc7p5t_AO_LVT_FF_nldm_211120.lib",
  "$layout/dropped_liberty/dropped_asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib",
  "$layout/dropped_liberty/dropped_asap7sc7p5t_OA_LVT_FF_nldm_211120.lib",
  "$layout/dropped_liberty/dropped_asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib",
  "$layout/dropped_liberty/dropped_asap7sc7p5t_AO_RVT_FF_nldm_211120.lib",
  "$layout/dropped_liberty/dropped_asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib",
  "$layout/dropped_liberty/dropped_asap7sc7p5t_OA_RVT_FF_nldm_211120.lib",
  "$layout/dropped_liberty/dropped_asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib",
  "$layout/dropped_liberty/dropped_asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib",
  "$layout/dropped_liberty/dropped_asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib",
  "$layout/dropped_liberty/dropped_asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib",
  "$layout/dropped_liberty/dropped_asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib",
  "$layout/dropped_liberty/dropped_asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib",
]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tpf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tpf_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"

# The scan ports are static in functional mode. They keep budgets there so that the first and last flop of every
# chain are constrained: half a core_clk period for the core chains, and the APB budget for chain 0.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["quad_data[0]", "quad_data[1]", "quad_data[2]", "quad_data[3]", "quad_data[4]", "quad_data[5]", "quad_data[6]", "quad_data[7]", "quad_data[20]", "quad_data[21]", "quad_data[22]", "quad_data[23]", "quad_data[24]", "quad_data[25]", "quad_data[26]", "quad_data[27]", "quad_data[28]", "quad_data[29]", "quad_data[48]", "quad_data[49]", "quad_data[50]", "quad_data[51]", "quad_data[52]", "quad_data[53]", "quad_data[54]", "quad_data[55]", "quad_data[56]", "quad_data[57]", "quad_data[148]", "quad_data[149]", "quad_data[150]", "quad_data[151]"]
reason = "quad fields that the prefetcher does not use: the sequence number, the texel fractions and the texel bits below one block of U and V, and the LOD fraction"

# POWER
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.meta", "u_core_reset_sync.stable"]
modes = ["func"]
reason = "the core reset asserts asynchronously and is released through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_apb_reset_sync.meta", "u_apb_reset_sync.stable"]
modes = ["func"]
reason = "the APB reset asserts asynchronously and is released through its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_presetn"]
modes = ["shift"]
reason = "in shift mode the reset ports bypass the synchronizers, and both resets are held inactive while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.cfg_req", "u_regs.cfg_ack", "u_regs.core_alive"]
reason = "the request and acknowledge levels of the four-phase APB handshake, and the core's out-of-reset level, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.cfg_addr", "u_apb_bridge.cfg_wdata", "u_apb_bridge.cfg_write"]
reason = "held stable from before the request rises until the acknowledge has been seen; the core reads them only after its request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg_rdata", "u_regs.cfg_err"]
reason = "held from the acknowledge until the request falls; the bridge loads them only when its acknowledge synchronizer rises"

# FAULTS
# The ECO's own checks, each given the fault that it exists to find. A build step damages sign-off's copy of a built
# file in place, by a relative path, so the real build folder is never written.
[[fault]]
name = "xp33_gate_in_eco_netlist"
build = "python3 tests/faults/plant_banned_cell.py build/eco/final.v build/eco/final.v"
command = "make banned-cells BANNED_NETLIST=build/eco/final.v"
says = "FAIL banned-cells: 1 banned"
needs = ["build/eco/final.v"]

# -o keeps make from rebuilding the revised kit over the damaged copy.
[[fault]]
name = "banned_cell_left_in_kit"
build = "python3 tests/faults/restore_banned_cell.py $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz build/kit/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz build/kit/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz"
command = "make -o build/kit/setRC.tcl kit-compare"
says = "banned cells left"
needs = ["build/kit/*"]

# HAND-OFF VIEWS
# make eco-views-commit copies these from the views just built.
[[rebuilt]]
committed = "views/eco/tpf.lef"
built = "build/views-eco/tpf.lef"

[[rebuilt]]
committed = "views/eco/tpf_*.lib"
built = "build/views-eco/tpf_*.lib"
