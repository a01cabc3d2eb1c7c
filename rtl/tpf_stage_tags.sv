// Staging tag macros and line valid flops.
module tpf_stage_tags (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             inv_pulse,

  input  logic             pf_tag_en,
  input  logic             pf_tag_we,
  input  logic [5:0]       pf_tag_set,
  input  logic [3:0]       pf_tag_way_we,
  input  logic [27:0]      pf_tag_wdata,
  output logic [3:0][27:0] pf_tag_rdata,

  input  logic             dt_en,
  input  logic             dt_we,
  input  logic [5:0]       dt_set,
  input  logic [3:0]       dt_way_we,
  input  logic [27:0]      dt_wdata,
  output logic [3:0][27:0] dt_rdata,

  input  logic             alloc_clr_valid,
  input  logic [7:0]       alloc_row,
  input  logic             fill_set_valid,
  input  logic [7:0]       fill_row,
  output logic [255:0]     line_valid
);

  localparam int WAYS = 4;
  localparam int ROWS = 256;

  // TAG MACROS
  // A write enables only the macro of its way, so the other ways keep their last read word.
  for (genvar way = 0; way < WAYS; way++) begin : g_way
    tpf_sram_64x28 u_prefetch_tag (
      .clk   (clk),
      .ce    (pf_tag_en & (~pf_tag_we | pf_tag_way_we[way])),
      .we    (pf_tag_we & pf_tag_way_we[way]),
      .addr  (pf_tag_set),
      .wdata (pf_tag_wdata),
      .rdata (pf_tag_rdata[way])
    );

    tpf_sram_64x28 u_demand_tag (
      .clk   (clk),
      .ce    (dt_en & (~dt_we | dt_way_we[way])),
      .we    (dt_we & dt_way_we[way]),
      .addr  (dt_set),
      .wdata (dt_wdata),
      .rdata (dt_rdata[way])
    );
  end

  // LINE VALID FLOPS
  // A clear wins over a set of the same row. The two cannot meet, because a fill drains only for
  // a live slot, whose way the filter never chooses as a victim. Should they meet, the line stays
  // INVALID, which costs a miss and never returns data under a stale tag.
  always_ff @(posedge clk) begin
    if (!rst_n || inv_pulse) begin
      line_valid <= '0;
    end else begin
      for (int row = 0; row < ROWS; row++) begin
        if (alloc_clr_valid && (alloc_row == 8'(row))) begin
          line_valid[row] <= 1'b0;
        end else if (fill_set_valid && (fill_row == 8'(row))) begin
          line_valid[row] <= 1'b1;
        end
      end
    end
  end

endmodule
