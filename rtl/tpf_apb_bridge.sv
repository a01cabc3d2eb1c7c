// APB slave that carries each access into the core domain by a four-phase handshake.
module tpf_apb_bridge (
  input  logic        apb_pclk,
  input  logic        rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        cfg_req,
  output logic [11:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  output logic        cfg_write,
  input  logic        cfg_ack,     // core_clk domain
  input  logic [31:0] cfg_rdata,   // core_clk domain, held while cfg_ack is high
  input  logic        cfg_err,     // core_clk domain, held while cfg_ack is high
  input  logic        core_alive   // core_clk domain
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK,
    RESPOND,
    WAIT_RELEASE
  } state_t;

  state_t state;
  logic   ack_sync;
  logic   alive_sync;
  logic   start;
  logic   ack_rise;
  logic [1:0] settle;

  // SYNCHRONIZERS
  tpf_sync u_ack_sync (
    .clk   (apb_pclk),
    .rst_n (rst_n),
    .d     (cfg_ack),
    .q     (ack_sync)
  );

  tpf_sync u_alive_sync (
    .clk   (apb_pclk),
    .rst_n (rst_n),
    .d     (core_alive),
    .q     (alive_sync)
  );

  // The alive synchronizer restarts with this domain's reset, so no access starts until it has refilled.
  always_ff @(posedge apb_pclk) begin
    if (!rst_n) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  assign start    = (state == IDLE) && apb_psel && apb_penable && !ack_sync && settle[1];
  assign ack_rise = (state == WAIT_ACK) && ack_sync;

  // HANDSHAKE CONTROL
  always_ff @(posedge apb_pclk) begin
    if (!rst_n) begin
      state       <= IDLE;
      cfg_req     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= 1'b0;
      case (state)
        IDLE: begin
          if (start && alive_sync) begin
            cfg_req <= 1'b1;
            state   <= WAIT_ACK;
          end else if (start) begin
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            state       <= RESPOND;
          end
        end
        WAIT_ACK: begin
          if (ack_sync) begin
            cfg_req     <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= cfg_err;
            state       <= RESPOND;
          end else if (!alive_sync) begin
            cfg_req     <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            state       <= RESPOND;
          end
        end
        RESPOND: begin
          apb_pslverr <= 1'b0;
          state       <= WAIT_RELEASE;
        end
        default: begin
          if (!ack_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // PAYLOAD
  // No reset here: a reset of either side must never change a word that the other side may still be sampling.
  always_ff @(posedge apb_pclk) begin
    if (start) begin
      cfg_addr  <= apb_paddr;
      cfg_wdata <= apb_pwdata;
      cfg_write <= apb_pwrite;
    end
  end

  always_ff @(posedge apb_pclk) begin
    if (ack_rise) begin
      apb_prdata <= cfg_rdata;
    end
  end

endmodule
