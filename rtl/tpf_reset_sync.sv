// Reset synchronizer: asserts at once, releases after two edges.
module tpf_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic meta;
  logic stable;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta   <= 1'b0;
      stable <= 1'b0;
    end else begin
      meta   <= 1'b1;
      stable <= meta;
    end
  end

  // Shift mode takes the reset straight from the port, so the chains see no synchronizer.
  tpf_reset_mux u_bypass (
    .scan_mode  (scan_mode),
    .port_rst_n (rst_in_n),
    .sync_rst_n (stable),
    .rst_n      (rst_out_n)
  );

endmodule
