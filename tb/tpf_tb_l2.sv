// L2 model for the prefetcher testbench.
module tpf_tb_l2 (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [47:0]  req_data,
  output logic         fill_valid,
  output logic [4:0]   fill_id,
  output logic [511:0] fill_data,
  output logic [31:0]  fill_block,     // bench side only
  output int           fill_generation,
  input  logic         fill_credit
);
  import tpf_tb_pkg::*;

  localparam int CREDITS = 6;

  // SETTINGS
  int ready_percent = 100;
  bit hold_ready    = 0;
  bit hold_fills    = 0;
  int latency_min   = 2;
  int latency_max   = 6;
  bit in_order      = 0;
  int release_delay = 0;
  int generation    = 0;

  // STATE
  bit          in_reset;
  int          release_count;
  int          credits;
  bit          busy[32];
  logic [31:0] slot_block[32];
  int          slot_generation[32];
  longint      slot_ready_at[32];
  longint      slot_order[32];
  longint      cycle;
  longint      order;
  int          outstanding;

  // FIGURES
  int     accepted_total;
  int     fills_total;
  int     credits_total;
  int     credit_stalls;
  longint last_fill_cycle;

  initial begin
    in_reset = 1;
    release_count = 0;
    credits = CREDITS;
    cycle = 0;
    order = 0;
    outstanding = 0;
    accepted_total = 0;
    fills_total = 0;
    credits_total = 0;
    credit_stalls = 0;
    last_fill_cycle = 0;
    for (int i = 0; i < 32; i++) begin
      busy[i] = 0;
    end
    req_ready = 0;
    fill_valid = 0;
    fill_id = '0;
    fill_data = '0;
    fill_block = '0;
    fill_generation = 0;
  end

  function automatic void drop_all();
    for (int i = 0; i < 32; i++) begin
      busy[i] = 0;
    end
    outstanding = 0;
    credits = CREDITS;
  endfunction

  always @(posedge clk) begin
    int          slot;
    int          chosen;
    longint      oldest;
    logic [31:0] block;
    int          waiting;

    cycle++;

    // RESET
    // The port on this side resets with core_rst_n and may leave reset later than the block.
    if (!core_rst_n) begin
      in_reset = 1;
      release_count = release_delay;
      drop_all();
      req_ready <= 0;
      fill_valid <= 0;
    end else if (in_reset) begin
      if (fill_credit) begin
        fail("L2: credit pulse while the L2 side is still in reset");
      end
      if (release_count == 0) begin
        in_reset = 0;
        credits = CREDITS;
      end else begin
        release_count--;
      end
      req_ready <= 0;
      fill_valid <= 0;
    end else begin

      // CREDITS
      if (fill_credit) begin
        credits++;
        credits_total++;
        if (credits > CREDITS) begin
          fail($sformatf("L2: credit count %0d above %0d", credits, CREDITS));
          credits = CREDITS;
        end
      end

      // REQUESTS
      if (req_valid && req_ready) begin
        slot  = int'(req_data[36:32]);
        block = req_data[31:0];
        if (busy[slot]) begin
          fail($sformatf("L2: slot %0d requested again while outstanding (block %08h)", slot, block));
        end
        for (int i = 0; i < 32; i++) begin
          if (busy[i] && i != slot && slot_block[i] == block) begin
            fail($sformatf("L2: block %08h requested on slot %0d while slot %0d holds it", block, slot, i));
          end
        end
        if (!busy[slot]) begin
          outstanding++;
        end
        busy[slot] = 1;
        slot_block[slot] = block;
        slot_generation[slot] = generation;
        slot_ready_at[slot] = cycle + latency_min + random_below(latency_max - latency_min + 1);
        slot_order[slot] = order++;
        accepted_total++;
      end

      // FILLS
      chosen = -1;
      waiting = 0;
      if (!hold_fills) begin
        oldest = 0;
        for (int i = 0; i < 32; i++) begin
          if (busy[i] && slot_ready_at[i] <= cycle) begin
            waiting++;
            if (in_order) begin
              if (chosen < 0 || slot_order[i] < oldest) begin
                chosen = i;
                oldest = slot_order[i];
              end
            end
          end
        end
        if (!in_order && waiting > 0) begin
          slot = random_below(waiting);
          for (int i = 0; i < 32; i++) begin
            if (busy[i] && slot_ready_at[i] <= cycle) begin
              if (slot == 0) begin
                chosen = i;
              end
              slot--;
            end
          end
        end
      end
      if (chosen >= 0 && credits == 0) begin
        credit_stalls++;
        chosen = -1;
      end
      if (chosen >= 0) begin
        fill_valid <= 1;
        fill_id <= 5'(chosen);
        fill_data <= block_data(slot_block[chosen], slot_generation[chosen]);
        fill_block <= slot_block[chosen];
        fill_generation <= slot_generation[chosen];
        busy[chosen] = 0;
        outstanding--;
        credits--;
        fills_total++;
        last_fill_cycle = cycle;
      end else begin
        fill_valid <= 0;
      end

      req_ready <= !hold_ready && (random_below(100) < ready_percent);
    end
  end

endmodule
