// Fill return port, fill buffer and credit return.
module tpf_fill (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  input  logic         l2_fill_valid,
  input  logic [4:0]   l2_fill_id,
  input  logic [511:0] l2_fill_data,
  output logic         l2_fill_credit,

  output logic [4:0]   fl_slot,
  input  logic [5:0]   fl_set,
  input  logic [1:0]   fl_way,
  input  logic         fl_dtag_done,
  input  logic         fl_discard,
  output logic         fd_valid,
  output logic [4:0]   fd_slot,

  output logic         bw_req,
  output logic [7:0]   bw_row,
  output logic [511:0] bw_data,
  input  logic         bw_grant,

  output logic         fill_set_valid,
  output logic [7:0]   fill_row,
  output logic         fill_starved,
  output logic [2:0]   fills_held,
  output logic         ev_fill
);

  localparam int ENTRIES = 6;

  // PORT REGISTER
  logic         port_valid;
  logic [4:0]   port_slot;
  logic [511:0] port_data;
  logic         port_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= l2_fill_valid;
    end
  end

  tpf_clock_gate u_port_gate (
    .clk     (clk),
    .en      (l2_fill_valid),
    .test_en (test_en),
    .gclk    (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_slot <= l2_fill_id;
    port_data <= l2_fill_data;
  end

  // BUFFER POINTERS
  logic [ENTRIES-1:0] write_select;   // one-hot
  logic [ENTRIES-1:0] read_select;    // one-hot
  logic               head_valid;
  logic               drain;
  logic [2:0]         held_kept;
  logic [2:0]         held_drained;

  assign head_valid = fills_held != 3'd0;

  // Both counts are ready before the bank grant, which arrives late and only selects.
  assign held_kept = fills_held + 3'(port_valid);
  assign held_drained = held_kept - 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= ENTRIES'(1);
      read_select <= ENTRIES'(1);
      fills_held <= 3'd0;
    end else begin
      if (port_valid) begin
        write_select <= {write_select[ENTRIES-2:0], write_select[ENTRIES-1]};
      end
      if (drain) begin
        read_select <= {read_select[ENTRIES-2:0], read_select[ENTRIES-1]};
      end
      fills_held <= drain ? held_drained : held_kept;
    end
  end

  // BUFFER ENTRIES
  logic [4:0]   entry_slot [ENTRIES];
  logic [511:0] entry_data [ENTRIES];

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic         load;
    logic         entry_clk;
    logic [4:0]   slot;
    logic [511:0] data;

    assign load = port_valid & write_select[entry];

    tpf_clock_gate u_entry_gate (
      .clk     (clk),
      .en      (load),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      slot <= port_slot;
      data <= port_data;
    end

    assign entry_slot[entry] = slot;
    assign entry_data[entry] = data;
  end

  // HEAD ENTRY
  logic write_drain;
  logic discard_drain;

  always_comb begin
    fl_slot = '0;
    bw_data = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      fl_slot = fl_slot | (entry_slot[entry] & {5{read_select[entry]}});
      bw_data = bw_data | (entry_data[entry] & {512{read_select[entry]}});
    end
  end

  assign bw_row = {fl_set, fl_way};

  // A discarded slot may never get its demand-copy tag, so it drains without waiting for it.
  assign bw_req = head_valid & fl_dtag_done & ~fl_discard;
  assign write_drain = bw_req & bw_grant;
  assign discard_drain = head_valid & fl_discard;
  assign drain = write_drain | discard_drain;

  assign fd_valid = drain;
  assign fd_slot = fl_slot;
  assign fill_set_valid = write_drain;
  assign fill_row = bw_row;

  // CREDIT AND EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_fill_credit <= 1'b0;
      ev_fill <= 1'b0;
    end else begin
      l2_fill_credit <= drain;
      ev_fill <= write_drain;
    end
  end

  // STARVATION
  // The count wraps, so a head that keeps losing the bank asks again every eight cycles.
  logic [2:0] wait_count;   // bank cycles lost by the head

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= 3'd0;
      fill_starved <= 1'b0;
    end else begin
      fill_starved <= bw_req & ~bw_grant & (wait_count == 3'd7);
      if (drain) begin
        wait_count <= 3'd0;
      end else if (bw_req) begin
        wait_count <= wait_count + 3'd1;
      end
    end
  end

endmodule
