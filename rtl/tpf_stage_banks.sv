// Staging data banks with demand-read priority over fill writes.
module tpf_stage_banks (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  input  logic         dr_valid,
  input  logic [7:0]   dr_row,

  input  logic         bw_req,
  input  logic [7:0]   bw_row,
  input  logic [511:0] bw_data,
  output logic         bw_grant,

  output logic [511:0] rd_data
);

  localparam int BANKS = 4;

  // ARBITRATION
  logic       access;
  logic [7:0] row;

  assign bw_grant = bw_req & ~dr_valid;
  assign access = dr_valid | bw_req;
  assign row = dr_valid ? dr_row : bw_row;

  // READ DATA ENABLE
  logic read_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= dr_valid;
    end
  end

  // BANKS
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [127:0] bank_rdata;
    logic [127:0] read_data;
    logic         read_clk;

    tpf_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (access),
      .we    (bw_grant),
      .addr  (row),
      .wdata (bw_data[128*bank +: 128]),
      .rdata (bank_rdata)
    );

    tpf_clock_gate u_read_gate (
      .clk     (clk),
      .en      (read_pending),
      .test_en (test_en),
      .gclk    (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_data <= bank_rdata;
    end

    assign rd_data[128*bank +: 128] = read_data;
  end

endmodule
