// Stream table, match, confidence update and candidate blocks.
module tpf_stream_pred #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_en,
  input  logic                   pf_en,
  input  logic                   q1_valid,
  input  logic [6:0]             q1_sidx,
  input  logic [3:0]             q1_tag,
  input  logic [3:0]             q1_desc,
  input  logic [3:0]             q1_lod,
  input  logic [17:0]            q1_bx,
  input  logic [17:0]            q1_by,
  input  logic [1:0]             q3_step_x,
  input  logic [1:0]             q3_step_y,
  output logic                   redirect_valid,
  output logic [6:0]             redirect_sidx,
  output logic [127:0][2:0]      stream_epoch,
  output logic [LANES-1:0]       cand_valid,
  output logic [LANES-1:0][19:0] cand_bx,
  output logic [LANES-1:0][19:0] cand_by,
  output logic [3:0]             cand_lod,
  output logic [3:0]             cand_desc,
  output logic [6:0]             cand_sidx,
  output logic [2:0]             cand_epoch,
  output logic                   ev_redirect
);

  // PIPELINE REGISTERS
  logic         q2_valid;
  logic [6:0]   q2_sidx;
  logic [3:0]   q2_tag;
  logic [3:0]   q2_desc;
  logic [3:0]   q2_lod;
  logic [17:0]  q2_bx;
  logic [17:0]  q2_by;
  logic         q2_stored_valid;  // valid flop of the entry read
  logic         q2_from_q3;       // same stream now in Q3
  logic         q2_from_q4;       // same stream written on the last edge

  logic         q3_valid;
  logic [6:0]   q3_sidx;
  logic [3:0]   q3_tag;
  logic [3:0]   q3_desc;
  logic [3:0]   q3_lod;
  logic [17:0]  q3_bx;
  logic [17:0]  q3_by;
  logic         q3_match;
  logic         q3_prior_valid;
  logic [3:0]   q3_prior_conf;
  logic [3:0]   q3_delta_x;       // clamped block - last
  logic [3:0]   q3_delta_y;

  logic         q4_valid;
  logic [6:0]   q4_sidx;
  logic [3:0]   q4_tag;
  logic [3:0]   q4_desc;
  logic [3:0]   q4_lod;
  logic [17:0]  q4_bx;
  logic [17:0]  q4_by;
  logic [3:0]   q4_conf;
  logic [3:0]   q4_trend_x;
  logic [3:0]   q4_trend_y;
  logic [1:0]   q4_step_x;
  logic [1:0]   q4_step_y;

  logic [127:0] entry_valid;

  // Q3 update, also forwarded to Q2
  logic [3:0]   update_conf;
  logic [3:0]   update_trend_x;
  logic [3:0]   update_trend_y;
  logic [63:0]  update_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q2_valid <= 1'b0;
      q3_valid <= 1'b0;
      q4_valid <= 1'b0;
    end else begin
      q2_valid <= q1_valid;
      q3_valid <= q2_valid;
      q4_valid <= q3_valid;
    end
  end

  // Q1 TABLE READ
  logic [63:0] table_data;
  logic        q1_clk;

  tpf_rf_128x64 u_table (
    .clk        (clk),
    .read_en    (q1_valid),
    .read_addr  (q1_sidx),
    .read_data  (table_data),
    .write_en   (q3_valid),
    .write_addr (q3_sidx),
    .write_data (update_entry)
  );

  // The register file returns the old word when Q3 writes the same entry at
  // this edge, so that quad is forwarded from Q4 in the next cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q2_stored_valid <= 1'b0;
      q2_from_q3      <= 1'b0;
      q2_from_q4      <= 1'b0;
    end else begin
      q2_stored_valid <= entry_valid[q1_sidx];
      q2_from_q3      <= q2_valid & (q2_sidx == q1_sidx);
      q2_from_q4      <= q3_valid & (q3_sidx == q1_sidx);
    end
  end

  tpf_clock_gate u_q1_gate (
    .clk     (clk),
    .en      (q1_valid),
    .test_en (test_en),
    .gclk    (q1_clk)
  );

  always_ff @(posedge q1_clk) begin
    q2_sidx <= q1_sidx;
    q2_tag  <= q1_tag;
    q2_desc <= q1_desc;
    q2_lod  <= q1_lod;
    q2_bx   <= q1_bx;
    q2_by   <= q1_by;
  end

  // Q2 PRIOR ENTRY
  // The word read is masked by its valid flop, so an unwritten entry never
  // reaches the compare.
  logic [59:0] stored;
  logic        prior_valid;
  logic [17:0] prior_bx;
  logic [17:0] prior_by;
  logic [3:0]  prior_trend_x;
  logic [3:0]  prior_trend_y;
  logic [3:0]  prior_conf;
  logic [3:0]  prior_desc;
  logic [3:0]  prior_lod;
  logic [3:0]  prior_tag;

  assign stored = table_data[59:0] & {60{q2_stored_valid}};

  always_comb begin
    if (q2_from_q3) begin
      prior_valid   = 1'b1;
      prior_bx      = q3_bx;
      prior_by      = q3_by;
      prior_trend_x = update_trend_x;
      prior_trend_y = update_trend_y;
      prior_conf    = update_conf;
      prior_desc    = q3_desc;
      prior_lod     = q3_lod;
      prior_tag     = q3_tag;
    end else if (q2_from_q4) begin
      prior_valid   = 1'b1;
      prior_bx      = q4_bx;
      prior_by      = q4_by;
      prior_trend_x = q4_trend_x;
      prior_trend_y = q4_trend_y;
      prior_conf    = q4_conf;
      prior_desc    = q4_desc;
      prior_lod     = q4_lod;
      prior_tag     = q4_tag;
    end else begin
      prior_valid   = q2_stored_valid;
      prior_bx      = stored[17:0];
      prior_by      = stored[35:18];
      prior_trend_x = stored[39:36];
      prior_trend_y = stored[43:40];
      prior_conf    = stored[47:44];
      prior_desc    = stored[51:48];
      prior_lod     = stored[55:52];
      prior_tag     = stored[59:56];
    end
  end

  // Q2 MATCH
  logic [19:0] delta_x;
  logic [19:0] delta_y;
  logic        near_x;
  logic        near_y;
  logic        match;

  assign delta_x = {2'b00, q2_bx} - {2'b00, prior_bx};
  assign delta_y = {2'b00, q2_by} - {2'b00, prior_by};

  // The block is within one of last + trend only when delta lies in -9..8,
  // so the upper bits are checked for sign and only six bits are subtracted.
  function automatic logic within_one(input logic [19:0] delta, input logic [3:0] trend);
    logic       short_delta;
    logic [5:0] error;
    short_delta = (delta[19:4] == '0) | (delta[19:4] == '1);
    error       = delta[5:0] - {{2{trend[3]}}, trend};
    within_one  = short_delta & ((error == 6'd0) | (error == 6'd1) | (error == 6'h3f));
  endfunction

  function automatic logic [3:0] clamp_trend(input logic [19:0] delta);
    if ((delta[19:3] == '0) | (delta[19:3] == '1))
      clamp_trend = delta[3:0];
    else if (delta[19])
      clamp_trend = 4'b1000;
    else
      clamp_trend = 4'b0111;
  endfunction

  assign near_x = within_one(delta_x, prior_trend_x);
  assign near_y = within_one(delta_y, prior_trend_y);

  assign match = prior_valid
               & (prior_tag == q2_tag)
               & (prior_desc == q2_desc)
               & (prior_lod == q2_lod)
               & near_x
               & near_y;

  // Q2 REGISTER
  logic q2_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q3_match       <= 1'b0;
      q3_prior_valid <= 1'b0;
    end else begin
      q3_match       <= q2_valid & match;
      q3_prior_valid <= q2_valid & prior_valid;
    end
  end

  tpf_clock_gate u_q2_gate (
    .clk     (clk),
    .en      (q2_valid),
    .test_en (test_en),
    .gclk    (q2_clk)
  );

  always_ff @(posedge q2_clk) begin
    q3_sidx       <= q2_sidx;
    q3_tag        <= q2_tag;
    q3_desc       <= q2_desc;
    q3_lod        <= q2_lod;
    q3_bx         <= q2_bx;
    q3_by         <= q2_by;
    q3_prior_conf <= prior_conf;
    q3_delta_x    <= clamp_trend(delta_x);
    q3_delta_y    <= clamp_trend(delta_y);
  end

  // Q3 CONFIDENCE UPDATE
  always_comb begin
    if (!q3_match)
      update_conf = 4'd0;
    else if (q3_prior_conf == 4'd15)
      update_conf = 4'd15;
    else
      update_conf = q3_prior_conf + 4'd1;
  end

  assign update_trend_x = q3_match ? q3_delta_x : 4'd0;
  assign update_trend_y = q3_match ? q3_delta_y : 4'd0;

  assign update_entry = {q3_step_y,
                         q3_step_x,
                         q3_tag,
                         q3_lod,
                         q3_desc,
                         update_conf,
                         update_trend_y,
                         update_trend_x,
                         q3_by,
                         q3_bx};

  // Q3 REDIRECT
  assign redirect_valid = q3_valid & q3_prior_valid & ~q3_match & (q3_prior_conf >= 4'd4);
  assign redirect_sidx  = q3_sidx;

  always_ff @(posedge clk) begin
    if (!rst_n)
      ev_redirect <= 1'b0;
    else
      ev_redirect <= redirect_valid;
  end

  // VALID AND EPOCH FLOPS
  always_ff @(posedge clk) begin
    if (!rst_n)
      entry_valid <= '0;
    else if (q3_valid)
      entry_valid[q3_sidx] <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      stream_epoch <= '0;
    else if (redirect_valid)
      stream_epoch[q3_sidx] <= stream_epoch[q3_sidx] + 3'd1;
  end

  // Q3 REGISTER
  logic q3_clk;

  tpf_clock_gate u_q3_gate (
    .clk     (clk),
    .en      (q3_valid),
    .test_en (test_en),
    .gclk    (q3_clk)
  );

  always_ff @(posedge q3_clk) begin
    q4_sidx    <= q3_sidx;
    q4_tag     <= q3_tag;
    q4_desc    <= q3_desc;
    q4_lod     <= q3_lod;
    q4_bx      <= q3_bx;
    q4_by      <= q3_by;
    q4_conf    <= update_conf;
    q4_trend_x <= update_trend_x;
    q4_trend_y <= update_trend_y;
    q4_step_x  <= q3_step_x;
    q4_step_y  <= q3_step_y;
  end

  // Q4 ISSUE DISTANCE
  // Confidence 4..7, 8..11 and 12..15 issue 2, 4 and 8 blocks ahead, so the
  // two upper bits of the confidence are the shift of the trend.
  logic        issue;
  logic        step_zero;
  logic [19:0] trend_x_wide;
  logic [19:0] trend_y_wide;
  logic [19:0] lead_x;
  logic [19:0] lead_y;
  logic [19:0] step_x_wide;
  logic [19:0] step_y_wide;

  assign issue     = q4_valid & pf_en & (q4_conf[3:2] != 2'b00);
  assign step_zero = (q4_step_x == 2'b00) & (q4_step_y == 2'b00);

  assign trend_x_wide = {{16{q4_trend_x[3]}}, q4_trend_x};
  assign trend_y_wide = {{16{q4_trend_y[3]}}, q4_trend_y};
  assign lead_x       = trend_x_wide << q4_conf[3:2];
  assign lead_y       = trend_y_wide << q4_conf[3:2];
  assign step_x_wide  = {{18{q4_step_x[1]}}, q4_step_x};
  assign step_y_wide  = {{18{q4_step_y[1]}}, q4_step_y};

  // Q4 CANDIDATES
  logic q4_clk;

  tpf_clock_gate u_q4_gate (
    .clk     (clk),
    .en      (issue),
    .test_en (test_en),
    .gclk    (q4_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always_ff @(posedge clk) begin
      if (!rst_n)
        cand_valid[lane] <= 1'b0;
      else
        cand_valid[lane] <= issue & ((lane == 0) | ~step_zero);
    end

    always_ff @(posedge q4_clk) begin
      cand_bx[lane] <= {2'b00, q4_bx} + lead_x + step_x_wide * 20'(lane);
      cand_by[lane] <= {2'b00, q4_by} + lead_y + step_y_wide * 20'(lane);
    end
  end

  always_ff @(posedge q4_clk) begin
    cand_lod   <= q4_lod;
    cand_desc  <= q4_desc;
    cand_sidx  <= q4_sidx;
    cand_epoch <= stream_epoch[q4_sidx];
  end

endmodule
