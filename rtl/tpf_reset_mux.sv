// Shift-mode bypass mux for a reset synchronizer.
module tpf_reset_mux (
  input  logic scan_mode,
  input  logic port_rst_n,
  input  logic sync_rst_n,
  output logic rst_n
);

  logic functional;

  assign functional = ~scan_mode;

  // One kit cell with the select and its complement on separate terms, so that with scan_mode at 0 the port
  // reset has no path to rst_n. Left to synthesis, the mux became an OA222 whose consensus term carried it.
  AO22x1_ASAP7_75t_L u_mux (
    .A1 (scan_mode),
    .A2 (port_rst_n),
    .B1 (functional),
    .B2 (sync_rst_n),
    .Y  (rst_n)
  );

endmodule
