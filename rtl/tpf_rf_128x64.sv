// Stream table register file, 128 words of 64 bits.
module tpf_rf_128x64 (
  input  logic        clk,
  input  logic        read_en,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_en,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data
);

  // Whole words only, so the bit mask is tied high.
  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .rdata_out (read_data),
    .wen_in    (write_en),
    .ren_in    (read_en),
    .raddr_in  (read_addr),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
