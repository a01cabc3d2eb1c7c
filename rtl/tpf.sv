// Texture-block prefetcher of one texture processor.
module tpf #(
  parameter int LANES       = 3,
  parameter int SCAN_CHAINS = 32
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  input  logic                   apb_pclk,
  input  logic                   apb_presetn,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  input  logic                   quad_valid,
  output logic                   quad_ready,
  input  logic [159:0]           quad_data,

  input  logic                   dmd_req_valid,
  output logic                   dmd_req_ready,
  input  logic [31:0]            dmd_req_addr,
  input  logic [7:0]             dmd_req_tag,

  output logic                   dmd_rsp_valid,
  output logic                   dmd_rsp_hit,
  output logic [7:0]             dmd_rsp_tag,
  output logic [511:0]           dmd_rsp_data,

  output logic                   l2_req_valid,
  input  logic                   l2_req_ready,
  output logic [47:0]            l2_req_data,

  input  logic                   l2_fill_valid,
  input  logic [4:0]             l2_fill_id,
  input  logic [511:0]           l2_fill_data,
  output logic                   l2_fill_credit,

  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // RESETS
  logic core_rst_sync_n;
  logic apb_rst_sync_n;

  tpf_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_sync_n)
  );

  tpf_reset_sync u_apb_reset_sync (
    .clk       (apb_pclk),
    .rst_in_n  (apb_presetn),
    .scan_mode (scan_mode),
    .rst_out_n (apb_rst_sync_n)
  );

  // Scan chains are stitched in the layout flow.
  assign scan_out = '0;

  // REGISTERS AND APB
  logic        cfg_req;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_write;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        cfg_err;
  logic        core_alive;
  logic        apb_pready_q;

  logic              pf_en;
  logic              inv_pulse;
  logic [15:0][31:0] desc_base;
  logic [15:0][12:0] desc_cfg;
  logic              inv_busy;
  logic [5:0]        live_slots;
  logic [2:0]        fills_held;

  logic              ev_quad;
  logic [1:0]        ev_cand_count;
  logic [2:0]        ev_drop_count;
  logic              ev_alloc;
  logic              ev_issue;
  logic              ev_fill;
  logic              ev_hit;
  logic              ev_miss;
  logic [5:0]        ev_cancel_count;
  logic              ev_redirect;

  tpf_apb_bridge u_apb_bridge (
    .apb_pclk     (apb_pclk),
    .rst_n        (apb_rst_sync_n),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready_q),
    .apb_pslverr  (apb_pslverr),
    .cfg_req      (cfg_req),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_write    (cfg_write),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .cfg_err      (cfg_err),
    .core_alive   (core_alive)
  );

  assign apb_pready = apb_pready_q & apb_presetn;

  tpf_regs u_regs (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .test_en         (scan_en),
    .cfg_req         (cfg_req),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_write       (cfg_write),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .cfg_err         (cfg_err),
    .core_alive      (core_alive),
    .pf_en           (pf_en),
    .inv_pulse       (inv_pulse),
    .desc_base       (desc_base),
    .desc_cfg        (desc_cfg),
    .inv_busy        (inv_busy),
    .live_slots      (live_slots),
    .fills_held      (fills_held),
    .ev_quad         (ev_quad),
    .ev_cand_count   (ev_cand_count),
    .ev_drop_count   (ev_drop_count),
    .ev_alloc        (ev_alloc),
    .ev_issue        (ev_issue),
    .ev_fill         (ev_fill),
    .ev_hit          (ev_hit),
    .ev_miss         (ev_miss),
    .ev_cancel_count (ev_cancel_count),
    .ev_redirect     (ev_redirect)
  );

  // QUAD INTAKE
  logic        quad_ready_q;
  logic        q1_valid;
  logic [6:0]  q1_sidx;
  logic [3:0]  q1_tag;
  logic [3:0]  q1_desc;
  logic [3:0]  q1_lod;
  logic [17:0] q1_bx;
  logic [17:0] q1_by;
  logic [1:0]  q3_step_x;
  logic [1:0]  q3_step_y;

  tpf_quad_intake u_quad_intake (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .test_en    (scan_en),
    .quad_valid (quad_valid),
    .quad_ready (quad_ready_q),
    .quad_data  (quad_data),
    .q1_valid   (q1_valid),
    .q1_sidx    (q1_sidx),
    .q1_tag     (q1_tag),
    .q1_desc    (q1_desc),
    .q1_lod     (q1_lod),
    .q1_bx      (q1_bx),
    .q1_by      (q1_by),
    .q3_step_x  (q3_step_x),
    .q3_step_y  (q3_step_y),
    .ev_quad    (ev_quad)
  );

  assign quad_ready = quad_ready_q & core_rst_n;

  // STREAM PREDICTOR
  logic                    redirect_valid;
  logic [6:0]              redirect_sidx;
  logic [127:0][2:0]       stream_epoch;
  logic [LANES-1:0]        cand_valid;
  logic [LANES-1:0][19:0]  cand_bx;
  logic [LANES-1:0][19:0]  cand_by;
  logic [3:0]              cand_lod;
  logic [3:0]              cand_desc;
  logic [6:0]              cand_sidx;
  logic [2:0]              cand_epoch;

  tpf_stream_pred #(.LANES(LANES)) u_stream_pred (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .test_en        (scan_en),
    .pf_en          (pf_en),
    .q1_valid       (q1_valid),
    .q1_sidx        (q1_sidx),
    .q1_tag         (q1_tag),
    .q1_desc        (q1_desc),
    .q1_lod         (q1_lod),
    .q1_bx          (q1_bx),
    .q1_by          (q1_by),
    .q3_step_x      (q3_step_x),
    .q3_step_y      (q3_step_y),
    .redirect_valid (redirect_valid),
    .redirect_sidx  (redirect_sidx),
    .stream_epoch   (stream_epoch),
    .cand_valid     (cand_valid),
    .cand_bx        (cand_bx),
    .cand_by        (cand_by),
    .cand_lod       (cand_lod),
    .cand_desc      (cand_desc),
    .cand_sidx      (cand_sidx),
    .cand_epoch     (cand_epoch),
    .ev_redirect    (ev_redirect)
  );

  // ADDRESS LANES
  logic [LANES-1:0]       a_valid;
  logic [LANES-1:0][31:0] a_addr;
  logic [LANES-1:0][6:0]  a_sidx;
  logic [LANES-1:0][2:0]  a_epoch;
  logic [LANES-1:0][3:0]  a_desc;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    tpf_addr_gen u_addr_gen (
      .clk        (core_clk),
      .rst_n      (core_rst_sync_n),
      .test_en    (scan_en),
      .desc_base  (desc_base),
      .desc_cfg   (desc_cfg),
      .in_valid   (cand_valid[lane]),
      .in_bx      (cand_bx[lane]),
      .in_by      (cand_by[lane]),
      .in_lod     (cand_lod),
      .in_desc    (cand_desc),
      .in_sidx    (cand_sidx),
      .in_epoch   (cand_epoch),
      .out_valid  (a_valid[lane]),
      .out_addr   (a_addr[lane]),
      .out_sidx   (a_sidx[lane]),
      .out_epoch  (a_epoch[lane]),
      .out_desc   (a_desc[lane])
    );
  end

  always_comb begin
    ev_cand_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      ev_cand_count = ev_cand_count + 2'(a_valid[lane]);
    end
  end

  // DUPLICATE FILTER
  logic              pf_tag_en;
  logic              pf_tag_we;
  logic [5:0]        pf_tag_set;
  logic [3:0]        pf_tag_way_we;
  logic [27:0]       pf_tag_wdata;
  logic [3:0][27:0]  pf_tag_rdata;
  logic [255:0]      line_valid;
  logic              alloc_clr_valid;
  logic [7:0]        alloc_row;
  logic [5:0]        pq_set;
  logic [3:0]        pq_way_pending;
  logic              alloc_valid;
  logic [31:0]       alloc_addr;
  logic [1:0]        alloc_way;
  logic [6:0]        alloc_sidx;
  logic [3:0]        alloc_desc;
  logic [4:0]        alloc_slot;
  logic              queue_full;
  logic [1:0]        dwb_count;
  logic              dwb_valid;
  logic [5:0]        dwb_set;
  logic [1:0]        dwb_way;
  logic [27:0]       dwb_tag;
  logic [4:0]        dwb_slot;
  logic              dwb_pop;

  tpf_dup_filter #(.LANES(LANES)) u_dup_filter (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .test_en         (scan_en),
    .inv_pulse       (inv_pulse),
    .in_valid        (a_valid),
    .in_addr         (a_addr),
    .in_sidx         (a_sidx),
    .in_epoch        (a_epoch),
    .in_desc         (a_desc),
    .stream_epoch    (stream_epoch),
    .pf_tag_en       (pf_tag_en),
    .pf_tag_we       (pf_tag_we),
    .pf_tag_set      (pf_tag_set),
    .pf_tag_way_we   (pf_tag_way_we),
    .pf_tag_wdata    (pf_tag_wdata),
    .pf_tag_rdata    (pf_tag_rdata),
    .line_valid      (line_valid),
    .alloc_clr_valid (alloc_clr_valid),
    .alloc_row       (alloc_row),
    .pq_set          (pq_set),
    .pq_way_pending  (pq_way_pending),
    .alloc_valid     (alloc_valid),
    .alloc_addr      (alloc_addr),
    .alloc_way       (alloc_way),
    .alloc_sidx      (alloc_sidx),
    .alloc_desc      (alloc_desc),
    .alloc_slot      (alloc_slot),
    .queue_full      (queue_full),
    .dwb_count       (dwb_count),
    .dwb_valid       (dwb_valid),
    .dwb_set         (dwb_set),
    .dwb_way         (dwb_way),
    .dwb_tag         (dwb_tag),
    .dwb_slot        (dwb_slot),
    .dwb_pop         (dwb_pop),
    .ev_alloc        (ev_alloc),
    .ev_drop_count   (ev_drop_count)
  );

  // STAGING TAGS
  logic              dt_en;
  logic              dt_we;
  logic [5:0]        dt_set;
  logic [3:0]        dt_way_we;
  logic [27:0]       dt_wdata;
  logic [3:0][27:0]  dt_rdata;
  logic              fill_set_valid;
  logic [7:0]        fill_row;

  tpf_stage_tags u_stage_tags (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .inv_pulse       (inv_pulse),
    .pf_tag_en       (pf_tag_en),
    .pf_tag_we       (pf_tag_we),
    .pf_tag_set      (pf_tag_set),
    .pf_tag_way_we   (pf_tag_way_we),
    .pf_tag_wdata    (pf_tag_wdata),
    .pf_tag_rdata    (pf_tag_rdata),
    .dt_en           (dt_en),
    .dt_we           (dt_we),
    .dt_set          (dt_set),
    .dt_way_we       (dt_way_we),
    .dt_wdata        (dt_wdata),
    .dt_rdata        (dt_rdata),
    .alloc_clr_valid (alloc_clr_valid),
    .alloc_row       (alloc_row),
    .fill_set_valid  (fill_set_valid),
    .fill_row        (fill_row),
    .line_valid      (line_valid)
  );

  // ISSUE AND CANCEL QUEUE
  logic              l2_req_valid_q;
  logic              miss_valid;
  logic [31:0]       miss_addr;
  logic              dtag_done_valid;
  logic [4:0]        dtag_done_slot;
  logic [31:0]       dtag_done_addr;
  logic [4:0]        fl_slot;
  logic [5:0]        fl_set;
  logic [1:0]        fl_way;
  logic              fl_dtag_done;
  logic              fl_discard;
  logic              fd_valid;
  logic [4:0]        fd_slot;

  tpf_issue_queue u_issue_queue (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .test_en         (scan_en),
    .inv_pulse       (inv_pulse),
    .alloc_valid     (alloc_valid),
    .alloc_addr      (alloc_addr),
    .alloc_way       (alloc_way),
    .alloc_sidx      (alloc_sidx),
    .alloc_desc      (alloc_desc),
    .alloc_slot      (alloc_slot),
    .queue_full      (queue_full),
    .pq_set          (pq_set),
    .pq_way_pending  (pq_way_pending),
    .miss_valid      (miss_valid),
    .miss_addr       (miss_addr),
    .redirect_valid  (redirect_valid),
    .redirect_sidx   (redirect_sidx),
    .dtag_done_valid (dtag_done_valid),
    .dtag_done_slot  (dtag_done_slot),
    .dtag_done_addr  (dtag_done_addr),
    .fl_slot         (fl_slot),
    .fl_set          (fl_set),
    .fl_way          (fl_way),
    .fl_dtag_done    (fl_dtag_done),
    .fl_discard      (fl_discard),
    .fd_valid        (fd_valid),
    .fd_slot         (fd_slot),
    .l2_req_valid    (l2_req_valid_q),
    .l2_req_ready    (l2_req_ready),
    .l2_req_data     (l2_req_data),
    .live_slots      (live_slots),
    .inv_busy        (inv_busy),
    .ev_issue        (ev_issue),
    .ev_cancel_count (ev_cancel_count)
  );

  assign l2_req_valid = l2_req_valid_q & core_rst_n;

  // FILL PATH
  logic              l2_fill_credit_q;
  logic              bw_req;
  logic [7:0]        bw_row;
  logic [511:0]      bw_data;
  logic              bw_grant;
  logic              fill_starved;

  tpf_fill u_fill (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .test_en        (scan_en),
    .l2_fill_valid  (l2_fill_valid),
    .l2_fill_id     (l2_fill_id),
    .l2_fill_data   (l2_fill_data),
    .l2_fill_credit (l2_fill_credit_q),
    .fl_slot        (fl_slot),
    .fl_set         (fl_set),
    .fl_way         (fl_way),
    .fl_dtag_done   (fl_dtag_done),
    .fl_discard     (fl_discard),
    .fd_valid       (fd_valid),
    .fd_slot        (fd_slot),
    .bw_req         (bw_req),
    .bw_row         (bw_row),
    .bw_data        (bw_data),
    .bw_grant       (bw_grant),
    .fill_set_valid (fill_set_valid),
    .fill_row       (fill_row),
    .fill_starved   (fill_starved),
    .fills_held     (fills_held),
    .ev_fill        (ev_fill)
  );

  assign l2_fill_credit = l2_fill_credit_q & core_rst_n;

  // STAGING BANKS
  logic              dr_valid;
  logic [7:0]        dr_row;
  logic [511:0]      rd_data;

  tpf_stage_banks u_stage_banks (
    .clk      (core_clk),
    .rst_n    (core_rst_sync_n),
    .test_en  (scan_en),
    .dr_valid (dr_valid),
    .dr_row   (dr_row),
    .bw_req   (bw_req),
    .bw_row   (bw_row),
    .bw_data  (bw_data),
    .bw_grant (bw_grant),
    .rd_data  (rd_data)
  );

  // DEMAND PATH
  logic dmd_req_ready_q;
  logic dmd_rsp_valid_q;

  tpf_demand u_demand (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .test_en         (scan_en),
    .dmd_req_valid   (dmd_req_valid),
    .dmd_req_ready   (dmd_req_ready_q),
    .dmd_req_addr    (dmd_req_addr),
    .dmd_req_tag     (dmd_req_tag),
    .dmd_rsp_valid   (dmd_rsp_valid_q),
    .dmd_rsp_hit     (dmd_rsp_hit),
    .dmd_rsp_tag     (dmd_rsp_tag),
    .dmd_rsp_data    (dmd_rsp_data),
    .dt_en           (dt_en),
    .dt_we           (dt_we),
    .dt_set          (dt_set),
    .dt_way_we       (dt_way_we),
    .dt_wdata        (dt_wdata),
    .dt_rdata        (dt_rdata),
    .line_valid      (line_valid),
    .dwb_count       (dwb_count),
    .dwb_valid       (dwb_valid),
    .dwb_set         (dwb_set),
    .dwb_way         (dwb_way),
    .dwb_tag         (dwb_tag),
    .dwb_slot        (dwb_slot),
    .dwb_pop         (dwb_pop),
    .dtag_done_valid (dtag_done_valid),
    .dtag_done_slot  (dtag_done_slot),
    .dtag_done_addr  (dtag_done_addr),
    .miss_valid      (miss_valid),
    .miss_addr       (miss_addr),
    .dr_valid        (dr_valid),
    .dr_row          (dr_row),
    .rd_data         (rd_data),
    .fill_starved    (fill_starved),
    .ev_hit          (ev_hit),
    .ev_miss         (ev_miss)
  );

  assign dmd_req_ready = dmd_req_ready_q & core_rst_n;
  assign dmd_rsp_valid = dmd_rsp_valid_q & core_rst_n;

endmodule
