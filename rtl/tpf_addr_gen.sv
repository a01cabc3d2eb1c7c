// Tiled block address of one prediction lane.
module tpf_addr_gen (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_en,
  input  logic [15:0][31:0] desc_base,
  input  logic [15:0][12:0] desc_cfg,
  input  logic              in_valid,
  input  logic [19:0]       in_bx,
  input  logic [19:0]       in_by,
  input  logic [3:0]        in_lod,
  input  logic [3:0]        in_desc,
  input  logic [6:0]        in_sidx,
  input  logic [2:0]        in_epoch,
  output logic              out_valid,
  output logic [31:0]       out_addr,
  output logic [6:0]        out_sidx,
  output logic [2:0]        out_epoch,
  output logic [3:0]        out_desc
);

  // A0 DESCRIPTOR LOOKUP
  logic [31:0] base;
  logic [12:0] config_word;
  logic [3:0]  width_log2;
  logic [3:0]  height_log2;
  logic [3:0]  max_lod;
  logic        desc_valid;
  logic [3:0]  level_width;    // tiles across at this level, log2
  logic [3:0]  level_height;
  logic [3:0]  larger_log2;

  assign base        = desc_base[in_desc];
  assign config_word = desc_cfg[in_desc];
  assign width_log2  = config_word[3:0];
  assign height_log2 = config_word[7:4];
  assign max_lod     = config_word[11:8];
  assign desc_valid  = config_word[12];

  assign level_width  = (width_log2 > in_lod) ? width_log2 - in_lod : 4'd0;
  assign level_height = (height_log2 > in_lod) ? height_log2 - in_lod : 4'd0;
  assign larger_log2  = (width_log2 > height_log2) ? width_log2 : height_log2;

  // A0 BOUNDS CHECK
  // A coordinate is inside when no bit at or above 3 + level log2 is set,
  // which also rejects negative coordinates through the sign bit.
  function automatic logic below_limit(input logic [19:0] coordinate, input logic [3:0] level_log2);
    below_limit = 1'b1;
    for (int index = 3; index < 20; index++) begin
      if (coordinate[index] & (5'(index - 3) >= {1'b0, level_log2}))
        below_limit = 1'b0;
    end
  endfunction

  logic in_bounds;

  assign in_bounds = in_valid
                   & desc_valid
                   & (in_lod <= max_lod)
                   & below_limit(in_bx, level_width)
                   & below_limit(in_by, level_height);

  // A0 MIP OFFSET
  // Levels below the larger side have distinct nonzero exponents (they fall
  // by two, then by one), so their terms are ORed and bit 0 is never set.
  // Every later level is one tile and only adds to the count.
  logic [14:0][4:0] exponent;   // log2 of the tiles of each level
  logic [25:1]      mip_terms;
  logic [3:0]       single_tiles;

  always_comb begin
    mip_terms = '0;
    for (int level = 0; level < 15; level++) begin
      exponent[level] = ((width_log2 > 4'(level)) ? 5'(width_log2 - 4'(level)) : 5'd0)
                      + ((height_log2 > 4'(level)) ? 5'(height_log2 - 4'(level)) : 5'd0);
      if ((4'(level) < in_lod) & (exponent[level] != 5'd0))
        mip_terms = mip_terms | (25'd1 << (exponent[level] - 5'd1));
    end
  end

  assign single_tiles = (in_lod > larger_log2) ? in_lod - larger_log2 : 4'd0;

  // A1 REGISTER
  logic        a1_valid;
  logic        a1_clk;
  logic [31:0] a1_base;
  logic [3:0]  a1_level_width;
  logic [25:1] a1_mip_terms;
  logic [3:0]  a1_single_tiles;
  logic [14:0] a1_tile_x;
  logic [14:0] a1_tile_y;
  logic [5:0]  a1_morton;
  logic [6:0]  a1_sidx;
  logic [2:0]  a1_epoch;
  logic [3:0]  a1_desc;

  always_ff @(posedge clk) begin
    if (!rst_n)
      a1_valid <= 1'b0;
    else
      a1_valid <= in_bounds;
  end

  tpf_clock_gate u_a1_gate (
    .clk     (clk),
    .en      (in_bounds),
    .test_en (test_en),
    .gclk    (a1_clk)
  );

  always_ff @(posedge a1_clk) begin
    a1_base         <= base;
    a1_level_width  <= level_width;
    a1_mip_terms    <= mip_terms;
    a1_single_tiles <= single_tiles;
    a1_tile_x       <= in_bx[17:3];
    a1_tile_y       <= in_by[17:3];
    a1_morton       <= {in_by[2], in_bx[2], in_by[1], in_bx[1], in_by[0], in_bx[0]};
    a1_sidx         <= in_sidx;
    a1_epoch        <= in_epoch;
    a1_desc         <= in_desc;
  end

  // A1 TILE INDEX
  // In bounds the column never reaches bit level_width, so the row and
  // column are ORed.
  logic [25:0] tile_row;
  logic [25:0] tile_index;
  logic [25:0] block_offset;  // in tiles

  assign tile_row     = 26'(a1_tile_y) << a1_level_width;
  assign tile_index   = tile_row | 26'(a1_tile_x);
  assign block_offset = {a1_mip_terms, 1'b0} + 26'(a1_single_tiles) + tile_index;

  // A2 REGISTER
  logic        a2_valid;
  logic        a2_clk;
  logic [31:0] a2_base;
  logic [25:0] a2_block_offset;
  logic [5:0]  a2_morton;
  logic [6:0]  a2_sidx;
  logic [2:0]  a2_epoch;
  logic [3:0]  a2_desc;

  always_ff @(posedge clk) begin
    if (!rst_n)
      a2_valid <= 1'b0;
    else
      a2_valid <= a1_valid;
  end

  tpf_clock_gate u_a2_gate (
    .clk     (clk),
    .en      (a1_valid),
    .test_en (test_en),
    .gclk    (a2_clk)
  );

  always_ff @(posedge a2_clk) begin
    a2_base         <= a1_base;
    a2_block_offset <= block_offset;
    a2_morton       <= a1_morton;
    a2_sidx         <= a1_sidx;
    a2_epoch        <= a1_epoch;
    a2_desc         <= a1_desc;
  end

  // A2 BLOCK ADDRESS
  logic out_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= a2_valid;
  end

  tpf_clock_gate u_out_gate (
    .clk     (clk),
    .en      (a2_valid),
    .test_en (test_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_addr  <= a2_base + {a2_block_offset, a2_morton};
    out_sidx  <= a2_sidx;
    out_epoch <= a2_epoch;
    out_desc  <= a2_desc;
  end

endmodule
