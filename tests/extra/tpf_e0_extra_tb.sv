// Directed port tests of the counters, line valid flops, issue order and epochs after reset.
module tpf_e0_extra_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import tpf_tb_pkg::*;

  localparam int EXPECT_HIT  = 1;
  localparam int EXPECT_MISS = 2;
  localparam int RESET_NS    = 40;
  localparam int CREDITS     = 6;

  // CLOCKS AND RESETS
  logic core_clk    = 0;
  logic apb_pclk    = 0;
  logic core_rst_n  = 0;
  logic apb_presetn = 0;

  real   core_period_ns = 1.1111;
  real   core_high_ns;
  real   core_low_ns;
  real   apb_phase_ns   = 3.217;
  int    seed           = 1;
  string test           = "counter_clear";

  initial begin
    int period_ps;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("apb_phase_ns=%f", apb_phase_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test));
    period_ps = int'(core_period_ns * 1000.0 + 0.5);
    core_high_ns = real'(period_ps / 2) / 1000.0;
    core_low_ns  = real'(period_ps - period_ps / 2) / 1000.0;
    random_seed(seed);
  end

  initial begin
    #0.001;
    forever begin
      #(core_low_ns) core_clk = 1;
      #(core_high_ns) core_clk = 0;
    end
  end

  initial begin
    #(apb_phase_ns);
    forever begin
      #5 apb_pclk = 1;
      #5 apb_pclk = 0;
    end
  end

  // PORTS
  logic         apb_psel    = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite  = 0;
  logic [11:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         quad_valid  = 0;
  logic         quad_ready;
  logic [159:0] quad_data   = '0;

  logic         dmd_req_valid = 0;
  logic         dmd_req_ready;
  logic [31:0]  dmd_req_addr  = '0;
  logic [7:0]   dmd_req_tag   = '0;
  logic         dmd_rsp_valid;
  logic         dmd_rsp_hit;
  logic [7:0]   dmd_rsp_tag;
  logic [511:0] dmd_rsp_data;

  logic         l2_req_valid;
  logic         l2_req_ready   = 0;
  logic [47:0]  l2_req_data;
  logic         l2_fill_valid  = 0;
  logic [4:0]   l2_fill_id     = '0;
  logic [511:0] l2_fill_data   = '0;
  logic         l2_fill_credit;

  logic         scan_en   = 0;
  logic         scan_mode = 0;
  logic [31:0]  scan_in   = '0;
  logic [31:0]  scan_out;

  // Inputs reach the block a little after the edge that drives them, so that registers on gated
  // clocks sample the value of the cycle they belong to.
  localparam real INPUT_DELAY_NS = 0.1;

  logic         apb_psel_pin;
  logic         apb_penable_pin;
  logic         apb_pwrite_pin;
  logic [11:0]  apb_paddr_pin;
  logic [31:0]  apb_pwdata_pin;
  logic         quad_valid_pin;
  logic [159:0] quad_data_pin;
  logic         dmd_req_valid_pin;
  logic [31:0]  dmd_req_addr_pin;
  logic [7:0]   dmd_req_tag_pin;
  logic         l2_req_ready_pin;
  logic         l2_fill_valid_pin;
  logic [4:0]   l2_fill_id_pin;
  logic [511:0] l2_fill_data_pin;

  assign #(INPUT_DELAY_NS) apb_psel_pin      = apb_psel;
  assign #(INPUT_DELAY_NS) apb_penable_pin   = apb_penable;
  assign #(INPUT_DELAY_NS) apb_pwrite_pin    = apb_pwrite;
  assign #(INPUT_DELAY_NS) apb_paddr_pin     = apb_paddr;
  assign #(INPUT_DELAY_NS) apb_pwdata_pin    = apb_pwdata;
  assign #(INPUT_DELAY_NS) quad_valid_pin    = quad_valid;
  assign #(INPUT_DELAY_NS) quad_data_pin     = quad_data;
  assign #(INPUT_DELAY_NS) dmd_req_valid_pin = dmd_req_valid;
  assign #(INPUT_DELAY_NS) dmd_req_addr_pin  = dmd_req_addr;
  assign #(INPUT_DELAY_NS) dmd_req_tag_pin   = dmd_req_tag;
  assign #(INPUT_DELAY_NS) l2_req_ready_pin  = l2_req_ready;
  assign #(INPUT_DELAY_NS) l2_fill_valid_pin = l2_fill_valid;
  assign #(INPUT_DELAY_NS) l2_fill_id_pin    = l2_fill_id;
  assign #(INPUT_DELAY_NS) l2_fill_data_pin  = l2_fill_data;

  tpf dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .apb_pclk       (apb_pclk),
    .apb_presetn    (apb_presetn),
    .apb_psel       (apb_psel_pin),
    .apb_penable    (apb_penable_pin),
    .apb_pwrite     (apb_pwrite_pin),
    .apb_paddr      (apb_paddr_pin),
    .apb_pwdata     (apb_pwdata_pin),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .quad_valid     (quad_valid_pin),
    .quad_ready     (quad_ready),
    .quad_data      (quad_data_pin),
    .dmd_req_valid  (dmd_req_valid_pin),
    .dmd_req_ready  (dmd_req_ready),
    .dmd_req_addr   (dmd_req_addr_pin),
    .dmd_req_tag    (dmd_req_tag_pin),
    .dmd_rsp_valid  (dmd_rsp_valid),
    .dmd_rsp_hit    (dmd_rsp_hit),
    .dmd_rsp_tag    (dmd_rsp_tag),
    .dmd_rsp_data   (dmd_rsp_data),
    .l2_req_valid   (l2_req_valid),
    .l2_req_ready   (l2_req_ready_pin),
    .l2_req_data    (l2_req_data),
    .l2_fill_valid  (l2_fill_valid_pin),
    .l2_fill_id     (l2_fill_id_pin),
    .l2_fill_data   (l2_fill_data_pin),
    .l2_fill_credit (l2_fill_credit),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // BENCH STATE
  typedef struct {
    logic [31:0] address;
    int          slot;
    longint      cycle;
    bit          filled;
  } request_t;

  typedef struct {
    logic [31:0] address;
    logic [7:0]  tag;
    longint      cycle;
    int          expect_result;
  } lookup_t;

  typedef struct {
    bit           idle;
    logic [159:0] word;
  } quad_item_t;

  longint      cycle = 0;
  stream_model model;

  quad_item_t  quad_queue[$];
  lookup_t     lookup_queue[$];
  lookup_t     pending[$];
  logic [7:0]  next_tag = 0;

  // L2 side: requests taken since the last core reset, in the order L2 took them
  request_t    taken[$];
  bit          l2_ready_enable = 1;
  bit          l2_auto_fill = 1;
  int          l2_latency = 4;
  bit          released[32];
  int          l2_credits = CREDITS;
  int          credit_pulses = 0;
  bit          l2_wait_previous = 0;
  logic [47:0] l2_data_previous;
  bit          core_released = 0;

  initial begin
    model = new();
    model.lanes = 3;
    for (int slot = 0; slot < 32; slot++) begin
      released[slot] = 0;
    end
  end

  function automatic int outstanding();
    int count = 0;
    foreach (taken[index]) begin
      if (!taken[index].filled) count++;
    end
    return count;
  endfunction

  function automatic int taken_index(logic [31:0] address);
    foreach (taken[index]) begin
      if (taken[index].address == address) return index;
    end
    return -1;
  endfunction

  // EDGE MONITOR AND DRIVERS
  always @(posedge core_clk) begin : edge_monitor
    lookup_t    entry;
    quad_item_t quad_item;
    int         chosen;

    cycle <= cycle + 1;

    // UNKNOWN CONTROL OUTPUTS
    if (core_rst_n && apb_presetn) core_released <= 1;
    if (core_released && $isunknown({quad_ready, dmd_req_ready, dmd_rsp_valid, dmd_rsp_hit, l2_req_valid,
                                     l2_fill_credit})) begin
      fail("control output unknown at a core_clk edge after reset");
    end
    if (core_released && l2_req_valid === 1'b1 && $isunknown(l2_req_data)) begin
      fail("l2_req_data unknown while l2_req_valid is high");
    end

    if (!core_rst_n) begin
      if (quad_ready || dmd_req_ready || dmd_rsp_valid || l2_req_valid || l2_fill_credit) begin
        fail("core port offers or takes a transfer in reset");
      end
      taken.delete();
      pending.delete();
      l2_credits = CREDITS;
      l2_wait_previous = 0;
      for (int slot = 0; slot < 32; slot++) begin
        released[slot] = 0;
      end
      l2_req_ready <= 0;
      l2_fill_valid <= 0;
    end else begin

      // DEMAND RESPONSES
      if (pending.size() > 0 && pending[0].cycle + 6 == cycle) begin
        entry = pending.pop_front();
        if (dmd_rsp_valid !== 1'b1) begin
          fail($sformatf("no response for the lookup of block %08h", entry.address));
        end else begin
          if (dmd_rsp_tag != entry.tag) begin
            fail($sformatf("response tag %0d, expected %0d", dmd_rsp_tag, entry.tag));
          end
          if (dmd_rsp_hit) begin
            if (dmd_rsp_data != block_data(entry.address, 0)) begin
              fail($sformatf("hit data of block %08h is not its L2 data", entry.address));
            end
            if (entry.expect_result == EXPECT_MISS) begin
              fail($sformatf("hit on block %08h, which must miss", entry.address));
            end
          end else begin
            if (entry.expect_result == EXPECT_HIT) begin
              fail($sformatf("miss on block %08h, which must hit", entry.address));
            end
          end
        end
      end else if (dmd_rsp_valid) begin
        fail("demand response with no lookup due in this cycle");
      end

      // DEMAND ACCEPT
      if (dmd_req_valid && dmd_req_ready) begin
        entry = lookup_queue.pop_front();
        entry.tag = dmd_req_tag;
        entry.cycle = cycle;
        pending.push_back(entry);
      end

      // QUAD ACCEPT
      if (quad_valid && quad_ready) begin
        model.accept(quad_data, cycle);
      end

      // L2 REQUESTS
      if (l2_wait_previous && l2_req_valid !== 1'b1) begin
        fail("l2_req_valid withdrawn before ready");
      end
      if (l2_wait_previous && l2_req_data != l2_data_previous) begin
        fail("l2_req_data changed while the request waited for ready");
      end
      if (l2_req_valid && l2_req_ready) begin
        request_t request;
        request.address = l2_req_data[31:0];
        request.slot = int'(l2_req_data[36:32]);
        request.cycle = cycle;
        request.filled = 0;
        foreach (taken[index]) begin
          if (!taken[index].filled && taken[index].slot == request.slot) begin
            fail($sformatf("slot %0d requested again while outstanding", request.slot));
          end
        end
        taken.push_back(request);
      end
      l2_wait_previous = l2_req_valid && !l2_req_ready;
      l2_data_previous = l2_req_data;

      // CREDITS
      if (l2_fill_credit) begin
        l2_credits++;
        credit_pulses++;
        if (l2_credits > CREDITS) begin
          fail($sformatf("credit count %0d above %0d", l2_credits, CREDITS));
          l2_credits = CREDITS;
        end
      end

      // FILLS
      // Fills go in the order L2 took the requests, automatically after a fixed latency or once
      // the test releases their slot.
      chosen = -1;
      if (l2_credits > 0) begin
        foreach (taken[index]) begin
          if (chosen < 0 && !taken[index].filled &&
              (l2_auto_fill ? (taken[index].cycle + l2_latency <= cycle) : released[taken[index].slot])) begin
            chosen = index;
          end
        end
      end
      if (chosen >= 0) begin
        taken[chosen].filled = 1;
        released[taken[chosen].slot] = 0;
        l2_credits--;
        l2_fill_valid <= 1;
        l2_fill_id <= 5'(taken[chosen].slot);
        l2_fill_data <= block_data(taken[chosen].address, 0);
      end else begin
        l2_fill_valid <= 0;
      end

      l2_req_ready <= l2_ready_enable;
    end

    // QUAD DRIVER
    if (quad_queue.size() > 0) begin
      quad_item = quad_queue.pop_front();
      quad_valid <= !quad_item.idle;
      quad_data <= quad_item.word;
    end else begin
      quad_valid <= 0;
    end

    // DEMAND DRIVER
    if (!(dmd_req_valid && !dmd_req_ready)) begin
      if (lookup_queue.size() > 0) begin
        dmd_req_valid <= 1;
        dmd_req_addr <= lookup_queue[0].address;
        dmd_req_tag <= next_tag;
        next_tag = next_tag + 1;
      end else begin
        dmd_req_valid <= 0;
      end
    end
  end

  // HELPERS
  task automatic tick(int count = 1);
    repeat (count) @(posedge core_clk);
    #0.05;
  endtask

  function automatic void push_quad(logic [159:0] word);
    quad_item_t item;
    item.idle = 0;
    item.word = word;
    quad_queue.push_back(item);
  endfunction

  function automatic void push_idle(int count);
    quad_item_t item;
    item.idle = 1;
    item.word = '0;
    repeat (count) quad_queue.push_back(item);
  endfunction

  function automatic logic [159:0] quad_at(int key, int desc, int x, int y, int direction);
    int dudx;
    int dvdx;
    int dudy;
    int dvdy;
    footprint(direction, dudx, dvdx, dudy, dvdy);
    return quad_builder::build(key, x, desc, 0, x, y, dudx, dvdx, dudy, dvdy);
  endfunction

  task automatic lookup(logic [31:0] address, int expect_result);
    lookup_t entry;
    entry.address = address;
    entry.tag = '0;
    entry.cycle = 0;
    entry.expect_result = expect_result;
    lookup_queue.push_back(entry);
  endtask

  task automatic wait_lookups();
    int waited = 0;
    while (lookup_queue.size() > 0 || dmd_req_valid || pending.size() > 0) begin
      tick();
      if (++waited > 5000) begin
        fail("lookups never drained");
        finish_run();
      end
    end
  endtask

  task automatic wait_quads();
    while (quad_queue.size() > 0 || quad_valid) tick();
  endtask

  // Quiet means no quad or lookup left, every request filled and every credit back for 64 cycles.
  task automatic quiesce(string where);
    int quiet = 0;
    int waited = 0;
    wait_quads();
    wait_lookups();
    while (quiet < 64) begin
      tick();
      if (outstanding() == 0 && l2_credits == CREDITS && !l2_req_valid && !l2_fill_valid) quiet++;
      else quiet = 0;
      if (++waited > 20000) begin
        fail($sformatf("%s: no quiescence (%0d outstanding, %0d credits)", where, outstanding(), l2_credits));
        finish_run();
      end
    end
  endtask

  // APB MASTER
  task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata);
    int waited = 0;
    rdata = '0;
    @(posedge apb_pclk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge apb_pclk);
    apb_penable = 1;
    forever begin
      @(posedge apb_pclk);
      if (apb_pready) begin
        rdata = apb_prdata;
        if (apb_pslverr) begin
          fail($sformatf("APB %s of %03h ended with pslverr", write ? "write" : "read", address));
        end
        break;
      end
      if (++waited > 30) begin
        fail($sformatf("APB access to %03h never completed", address));
        break;
      end
    end
    apb_psel = 0;
    apb_penable = 0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    apb_transfer(1, address, data, ignored);
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    apb_transfer(0, address, 32'h0, data);
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data != expected) begin
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, expected));
    end
  endtask

  task automatic configure_descriptor(int index, logic [31:0] base, int w_log2, int h_log2, int max_lod);
    logic [31:0] cfg;
    cfg = desc_cfg_word(w_log2, h_log2, max_lod, 1);
    apb_write(desc_base_register(index), base);
    apb_write(desc_cfg_register(index), cfg);
    model.descriptors[index] = descriptor_from_words(base, cfg);
  endtask

  task automatic set_prefetch(bit enable);
    apb_write(REG_CTRL, {31'b0, enable});
    model.pf_en = enable;
  endtask

  // RESETS
  task automatic power_up();
    core_rst_n = 0;
    apb_presetn = 0;
    #(RESET_NS + 13);
    core_rst_n = 1;
    #3.1;
    apb_presetn = 1;
    tick(100);
  endtask

  task automatic core_reset();
    @(posedge core_clk);
    #(core_period_ns / 2.0);
    core_rst_n = 0;
    #(RESET_NS);
    core_rst_n = 1;
    model.clear();
    tick(100);
  endtask

  // FINISH
  bit finished = 0;

  task automatic finish_run();
    if (finished) return;
    finished = 1;
    if (errors == 0) begin
      $display("TEST %s PASS", test);
      $display("BENCH PASS");
    end else begin
      $display("TEST %s FAIL", test);
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  initial begin
    #20000;
    fail("watchdog: run still going after 20 us");
    finish_run();
  end

  initial begin
    #0.5;
    $display("RUN %s seed %0d core period %.4f ns", test, seed, core_period_ns);
    case (test)
      "counter_clear":   run_counter_clear();
      "line_invalidate": run_line_invalidate();
      "age_order":       run_age_order();
      "epoch_reset":     run_epoch_reset();
      default:           fail({"unknown test ", test});
    endcase
    finish_run();
  end

  // COUNTER CLEAR ABOVE THE LOW BYTE
  // Two streams of 150 quads each lift CNT_QUADS to 300 and CNT_CANDIDATES far past 255, so both
  // hold bits above the low byte when they are cleared.
  task automatic run_counter_clear();
    int candidates_before;
    logic [31:0] value;

    power_up();
    configure_descriptor(0, 32'h0001_0000, 5, 5, 3);
    set_prefetch(1);

    for (int step = 0; step < 150; step++) begin
      push_quad(quad_at(12'h101, 0, step, 2, 0));
      push_idle(1);
    end
    for (int step = 0; step < 150; step++) begin
      push_quad(quad_at(12'h202, 0, step, 12, 0));
      push_idle(1);
    end
    quiesce("counter_clear streams");

    apb_expect(REG_CNT_QUADS, 32'd300, "before the clear, CNT_QUADS");
    apb_read(REG_CNT_CANDIDATES, value);
    if (value != 32'(model.candidates)) begin
      fail($sformatf("before the clear, CNT_CANDIDATES %0d, the quads predict %0d", value, model.candidates));
    end
    if (value < 256) begin
      fail($sformatf("CNT_CANDIDATES %0d never passed 255, so the clear is not tested", value));
    end

    apb_write(REG_CNT_QUADS, 32'h0000_0000);
    apb_write(REG_CNT_CANDIDATES, 32'hFFFF_FFFF);
    apb_expect(REG_CNT_QUADS, 32'd0, "after the clear, CNT_QUADS");
    apb_expect(REG_CNT_CANDIDATES, 32'd0, "after the clear, CNT_CANDIDATES");

    // counting on from zero
    candidates_before = model.candidates;
    for (int step = 150; step < 156; step++) begin
      push_quad(quad_at(12'h101, 0, step, 2, 0));
      push_idle(1);
    end
    quiesce("counter_clear count on");
    apb_expect(REG_CNT_QUADS, 32'd6, "after six more quads, CNT_QUADS");
    apb_read(REG_CNT_CANDIDATES, value);
    if (value != 32'(model.candidates - candidates_before) || value == 0) begin
      fail($sformatf("after six more quads, CNT_CANDIDATES %0d, the quads predict %0d", value,
                     model.candidates - candidates_before));
    end
  endtask

  // INVALIDATE OF EVERY LINE
  // Descriptor 1's base puts Morton blocks 0 to 3 of every tile into sets 60 to 63, so one stream
  // stages lines in those sets as well as in the others.
  task automatic run_line_invalidate();
    int          per_set[64];
    int          staged;
    logic [31:0] blocks[$];
    logic [31:0] status;

    power_up();
    configure_descriptor(1, 32'h0004_003C, 5, 5, 0);
    set_prefetch(1);

    for (int step = 0; step < 28; step++) begin
      push_quad(quad_at(12'h155, 1, step, 0, 6));
      push_idle(6);
    end
    quiesce("line_invalidate stream");

    foreach (per_set[index]) per_set[index] = 0;
    foreach (taken[index]) begin
      per_set[taken[index].address[5:0]]++;
      blocks.push_back(taken[index].address);
    end
    for (int index = 60; index < 64; index++) begin
      if (per_set[index] == 0) begin
        fail($sformatf("no block was staged in set %0d, so its rows are not tested", index));
      end
    end

    // staged before the invalidate
    staged = 0;
    foreach (blocks[index]) begin
      if (per_set[blocks[index][5:0]] <= 4) begin
        lookup(blocks[index], EXPECT_HIT);
        staged++;
      end
    end
    wait_lookups();
    $display("line_invalidate: %0d blocks requested, %0d in sets 60 to 63, %0d looked up before the invalidate",
             blocks.size(), per_set[60] + per_set[61] + per_set[62] + per_set[63], staged);

    apb_write(REG_CTRL, 32'h0000_0003);
    apb_read(REG_STATUS, status);
    if (status[0]) begin
      fail("STATUS.INV_BUSY set with no request outstanding");
    end

    foreach (blocks[index]) begin
      lookup(blocks[index], EXPECT_MISS);
    end
    wait_lookups();
    apb_expect(REG_CNT_FILLS, 32'(blocks.size()), "CNT_FILLS");
  endtask

  // ISSUE ORDER ACROSS SLOT 0 AND THE UPPER SLOTS
  // An isotropic stream gives one candidate a quad from its fifth quad on, each a new block, so
  // every quad from then on allocates exactly one block. With L2's fills held, slot 0 is freed
  // and taken again while the output register waits, and then the upper slots are taken after it.
  // L2 must see the requests in allocation order.
  function automatic logic [31:0] age_block(int step);
    logic [31:0] address;
    int          distance;
    distance = issue_distance(step < 15 ? step : 15);
    void'(block_address(model.descriptors[2], 0, step + distance, 3, address));
    return address;
  endfunction

  task automatic age_quad(int step);
    push_quad(quad_at(12'h333, 2, step, 3, 7));
    tick(24);
  endtask

  task automatic release_slot(int slot);
    int pulses;
    pulses = credit_pulses;
    released[slot] = 1;
    for (int waited = 0; waited < 200 && credit_pulses == pulses; waited++) tick();
    if (credit_pulses == pulses) begin
      fail($sformatf("the fill of slot %0d never drained", slot));
    end
    tick(4);
  endtask

  task automatic run_age_order();
    logic [31:0] expected[$];
    logic [31:0] status;
    int          slot_of_d;
    int          slot_of_e;

    power_up();
    configure_descriptor(2, 32'h0010_0000, 5, 5, 0);
    set_prefetch(1);
    l2_auto_fill = 0;
    l2_ready_enable = 1;

    // warm the stream, then fill slots 0 to 7
    for (int step = 0; step < 4; step++) age_quad(step);
    if (taken.size() != 0) begin
      fail($sformatf("%0d requests before the stream reached confidence 4", taken.size()));
    end
    for (int step = 4; step < 12; step++) begin
      age_quad(step);
      expected.push_back(age_block(step));
    end
    if (taken.size() != 8) begin
      fail($sformatf("%0d requests taken after eight predicting quads, expected 8", taken.size()));
      finish_run();
    end

    // C in slot 1 waits in the output register
    release_slot(1);
    l2_ready_enable = 0;
    tick(4);
    age_quad(12);
    expected.push_back(age_block(12));

    // D takes slot 0 again, then E and F take upper slots
    release_slot(0);
    for (int step = 13; step < 16; step++) begin
      age_quad(step);
      expected.push_back(age_block(step));
    end
    apb_read(REG_STATUS, status);
    if (status[13:8] != 6'd10) begin
      fail($sformatf("STATUS.LIVE_SLOTS %0d with ten requests outstanding or waiting", status[13:8]));
    end

    l2_ready_enable = 1;
    tick(40);

    if (taken.size() != expected.size()) begin
      fail($sformatf("L2 took %0d requests, expected %0d", taken.size(), expected.size()));
    end
    foreach (expected[index]) begin
      if (index < taken.size() && taken[index].address != expected[index]) begin
        fail($sformatf("request %0d to L2 is block %08h on slot %0d, allocation order gives %08h (at %0d)", index,
                       taken[index].address, taken[index].slot, expected[index], taken_index(expected[index])));
      end
    end
    slot_of_d = taken_index(expected[9]) >= 0 ? taken[taken_index(expected[9])].slot : -1;
    slot_of_e = taken_index(expected[10]) >= 0 ? taken[taken_index(expected[10])].slot : -1;
    $display("age_order: C on slot %0d, D on slot %0d, E on slot %0d", taken.size() > 8 ? taken[8].slot : -1,
             slot_of_d, slot_of_e);
    if (slot_of_d != 0 || slot_of_e < 8) begin
      fail("slot 0 was not taken again before an upper slot, so the case is not reached");
    end

    // drain
    l2_auto_fill = 1;
    quiesce("age_order drain");
    apb_read(REG_STATUS, status);
    if (status[13:8] != 0) begin
      fail($sformatf("STATUS.LIVE_SLOTS %0d when idle", status[13:8]));
    end
  endtask

  // EPOCHS AFTER RESET
  // A stream builds confidence, issues, and is redirected; the candidates in flight at the
  // redirect carry the old epoch and must never reach L2. The same runs again after a core
  // reset in mid-traffic. Run from a random start state.
  task automatic epoch_round(int key, string where);
    logic [31:0] stale[$];
    logic [31:0] fresh[$];
    int          found;

    // old trend along y = 5, new trend along y = 20
    for (int step = 0; step < 20; step++) begin
      push_quad(quad_at(key, 0, step, 5, 7));
      if (step >= 17) stale.push_back(epoch_old_block(step, 5));
    end
    for (int step = 0; step < 12; step++) begin
      push_quad(quad_at(key, 0, 100 + step, 20, 7));
      push_idle(2);
      if (step >= 4) fresh.push_back(epoch_new_block(step));
    end
    quiesce(where);

    foreach (stale[index]) begin
      if (taken_index(stale[index]) >= 0) begin
        fail($sformatf("%s: block %08h of the old trend reached L2 after the redirect", where, stale[index]));
      end
    end
    found = 0;
    foreach (fresh[index]) begin
      if (taken_index(fresh[index]) >= 0) found++;
    end
    if (found != fresh.size()) begin
      fail($sformatf("%s: %0d of %0d blocks of the new trend reached L2", where, found, fresh.size()));
    end
    if (taken.size() < 10) begin
      fail($sformatf("%s: only %0d requests reached L2", where, taken.size()));
    end
  endtask

  function automatic logic [31:0] epoch_old_block(int step, int y);
    logic [31:0] address;
    void'(block_address(model.descriptors[0], 0, step + issue_distance(step), y, address));
    return address;
  endfunction

  function automatic logic [31:0] epoch_new_block(int step);
    logic [31:0] address;
    void'(block_address(model.descriptors[0], 0, 100 + step + issue_distance(step), 20, address));
    return address;
  endfunction

  task automatic run_epoch_reset();
    logic [31:0] redirects;

    power_up();
    configure_descriptor(0, 32'h0001_0000, 5, 5, 3);
    set_prefetch(1);
    epoch_round(12'h0A1, "epoch_reset after power-up");
    apb_read(REG_CNT_REDIRECTS, redirects);
    if (redirects != 32'(model.redirects) || redirects == 0) begin
      fail($sformatf("CNT_REDIRECTS %0d, the quads give %0d", redirects, model.redirects));
    end

    // reset with epochs advanced, then the same stream again
    core_reset();
    apb_write(REG_CTRL, 32'h0);
    configure_descriptor(0, 32'h0001_0000, 5, 5, 3);
    set_prefetch(1);
    epoch_round(12'h0A1, "epoch_reset after a core reset");
  endtask

endmodule
