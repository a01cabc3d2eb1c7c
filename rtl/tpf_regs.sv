// Control, status, descriptor and event-counter registers in the core domain.
module tpf_regs (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_en,

  input  logic              cfg_req,     // apb_pclk domain
  input  logic [11:0]       cfg_addr,    // apb_pclk domain, stable while cfg_req is high
  input  logic [31:0]       cfg_wdata,
  input  logic              cfg_write,
  output logic              cfg_ack,
  output logic [31:0]       cfg_rdata,
  output logic              cfg_err,
  output logic              core_alive,

  output logic              pf_en,
  output logic              inv_pulse,
  output logic [15:0][31:0] desc_base,
  output logic [15:0][12:0] desc_cfg,
  input  logic              inv_busy,
  input  logic [5:0]        live_slots,
  input  logic [2:0]        fills_held,

  input  logic              ev_quad,
  input  logic [1:0]        ev_cand_count,
  input  logic [2:0]        ev_drop_count,
  input  logic              ev_alloc,
  input  logic              ev_issue,
  input  logic              ev_fill,
  input  logic              ev_hit,
  input  logic              ev_miss,
  input  logic [5:0]        ev_cancel_count,
  input  logic              ev_redirect
);

  localparam int COUNTERS = 10;

  logic req_sync;
  logic access;
  logic write_access;
  logic ctrl_sel;
  logic status_sel;
  logic counter_area;
  logic desc_area;
  logic addr_ok;
  logic [3:0] counter_index;
  logic [3:0] desc_index;

  // REQUEST SYNCHRONIZER
  tpf_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_req),
    .q     (req_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_alive <= 1'b0;
    end else begin
      core_alive <= 1'b1;
    end
  end

  // ADDRESS DECODE
  // The payload is stable from before cfg_req rises until cfg_ack has been seen, so it is read here directly.
  assign access        = req_sync && !cfg_ack;
  assign write_access  = access && cfg_write;
  assign ctrl_sel      = cfg_addr == 12'h000;
  assign status_sel    = cfg_addr == 12'h004;
  assign counter_index = 4'(cfg_addr[5:2] - 4'd4);
  assign counter_area  = (cfg_addr[11:6] == 6'd0) && (cfg_addr[5:2] >= 4'd4) && (cfg_addr[5:2] < 4'd14) && (cfg_addr[1:0] == 2'd0);
  assign desc_area     = (cfg_addr[11:8] == 4'h1) && (cfg_addr[7] == 1'b0) && (cfg_addr[1:0] == 2'd0);
  assign desc_index    = cfg_addr[6:3];
  assign addr_ok       = ctrl_sel || status_sel || counter_area || desc_area;

  // HANDSHAKE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
    end else if (access) begin
      cfg_ack <= 1'b1;
    end else if (!req_sync) begin
      cfg_ack <= 1'b0;
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pf_en     <= 1'b0;
      inv_pulse <= 1'b0;
    end else begin
      inv_pulse <= write_access && ctrl_sel && cfg_wdata[1];
      if (write_access && ctrl_sel) begin
        pf_en <= cfg_wdata[0];
      end
    end
  end

  // DESCRIPTORS
  for (genvar index = 0; index < 16; index++) begin : g_desc
    logic base_write;
    logic cfg_write_sel;

    assign base_write    = write_access && desc_area && (desc_index == 4'(index)) && !cfg_addr[2];
    assign cfg_write_sel = write_access && desc_area && (desc_index == 4'(index)) && cfg_addr[2];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        desc_base[index] <= '0;
        desc_cfg[index]  <= '0;
      end else begin
        if (base_write) begin
          desc_base[index] <= cfg_wdata;
        end
        if (cfg_write_sel) begin
          desc_cfg[index] <= {cfg_wdata[31], cfg_wdata[11:0]};
        end
      end
    end
  end

  // EVENT COUNTERS
  logic [COUNTERS-1:0][5:0]  counter_step;
  logic [COUNTERS-1:0][31:0] counter;
  logic                      counter_clear;
  logic                      counter_busy;
  logic                      counter_clk;

  assign counter_step[0] = 6'(ev_quad);
  assign counter_step[1] = 6'(ev_cand_count);
  assign counter_step[2] = 6'(ev_drop_count);
  assign counter_step[3] = 6'(ev_alloc);
  assign counter_step[4] = 6'(ev_issue);
  assign counter_step[5] = 6'(ev_fill);
  assign counter_step[6] = 6'(ev_hit);
  assign counter_step[7] = 6'(ev_miss);
  assign counter_step[8] = ev_cancel_count;
  assign counter_step[9] = 6'(ev_redirect);

  assign counter_clear = write_access && counter_area;
  assign counter_busy  = (|counter_step) || counter_clear || !rst_n;

  tpf_clock_gate u_counter_gate (
    .clk     (clk),
    .en      (counter_busy),
    .test_en (test_en),
    .gclk    (counter_clk)
  );

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        counter[index] <= '0;
      end else if (counter_clear && (counter_index == 4'(index))) begin
        counter[index] <= '0;
      end else begin
        counter[index] <= counter[index] + 32'(counter_step[index]);
      end
    end
  end

  // READ DATA
  // Held from the acknowledge until the request falls; the bridge samples it after its acknowledge synchronizer.
  logic [31:0] read_word;

  always_comb begin
    read_word = '0;
    if (ctrl_sel) begin
      read_word = {31'd0, pf_en};
    end else if (status_sel) begin
      read_word = {13'd0, fills_held, 2'd0, live_slots, 7'd0, inv_busy};
    end else if (counter_area) begin
      for (int index = 0; index < COUNTERS; index++) begin
        if (counter_index == 4'(index)) begin
          read_word = counter[index];
        end
      end
    end else if (desc_area && !cfg_addr[2]) begin
      read_word = desc_base[desc_index];
    end else if (desc_area) begin
      read_word = {desc_cfg[desc_index][12], 19'd0, desc_cfg[desc_index][11:0]};
    end
  end

  // Like the read data, the error bit has no reset: the bridge may still sample it after a core reset has begun.
  always_ff @(posedge clk) begin
    if (access) begin
      cfg_err <= !addr_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (access && !cfg_write) begin
      cfg_rdata <= read_word;
    end
  end

endmodule
