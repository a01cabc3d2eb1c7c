// Output-port trace of the prefetcher, bound into tpf for lockstep comparison of two RTL copies.
module tpf_port_trace #(
  parameter int SCAN_CHAINS = 32
) (
  input logic                   core_clk,
  input logic                   apb_pclk,
  input logic [31:0]            apb_prdata,
  input logic                   apb_pready,
  input logic                   apb_pslverr,
  input logic                   quad_ready,
  input logic                   dmd_req_ready,
  input logic                   dmd_rsp_valid,
  input logic                   dmd_rsp_hit,
  input logic [7:0]             dmd_rsp_tag,
  input logic [511:0]           dmd_rsp_data,
  input logic                   l2_req_valid,
  input logic [47:0]            l2_req_data,
  input logic                   l2_fill_credit,
  input logic [SCAN_CHAINS-1:0] scan_out
);
  timeunit 1ps;
  timeprecision 1ps;

  int     trace_file = 0;
  string  trace_name;
  longint core_cycle = 0;
  longint apb_cycle = 0;

  // FILE AND HEADER
  // Every line starts with its clock, that clock's edge count and the time in ps. The header names the
  // columns in order.
  initial begin
    if (!$value$plusargs("port_trace=%s", trace_name)) begin
      $fatal(1, "tpf_port_trace: no +port_trace=FILE");
    end
    trace_file = $fopen(trace_name, "w");
    if (trace_file == 0) begin
      $fatal(1, "tpf_port_trace: cannot write %s", trace_name);
    end
    $fwrite(trace_file, "# core cycle time quad_ready dmd_req_ready dmd_rsp_valid dmd_rsp_hit dmd_rsp_tag dmd_rsp_data");
    $fwrite(trace_file, " l2_req_valid l2_req_data l2_fill_credit apb_prdata apb_pready apb_pslverr scan_out\n");
    $fwrite(trace_file, "# apb cycle time apb_prdata apb_pready apb_pslverr\n");
  end

  // CORE EDGES
  // Every port is written at each rising edge of core_clk, the APB outputs included.
  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    $fwrite(trace_file, "core %0d %0d %h %h %h %h %h %h %h %h %h %h %h %h %h\n", core_cycle, $time,
            quad_ready, dmd_req_ready, dmd_rsp_valid, dmd_rsp_hit, dmd_rsp_tag, dmd_rsp_data,
            l2_req_valid, l2_req_data, l2_fill_credit, apb_prdata, apb_pready, apb_pslverr, scan_out);
  end

  // APB EDGES
  always @(posedge apb_pclk) begin
    apb_cycle <= apb_cycle + 1;
    $fwrite(trace_file, "apb %0d %0d %h %h %h\n", apb_cycle, $time, apb_prdata, apb_pready, apb_pslverr);
  end

  final begin
    if (trace_file != 0) begin
      $fclose(trace_file);
    end
  end

endmodule

bind tpf tpf_port_trace #(.SCAN_CHAINS(SCAN_CHAINS)) u_port_trace (.*);
