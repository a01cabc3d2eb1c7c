// Quad port register, field decode and footprint step.
module tpf_quad_intake (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,
  input  logic         quad_valid,
  output logic         quad_ready,
  input  logic [159:0] quad_data,
  output logic         q1_valid,
  output logic [6:0]   q1_sidx,
  output logic [3:0]   q1_tag,
  output logic [3:0]   q1_desc,
  output logic [3:0]   q1_lod,
  output logic [17:0]  q1_bx,
  output logic [17:0]  q1_by,
  output logic [1:0]   q3_step_x,
  output logic [1:0]   q3_step_y,
  output logic         ev_quad
);

  // Q0 PORT REGISTER
  logic               accept;
  logic               q0_clk;
  logic               q0_valid;
  logic [11:0]        q0_key;     // stream key, QID[19:8]
  logic [17:0]        q0_u;       // texel u in blocks at level 0
  logic [17:0]        q0_v;
  logic signed [17:0] q0_dudx;
  logic signed [17:0] q0_dvdx;
  logic signed [17:0] q0_dudy;
  logic signed [17:0] q0_dvdy;
  logic [3:0]         q0_lod;     // integer level
  logic [3:0]         q0_desc;

  always_ff @(posedge clk) begin
    if (!rst_n)
      quad_ready <= 1'b0;
    else
      quad_ready <= 1'b1;
  end

  assign accept = quad_valid & quad_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      q0_valid <= 1'b0;
    else
      q0_valid <= accept;
  end

  tpf_clock_gate u_q0_gate (
    .clk     (clk),
    .en      (accept),
    .test_en (test_en),
    .gclk    (q0_clk)
  );

  always_ff @(posedge q0_clk) begin
    q0_key  <= quad_data[19:8];
    q0_u    <= quad_data[47:30];
    q0_v    <= quad_data[75:58];
    q0_dudx <= quad_data[93:76];
    q0_dvdx <= quad_data[111:94];
    q0_dudy <= quad_data[129:112];
    q0_dvdy <= quad_data[147:130];
    q0_lod  <= quad_data[155:152];
    q0_desc <= quad_data[159:156];
  end

  assign q1_valid = q0_valid;
  assign ev_quad  = q0_valid;

  // Q1 FIELD DECODE
  assign q1_sidx = q0_key[6:0] ^ {q0_desc, q0_key[7], 2'b00};
  assign q1_tag  = q0_key[11:8];
  assign q1_desc = q0_desc;
  assign q1_lod  = q0_lod;

  assign q1_bx = q0_u >> q0_lod;
  assign q1_by = q0_v >> q0_lod;

  // Q1 AXIS LENGTHS
  logic signed [35:0] wide_dudx;
  logic signed [35:0] wide_dvdx;
  logic signed [35:0] wide_dudy;
  logic signed [35:0] wide_dvdy;
  logic [35:0]        length_x;   // DUDX^2 + DVDX^2
  logic [35:0]        length_y;   // DUDY^2 + DVDY^2

  assign wide_dudx = 36'(q0_dudx);
  assign wide_dvdx = 36'(q0_dvdx);
  assign wide_dudy = 36'(q0_dudy);
  assign wide_dvdy = 36'(q0_dvdy);

  assign length_x = wide_dudx * wide_dudx + wide_dvdx * wide_dvdx;
  assign length_y = wide_dudy * wide_dudy + wide_dvdy * wide_dvdy;

  // Q1 STEP PER AXIS
  logic [17:0] magnitude_dudx;
  logic [17:0] magnitude_dvdx;
  logic [17:0] magnitude_dudy;
  logic [17:0] magnitude_dvdy;
  logic [1:0]  x_axis_step_x;
  logic [1:0]  x_axis_step_y;
  logic [1:0]  y_axis_step_x;
  logic [1:0]  y_axis_step_y;

  // The magnitude of -2^17 is 2^17, which still fits 18 unsigned bits.
  assign magnitude_dudx = q0_dudx[17] ? -q0_dudx : q0_dudx;
  assign magnitude_dvdx = q0_dvdx[17] ? -q0_dvdx : q0_dvdx;
  assign magnitude_dudy = q0_dudy[17] ? -q0_dudy : q0_dudy;
  assign magnitude_dvdy = q0_dvdy[17] ? -q0_dvdy : q0_dvdy;

  function automatic logic [1:0] axis_step(
    input logic        negative,
    input logic [17:0] magnitude,
    input logic [17:0] other_magnitude
  );
    if (magnitude == '0)
      axis_step = 2'b00;
    else if ({magnitude, 1'b0} < {1'b0, other_magnitude})
      axis_step = 2'b00;
    else if (negative)
      axis_step = 2'b11;
    else
      axis_step = 2'b01;
  endfunction

  assign x_axis_step_x = axis_step(q0_dudx[17], magnitude_dudx, magnitude_dvdx);
  assign x_axis_step_y = axis_step(q0_dvdx[17], magnitude_dvdx, magnitude_dudx);
  assign y_axis_step_x = axis_step(q0_dudy[17], magnitude_dudy, magnitude_dvdy);
  assign y_axis_step_y = axis_step(q0_dvdy[17], magnitude_dvdy, magnitude_dudy);

  // Q1 REGISTER
  logic        q1_clk;
  logic [35:0] q2_length_x;
  logic [35:0] q2_length_y;
  logic [1:0]  q2_x_axis_step_x;
  logic [1:0]  q2_x_axis_step_y;
  logic [1:0]  q2_y_axis_step_x;
  logic [1:0]  q2_y_axis_step_y;

  tpf_clock_gate u_q1_gate (
    .clk     (clk),
    .en      (q0_valid),
    .test_en (test_en),
    .gclk    (q1_clk)
  );

  always_ff @(posedge q1_clk) begin
    q2_length_x      <= length_x;
    q2_length_y      <= length_y;
    q2_x_axis_step_x <= x_axis_step_x;
    q2_x_axis_step_y <= x_axis_step_y;
    q2_y_axis_step_x <= y_axis_step_x;
    q2_y_axis_step_y <= y_axis_step_y;
  end

  // Q2 MAJOR AXIS AND ANISOTROPY
  logic       major_x;
  logic [5:0] top_bit_x;
  logic [5:0] top_bit_y;
  logic [5:0] top_bit_gap;
  logic       isotropic;

  function automatic logic [5:0] top_bit(input logic [35:0] value);
    top_bit = '0;
    for (int index = 1; index < 36; index++) begin
      if (value[index])
        top_bit = 6'(index);
    end
  endfunction

  assign major_x   = q2_length_x >= q2_length_y;
  assign top_bit_x = top_bit(q2_length_x);
  assign top_bit_y = top_bit(q2_length_y);

  // The major length is never below the minor one, so the anisotropy is
  // zero exactly when the two top bits lie at most one place apart.
  assign top_bit_gap = top_bit_x - top_bit_y;
  assign isotropic   = (top_bit_gap == 6'd0) | (top_bit_gap == 6'd1) | (top_bit_gap == 6'h3f);

  // Q2 REGISTER
  always_ff @(posedge clk) begin
    if (isotropic) begin
      q3_step_x <= 2'b00;
      q3_step_y <= 2'b00;
    end else if (major_x) begin
      q3_step_x <= q2_x_axis_step_x;
      q3_step_y <= q2_x_axis_step_y;
    end else begin
      q3_step_x <= q2_y_axis_step_x;
      q3_step_y <= q2_y_axis_step_y;
    end
  end

endmodule
