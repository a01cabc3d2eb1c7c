// Demand lookup pipeline from the request port to the hit-data port.
module tpf_demand (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,

  input  logic             dmd_req_valid,
  output logic             dmd_req_ready,
  input  logic [31:0]      dmd_req_addr,
  input  logic [7:0]       dmd_req_tag,

  output logic             dmd_rsp_valid,
  output logic             dmd_rsp_hit,
  output logic [7:0]       dmd_rsp_tag,
  output logic [511:0]     dmd_rsp_data,

  output logic             dt_en,
  output logic             dt_we,
  output logic [5:0]       dt_set,
  output logic [3:0]       dt_way_we,
  output logic [27:0]      dt_wdata,
  input  logic [3:0][27:0] dt_rdata,
  input  logic [255:0]     line_valid,

  input  logic [1:0]       dwb_count,
  input  logic             dwb_valid,
  input  logic [5:0]       dwb_set,
  input  logic [1:0]       dwb_way,
  input  logic [27:0]      dwb_tag,
  input  logic [4:0]       dwb_slot,
  output logic             dwb_pop,

  output logic             dtag_done_valid,
  output logic [4:0]       dtag_done_slot,
  output logic [31:0]      dtag_done_addr,

  output logic             miss_valid,
  output logic [31:0]      miss_addr,

  output logic             dr_valid,
  output logic [7:0]       dr_row,
  input  logic [511:0]     rd_data,

  input  logic             fill_starved,

  output logic             ev_hit,
  output logic             ev_miss
);

  localparam int WAYS = 4;

  // D0 REQUEST PORT
  logic        accept;
  logic        d0_valid;
  logic [31:0] d0_addr;
  logic [7:0]  d0_tag;

  assign accept = dmd_req_valid & dmd_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d0_valid <= 1'b0;
    end else begin
      d0_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      d0_addr <= dmd_req_addr;
      d0_tag <= dmd_req_tag;
    end
  end

  // READY
  // Ready falls whenever a buffered tag write would still be waiting after this edge, so the
  // next edge accepts nothing and the edge after it leaves the tag port free for that write.
  logic ready_next;

  assign ready_next = ~fill_starved & ((dwb_count == 2'd0) | ((dwb_count == 2'd1) & dwb_pop));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dmd_req_ready <= 1'b0;
    end else begin
      dmd_req_ready <= ready_next;
    end
  end

  // D1 TAG PORT
  assign dwb_pop = dwb_valid & ~d0_valid;
  assign dt_en = d0_valid | dwb_valid;
  assign dt_we = dwb_pop;
  assign dt_set = d0_valid ? d0_addr[5:0] : dwb_set;
  assign dt_way_we = dwb_pop ? (4'b0001 << dwb_way) : 4'b0000;
  assign dt_wdata = dwb_tag;

  assign dtag_done_valid = dwb_pop;
  assign dtag_done_slot = dwb_slot;
  assign dtag_done_addr = {dwb_tag[25:0], dwb_set};

  logic        d1_valid;
  logic [31:0] d1_addr;
  logic [7:0]  d1_tag;
  logic [63:0] d1_set_select;   // one-hot set

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d1_valid <= 1'b0;
    end else begin
      d1_valid <= d0_valid;
    end
  end

  // The set is decoded a cycle early, so the line-state select has a low fanout and runs
  // beside the tag read instead of ahead of the compare.
  always_ff @(posedge clk) begin
    d1_addr <= d0_addr;
    d1_tag <= d0_tag;
    d1_set_select <= 64'd1 << d0_addr[5:0];
  end

  // D2 COMPARE
  logic [27:0]     d1_word;
  logic [WAYS-1:0] way_valid;
  logic [WAYS-1:0] way_hit;
  logic            d1_hit;
  logic [1:0]      d1_way;

  assign d1_word = {^d1_addr[31:19], ^d1_addr[18:6], d1_addr[31:6]};

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    logic [63:0] valid_by_set;

    for (genvar set = 0; set < 64; set++) begin : g_set
      assign valid_by_set[set] = line_valid[WAYS*set + way];
    end

    assign way_valid[way] = |(valid_by_set & d1_set_select);
    assign way_hit[way] = way_valid[way] & (dt_rdata[way] == d1_word);
  end

  assign d1_hit = |way_hit;

  always_comb begin
    d1_way = 2'd0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (way_hit[way]) begin
        d1_way = 2'(way);
      end
    end
  end

  logic       d2_hit;
  logic [5:0] d2_set;
  logic [1:0] d2_way;
  logic [7:0] d2_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d2_hit <= 1'b0;
      miss_valid <= 1'b0;
    end else begin
      d2_hit <= d1_valid & d1_hit;
      miss_valid <= d1_valid & ~d1_hit;
    end
  end

  always_ff @(posedge clk) begin
    d2_set <= d1_addr[5:0];
    d2_way <= d1_way;
    d2_tag <= d1_tag;
    miss_addr <= d1_addr;
  end

  assign ev_hit = d2_hit;
  assign ev_miss = miss_valid;

  // D3 BANK ROW
  assign dr_valid = d2_hit;
  assign dr_row = {d2_set, d2_way};

  logic       d3_valid;
  logic       d3_hit;
  logic [7:0] d3_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d3_valid <= 1'b0;
      d3_hit <= 1'b0;
    end else begin
      d3_valid <= d2_hit | miss_valid;
      d3_hit <= d2_hit;
    end
  end

  always_ff @(posedge clk) begin
    d3_tag <= d2_tag;
  end

  // D4 BANK DATA
  logic       d4_valid;
  logic       d4_hit;
  logic [7:0] d4_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d4_valid <= 1'b0;
      d4_hit <= 1'b0;
    end else begin
      d4_valid <= d3_valid;
      d4_hit <= d3_hit;
    end
  end

  always_ff @(posedge clk) begin
    d4_tag <= d3_tag;
  end

  // D5 RESPONSE PORT
  logic hit_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dmd_rsp_valid <= 1'b0;
      dmd_rsp_hit <= 1'b0;
    end else begin
      dmd_rsp_valid <= d4_valid;
      dmd_rsp_hit <= d4_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (d4_valid) begin
      dmd_rsp_tag <= d4_tag;
    end
  end

  tpf_clock_gate u_hit_gate (
    .clk     (clk),
    .en      (d4_hit),
    .test_en (test_en),
    .gclk    (hit_clk)
  );

  always_ff @(posedge hit_clk) begin
    dmd_rsp_data <= rd_data;
  end

endmodule
