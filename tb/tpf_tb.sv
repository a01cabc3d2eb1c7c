// Self-checking top-level testbench of the texture-block prefetcher.
module tpf_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import tpf_tb_pkg::*;

  localparam int EXPECT_ANY  = 0;
  localparam int EXPECT_HIT  = 1;
  localparam int EXPECT_MISS = 2;
  localparam int RESET_NS    = 40;

  // CLOCKS AND RESETS
  logic core_clk    = 0;
  logic apb_pclk    = 0;
  logic core_rst_n  = 0;
  logic apb_presetn = 0;

  real core_period_ns = 1.1111;
  real core_high_ns;
  real core_low_ns;
  real apb_phase_ns   = 3.217;
  int  seed           = 1;
  int  watchdog_us    = 0;                 // 0: twice the run's usual length
  string test         = "workload";
  string case_name    = "workload";
  int    lanes        = 3;                 // prediction lanes of the RTL's LANES

  initial begin
    int period_ps;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("apb_phase_ns=%f", apb_phase_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    void'($value$plusargs("lanes=%d", lanes));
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
  logic         l2_req_ready;
  logic [47:0]  l2_req_data;
  logic         l2_fill_valid;
  logic [4:0]   l2_fill_id;
  logic [511:0] l2_fill_data;
  logic         l2_fill_credit;
  logic [31:0]  l2_fill_block;
  int           l2_fill_generation;

  logic         scan_en   = 0;
  logic         scan_mode = 0;
  logic [31:0]  scan_in   = '0;
  logic [31:0]  scan_out;

  // Inputs reach the block a little after the edge that drives them, so register inputs on gated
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

  tpf_tb_l2 l2 (
    .clk             (core_clk),
    .core_rst_n      (core_rst_n),
    .req_valid       (l2_req_valid),
    .req_ready       (l2_req_ready),
    .req_data        (l2_req_data),
    .fill_valid      (l2_fill_valid),
    .fill_id         (l2_fill_id),
    .fill_data       (l2_fill_data),
    .fill_block      (l2_fill_block),
    .fill_generation (l2_fill_generation),
    .fill_credit     (l2_fill_credit)
  );

  // TRAFFIC SETTINGS
  int traffic_mode = 0;                   // 0 none, 1 workload, 2 random
  int stream_count = 0;
  int stream_key[16];
  int stream_desc[16];
  int stream_lod[16];
  int stream_x[16];
  int stream_y[16];
  int stream_direction[16];
  int stream_serial[16];
  int workload_slot = 0;
  int miss_percent = 0;
  int random_demand_percent = 70;

  // BENCH STATE
  longint      cycle = 0;
  stream_model model;

  typedef struct {
    bit           idle;
    logic [159:0] word;
  } quad_item_t;

  typedef struct {
    bit          idle;
    logic [31:0] address;
    int          expect_result;
  } demand_item_t;

  typedef struct {
    logic [31:0] address;
    logic [7:0]  tag;
    longint      cycle;
    int          expect_result;
    int          credits;
    int          floor;
  } pending_t;

  typedef struct {
    logic [31:0] address;
    int          slot;
    int          sidx;
    int          desc;
    longint      cycle;
  } request_t;

  quad_item_t   quad_queue[$];
  demand_item_t demand_queue[$];
  pending_t     pending[$];
  request_t     request_log[$];
  int           confidence_log[$];
  int           demand_expect_now = EXPECT_ANY;
  logic [7:0]   next_tag = 0;

  // demand results
  logic [511:0] last_hit_data;
  bit           hit_data_known = 0;
  int           result_of[logic [31:0]];
  int           latency_max = 0;
  int           responses_total = 0;

  // L2 port tracking
  bit           l2_wait_previous = 0;
  logic [47:0]  l2_data_previous;
  bit           l2_data_known = 0;
  int           fills_since_reset = 0;
  int           credits_since_reset = 0;
  int           fill_sequence_of[logic [31:0]];
  longint       fill_cycle_of[logic [31:0]];
  int unsigned  fill_generations[logic [31:0]];
  longint       request_cycle_of[logic [31:0]];
  longint       set_last_request[64];
  longint       set_last_miss[64];
  longint       last_cancel_cycle = -1;
  longint       clear_end_cycle = -1;
  longint       last_ready_low_cycle = -1000;
  int           generation_floor = 0;
  bit           check_allowed = 0;
  bit           allowed_blocks[logic [31:0]];
  logic [31:0]  recent_fills[$];

  // tallies since the counters were last cleared
  int           tally_quads = 0;
  int           tally_issues = 0;
  int           tally_credits = 0;
  int           tally_hits = 0;
  int           tally_misses = 0;
  int           base_candidates = 0;
  int           base_redirects = 0;
  bit           discards_possible = 0;

  // reset tracking
  int           core_up_cycles = 0;
  longint       last_core_reset_cycle = 0;

  // throughput window
  bit           window_active = 0;
  longint       window_cycles = 0;
  longint       window_hits = 0;
  longint       window_credits = 0;
  longint       window_quads = 0;
  longint       window_issues = 0;
  longint       window_demands = 0;

  // fills between the port and the banks
  bit           track_fills_held = 0;
  int           fills_held_min = 0;
  int           fills_held_max = 0;

  // register shadow
  logic [31:0]  shadow_base[16];
  logic [31:0]  shadow_cfg[16];
  logic [31:0]  shadow_ctrl = 0;

  initial begin
    #0.1;
    model = new();
    model.lanes = lanes;
    for (int i = 0; i < 64; i++) begin
      set_last_request[i] = -1;
      set_last_miss[i] = -1;
    end
    for (int i = 0; i < 16; i++) begin
      shadow_base[i] = 0;
      shadow_cfg[i] = 0;
    end
  end

  // RESIDENT BLOCK RULE
  // A block must hit when its fill has drained, no later request went to its set, no cancel or
  // invalidate could have evicted it unseen, and the request port has not been held off lately.
  // A demand miss cancels only the allocation of the missed block, so it counts for its own set;
  // a redirect may cancel allocations in any set.
  function automatic bit resident(logic [31:0] address, int credits, longint accept_cycle);
    longint requested;
    if (!fill_sequence_of.exists(address) || !request_cycle_of.exists(address)) begin
      return 0;
    end
    requested = request_cycle_of[address];
    if (fill_cycle_of[address] < requested) return 0;
    if (credits < fill_sequence_of[address]) return 0;
    if (set_last_request[address[5:0]] != requested) return 0;
    if (set_last_miss[address[5:0]] >= requested) return 0;
    if (last_cancel_cycle >= requested) return 0;
    if (clear_end_cycle >= requested) return 0;
    if (last_core_reset_cycle >= requested) return 0;
    if (last_ready_low_cycle + 32 >= accept_cycle) return 0;
    return 1;
  endfunction

  function automatic bit data_matches(logic [31:0] address, logic [511:0] data, int floor);
    int unsigned mask;
    mask = fill_generations[address];
    for (int g = 0; g < 32; g++) begin
      if (mask[g] && g >= floor && block_data(address, g) == data) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // REQUEST CHECK
  function automatic void check_request(logic [47:0] data);
    logic [31:0] address;
    int          sidx;
    int          desc;
    longint      key;
    request_t    request;
    address = data[31:0];
    sidx    = int'(data[43:37]);
    desc    = int'(data[47:44]);
    key     = model.prediction_key(address, sidx, desc);
    if (check_allowed && !allowed_blocks.exists(address)) begin
      fail($sformatf("L2 request for block %08h, which the case does not predict", address));
    end
    if (!model.predicted.exists(key)) begin
      fail($sformatf("L2 request for block %08h stream %0d descriptor %0d that no quad predicted",
                     address, sidx, desc));
    end else if (model.predicted[key].epoch != model.epoch[sidx] && cycle > model.redirect_cycle[sidx] + 4) begin
      fail($sformatf("L2 request for block %08h of stream %0d along its old trend, %0d cycles after the redirect",
                     address, sidx, cycle - model.redirect_cycle[sidx]));
    end
    set_last_request[address[5:0]] = cycle;
    request_cycle_of[address] = cycle;
    request.address = address;
    request.slot    = int'(data[36:32]);
    request.sidx    = sidx;
    request.desc    = desc;
    request.cycle   = cycle;
    request_log.push_back(request);
  endfunction

  // CLEAR ON CORE RESET
  function automatic void core_reset_seen();
    model.clear();
    pending.delete();
    hit_data_known = 0;
    l2_wait_previous = 0;
    l2_data_known = 0;
    fills_since_reset = 0;
    credits_since_reset = 0;
    fill_sequence_of.delete();
    fill_cycle_of.delete();
    fill_generations.delete();
    request_cycle_of.delete();
    recent_fills.delete();
    tally_quads = 0;
    tally_issues = 0;
    tally_credits = 0;
    tally_hits = 0;
    tally_misses = 0;
    base_candidates = 0;
    base_redirects = 0;
    discards_possible = 0;
    shadow_ctrl = 0;
    for (int i = 0; i < 16; i++) begin
      shadow_base[i] = 0;
      shadow_cfg[i] = 0;
    end
    last_core_reset_cycle = cycle;
  endfunction

  // EDGE MONITOR AND DRIVERS
  always @(posedge core_clk) begin : edge_monitor
    pending_t     entry;
    quad_item_t   quad_item;
    demand_item_t demand_item;
    int           latency;
    bit           new_offer;

    cycle <= cycle + 1;

    // RESET OUTPUTS
    if (!core_rst_n) begin
      if (quad_ready || dmd_req_ready || dmd_rsp_valid || l2_req_valid || l2_fill_credit) begin
        fail($sformatf("core port offers or takes a transfer in reset (quad_ready %b dmd_req_ready %b dmd_rsp_valid %b l2_req_valid %b l2_fill_credit %b)",
                       quad_ready, dmd_req_ready, dmd_rsp_valid, l2_req_valid, l2_fill_credit));
      end
      core_up_cycles = 0;
      core_reset_seen();
    end else begin
      core_up_cycles++;
      if (core_up_cycles >= 6 && !quad_ready) begin
        fail("quad_ready low outside reset");
      end
      if (core_up_cycles == 6 && !dmd_req_ready) begin
        fail("dmd_req_ready not up four cycles after the core reset");
      end

      // DEMAND RESPONSES
      if (pending.size() > 0 && pending[0].cycle + 6 == cycle) begin
        entry = pending.pop_front();
        responses_total++;
        if (!dmd_rsp_valid) begin
          fail($sformatf("no response for demand tag %0d block %08h, accepted at cycle %0d", entry.tag,
                         entry.address, entry.cycle));
        end else begin
          latency = int'(cycle - 1 - entry.cycle);
          if (latency > latency_max) latency_max = latency;
          if (dmd_rsp_tag != entry.tag) begin
            fail($sformatf("response tag %0d, expected %0d", dmd_rsp_tag, entry.tag));
          end
          if (dmd_rsp_hit) begin
            tally_hits++;
            result_of[entry.address] = 1;
            if (!fill_generations.exists(entry.address)) begin
              fail($sformatf("hit on block %08h, which L2 has not filled since reset", entry.address));
            end else if (!data_matches(entry.address, dmd_rsp_data, entry.floor)) begin
              fail($sformatf("hit data of block %08h is not that block's L2 data", entry.address));
            end
            if (entry.expect_result == EXPECT_MISS) begin
              fail($sformatf("hit on block %08h, which must miss", entry.address));
            end
          end else begin
            tally_misses++;
            result_of[entry.address] = 0;
            if (entry.expect_result == EXPECT_HIT) begin
              fail($sformatf("miss on block %08h, which must hit", entry.address));
            end else if (resident(entry.address, entry.credits, entry.cycle)) begin
              fail($sformatf("miss on resident block %08h accepted at cycle %0d (requested at %0d, filled at %0d as fill %0d, %0d credits back at accept)",
                             entry.address, entry.cycle, request_cycle_of[entry.address],
                             fill_cycle_of[entry.address], fill_sequence_of[entry.address], entry.credits));
            end
            set_last_miss[entry.address[5:0]] = cycle;
          end
        end
      end else if (dmd_rsp_valid) begin
        fail("demand response with no request due in this cycle");
      end

      // held hit data
      if (hit_data_known && !(dmd_rsp_valid && dmd_rsp_hit) && dmd_rsp_data != last_hit_data) begin
        fail($sformatf("dmd_rsp_data changed without a hit, %0d cycles after the core reset (valid %b hit %b)",
                       core_up_cycles, dmd_rsp_valid, dmd_rsp_hit));
        last_hit_data = dmd_rsp_data;
      end
      if (dmd_rsp_valid && dmd_rsp_hit) begin
        last_hit_data = dmd_rsp_data;
        hit_data_known = 1;
      end

      // DEMAND ACCEPT
      if (dmd_req_valid && dmd_req_ready) begin
        entry.address       = dmd_req_addr;
        entry.tag           = dmd_req_tag;
        entry.cycle         = cycle;
        entry.expect_result = demand_expect_now;
        entry.credits       = credits_since_reset;
        entry.floor         = generation_floor;
        pending.push_back(entry);
        if (window_active) window_demands++;
      end

      // QUAD ACCEPT
      if (quad_valid && quad_ready) begin
        model.accept(quad_data, cycle);
        confidence_log.push_back(model.out_confidence);
        tally_quads++;
        if (window_active) window_quads++;
        if (model.out_redirect) begin
          if (cycle + 4 > last_cancel_cycle) last_cancel_cycle = cycle + 4;
        end
      end

      // L2 REQUESTS
      if (l2_req_valid) begin
        new_offer = !l2_wait_previous;
        if (l2_wait_previous && l2_req_data != l2_data_previous) begin
          fail("l2_req_data changed while the request waited for ready");
        end
        if (new_offer) begin
          check_request(l2_req_data);
        end
        if (!l2_req_ready) begin
          last_ready_low_cycle = cycle;
        end else begin
          tally_issues++;
          if (window_active) window_issues++;
        end
      end else begin
        if (l2_wait_previous) begin
          fail("l2_req_valid withdrawn before ready");
        end
        if (l2_data_known && l2_req_data != l2_data_previous) begin
          fail($sformatf("l2_req_data changed while l2_req_valid is low, %0d cycles after the core reset",
                         core_up_cycles));
        end
      end
      l2_wait_previous = l2_req_valid && !l2_req_ready;
      l2_data_previous = l2_req_data;
      if (l2_req_valid) l2_data_known = 1;

      // FILLS AND CREDITS
      if (l2_fill_valid) begin
        fills_since_reset++;
        fill_sequence_of[l2_fill_block] = fills_since_reset;
        fill_cycle_of[l2_fill_block] = cycle;
        if (!fill_generations.exists(l2_fill_block)) fill_generations[l2_fill_block] = 0;
        fill_generations[l2_fill_block] |= 32'h1 << l2_fill_generation;
        recent_fills.push_back(l2_fill_block);
        if (recent_fills.size() > 96) void'(recent_fills.pop_front());
      end
      if (l2_fill_credit) begin
        credits_since_reset++;
        tally_credits++;
        if (window_active) window_credits++;
      end

      if (track_fills_held) begin
        if (fills_since_reset - credits_since_reset < fills_held_min) fills_held_min = fills_since_reset - credits_since_reset;
        if (fills_since_reset - credits_since_reset > fills_held_max) fills_held_max = fills_since_reset - credits_since_reset;
      end

      if (window_active) begin
        window_cycles++;
        if (dmd_rsp_valid && dmd_rsp_hit) window_hits++;
      end
    end

    // QUAD DRIVER
    if (!(quad_valid && !quad_ready)) begin
      if (quad_queue.size() > 0) begin
        quad_item = quad_queue.pop_front();
        quad_valid <= !quad_item.idle;
        if (!quad_item.idle) quad_data <= quad_item.word;
      end else begin
        quad_valid <= 0;
      end
    end

    // DEMAND DRIVER
    if (!(dmd_req_valid && !dmd_req_ready)) begin
      if (demand_queue.size() > 0) begin
        demand_item = demand_queue.pop_front();
        dmd_req_valid <= !demand_item.idle;
        if (!demand_item.idle) begin
          dmd_req_addr <= demand_item.address;
          dmd_req_tag <= next_tag;
          next_tag = next_tag + 1;
          demand_expect_now = demand_item.expect_result;
        end
      end else begin
        dmd_req_valid <= 0;
      end
    end

    generate_traffic();
  end

  // RESET INSTANT CHECKS
  always @(negedge core_rst_n) begin
    #0.002;
    if (quad_ready || dmd_req_ready || dmd_rsp_valid || l2_req_valid || l2_fill_credit) begin
      fail("core port ready or valid still high at the instant of reset");
    end
  end

  always @(negedge apb_presetn) begin
    #0.002;
    if (apb_pready) begin
      fail("apb_pready still high at the instant of reset");
    end
  end

  always @(posedge apb_pclk) begin
    if (!apb_presetn && apb_pready) begin
      fail("apb_pready high in reset");
    end
  end

  // RELEASE OF THE CORE RESET
  // The synchronizer keeps the core in reset for two edges after core_rst_n rises, and the port
  // flops load at the third, so the first three edges take no quad or lookup. Both ready outputs
  // are up by the fifth. A release within 20 ps of an edge is not judged.
  realtime core_rise_time = -1.0;
  int      edges_after_rise = 8;

  always @(posedge core_rst_n) begin
    core_rise_time = $realtime;
    edges_after_rise = 0;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n || scan_mode) begin
      edges_after_rise = 8;
    end else if (edges_after_rise < 8) begin
      edges_after_rise++;
      if (edges_after_rise == 1 && $realtime - core_rise_time < 0.02) begin
        edges_after_rise = 8;
      end else if (edges_after_rise <= 3 && (quad_ready || dmd_req_ready)) begin
        fail($sformatf("ready at edge %0d after core_rst_n rose, while the synchronized reset still holds (quad_ready %b dmd_req_ready %b)",
                       edges_after_rise, quad_ready, dmd_req_ready));
      end else if (edges_after_rise == 5 && !(quad_ready && dmd_req_ready)) begin
        fail($sformatf("ready outputs not up at edge 5 after core_rst_n rose (quad_ready %b dmd_req_ready %b)",
                       quad_ready, dmd_req_ready));
      end
    end
  end

  // UNKNOWN CONTROL OUTPUTS
  // Four-state simulators flag a control output that is X or Z once both resets are released.
  bit core_released_seen = 0;
  bit apb_released_seen = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && apb_presetn) core_released_seen <= 1;
    if (core_released_seen &&
        $isunknown({quad_ready, dmd_req_ready, dmd_rsp_valid, dmd_rsp_hit, l2_req_valid, l2_fill_credit})) begin
      $error("unknown control output at a core_clk edge");
    end
  end

  always @(posedge apb_pclk) begin
    if (core_rst_n && apb_presetn) apb_released_seen <= 1;
    if (apb_released_seen && $isunknown({apb_pready, apb_pslverr})) begin
      $error("unknown control output at an apb_pclk edge");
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

  function automatic void push_quad_idle(int count);
    quad_item_t item;
    item.idle = 1;
    item.word = '0;
    for (int i = 0; i < count; i++) quad_queue.push_back(item);
  endfunction

  function automatic void push_demand(logic [31:0] address, int expect_result);
    demand_item_t item;
    item.idle = 0;
    item.address = address;
    item.expect_result = expect_result;
    demand_queue.push_back(item);
  endfunction

  function automatic void push_demand_idle(int count);
    demand_item_t item;
    item.idle = 1;
    item.address = '0;
    item.expect_result = EXPECT_ANY;
    for (int i = 0; i < count; i++) demand_queue.push_back(item);
  endfunction

  task automatic perform_wait_ports_idle();
    int waited = 0;
    while (quad_queue.size() > 0 || quad_valid || demand_queue.size() > 0 || dmd_req_valid ||
           pending.size() > 0) begin
      tick();
      waited++;
      if (waited > 20000) begin
        fail("quad or demand port never drained");
        finish_run();
      end
    end
  endtask

  // APB MASTER
  // One process drives the bus; callers queue behind a lock, so the calls stay small.
  bit          apb_lock = 0;
  bit          apb_go = 0;
  int          apb_served = 0;
  bit          apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_wdata;
  logic [31:0] apb_result_rdata;
  bit          apb_result_error;
  bit          apb_result_completed;

  realtime core_low_seen = -1000.0;         // last apb_pclk edge with a reset low
  realtime apb_low_seen = -1000.0;
  int      apb_last_cycles = 0;

  always @(posedge apb_pclk) begin
    if (!core_rst_n) core_low_seen = $realtime;
    if (!apb_presetn) apb_low_seen = $realtime;
  end

  initial begin : apb_master
    int      waited;
    realtime started;
    forever begin
      @(posedge apb_pclk);
      if (apb_go) begin
        apb_result_completed = 0;
        apb_result_error = 0;
        apb_result_rdata = '0;
        if (apb_presetn) begin
          apb_psel <= 1;
          apb_penable <= 0;
          apb_pwrite <= apb_request_write;
          apb_paddr <= apb_request_address;
          apb_pwdata <= apb_request_wdata;
          started = $realtime;
          @(posedge apb_pclk);
          if (!apb_presetn) begin
            apb_psel <= 0;
          end else begin
            apb_penable <= 1;
            waited = 0;
            forever begin
              @(posedge apb_pclk);
              if (!apb_presetn) begin
                apb_psel <= 0;
                apb_penable <= 0;
                break;
              end
              if (apb_pready) begin
                apb_result_rdata = apb_prdata;
                apb_result_error = apb_pslverr;
                apb_result_completed = 1;
                apb_last_cycles = waited + 2;
                if (waited + 2 > 10 && core_low_seen < started - 40.0 && apb_low_seen < started - 40.0) begin
                  fail($sformatf("APB access to %03h took %0d apb_pclk cycles", apb_request_address,
                                 waited + 2));
                end
                apb_psel <= 0;
                apb_penable <= 0;
                break;
              end
              waited++;
              if (waited > 300) begin
                fail($sformatf("APB access to %03h never completed", apb_request_address));
                apb_psel <= 0;
                apb_penable <= 0;
                break;
              end
            end
          end
        end
        apb_go = 0;
        apb_served++;
      end
    end
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output bit completed);
    int ticket;
    while (apb_lock) @(posedge apb_pclk);
    apb_lock = 1;
    apb_request_write = write;
    apb_request_address = address;
    apb_request_wdata = wdata;
    ticket = apb_served;
    apb_go = 1;
    wait (apb_served != ticket);
    rdata = apb_result_rdata;
    error = apb_result_error;
    completed = apb_result_completed;
    apb_lock = 0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    bit completed;
    apb_transfer(1, address, data, rdata, error, completed);
    if (!completed || error) begin
      fail($sformatf("APB write to %03h: completed %b pslverr %b", address, completed, error));
    end
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    bit error;
    bit completed;
    apb_transfer(0, address, 32'h0, data, error, completed);
    if (!completed || error) begin
      fail($sformatf("APB read of %03h: completed %b pslverr %b", address, completed, error));
    end
  endtask

  task automatic apb_check(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data & mask,
                     expected & mask));
    end
  endtask

  // CONFIGURATION
  task automatic configure_descriptor(int index, logic [31:0] base, int w_log2, int h_log2, int max_lod,
                                      bit valid);
    logic [31:0] cfg;
    cfg = desc_cfg_word(w_log2, h_log2, max_lod, valid);
    apb_write(desc_base_register(index), base);
    apb_write(desc_cfg_register(index), cfg);
    shadow_base[index] = base;
    shadow_cfg[index] = cfg;
    model.descriptors[index] = descriptor_from_words(base, cfg);
  endtask

  task automatic set_prefetch(bit enable);
    apb_write(REG_CTRL, {31'b0, enable});
    shadow_ctrl = {31'b0, enable};
    model.pf_en = enable;
  endtask

  // Descriptors shared by the runs; 5 is left invalid for quads that never predict.
  task automatic perform_configure_standard();
    configure_descriptor(0, 32'h0001_0000, 5, 5, 3, 1);
    configure_descriptor(1, 32'h0040_0000, 6, 3, 4, 1);
    configure_descriptor(2, 32'h0100_0010, 4, 6, 2, 1);
    configure_descriptor(3, 32'hFFFF_F000, 3, 3, 5, 1);
    configure_descriptor(4, 32'h0200_0000, 2, 2, 0, 1);
    configure_descriptor(5, 32'h0300_0000, 5, 5, 3, 0);
    set_prefetch(1);
  endtask

  // RESETS
  task automatic power_up();
    core_rst_n = 0;
    apb_presetn = 0;
    #(RESET_NS + 13);
    core_rst_n = 1;
    #3.1;
    apb_presetn = 1;

    // the APB side sees the core leave reset through its own synchronizer
    tick(100);
  endtask

  // Assert the core reset just before a core_clk edge and hold it for the minimum length.
  task automatic core_reset_pulse(real before_edge_ns, real length_ns = RESET_NS);
    @(posedge core_clk);
    #(core_period_ns - before_edge_ns);
    core_rst_n = 0;
    #(length_ns);
    core_rst_n = 1;
  endtask

  task automatic apb_reset_pulse(real before_edge_ns, real length_ns = RESET_NS);
    @(posedge apb_pclk);
    #(10.0 - before_edge_ns);
    apb_presetn = 0;
    #(length_ns);
    apb_presetn = 1;
  endtask

  task automatic both_reset_pulse(real before_edge_ns, real length_ns = RESET_NS);
    @(posedge core_clk);
    #(core_period_ns - before_edge_ns);
    core_rst_n = 0;
    apb_presetn = 0;
    #(length_ns);
    core_rst_n = 1;
    apb_presetn = 1;
  endtask

  // QUIESCENCE AND COUNTERS
  task automatic perform_quiesce(string where);
    int quiet = 0;
    int waited = 0;
    traffic_mode = 0;
    l2.hold_ready = 0;
    l2.hold_fills = 0;
    perform_wait_ports_idle();
    while (quiet < 64) begin
      tick();
      waited++;
      if (l2.outstanding == 0 && l2.credits == 6 && !l2_req_valid && !l2.in_reset && !l2_fill_valid) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      if (waited > 30000) begin
        fail($sformatf("%s: no quiescence (L2 outstanding %0d, credits %0d)", where, l2.outstanding,
                       l2.credits));
        finish_run();
      end
    end
  endtask

  task automatic perform_check_idle_status(string where);
    logic [31:0] status;
    apb_read(REG_STATUS, status);
    if (status[0] || status[13:8] != 0 || status[18:16] != 0) begin
      fail($sformatf("%s: STATUS %08h when idle (INV_BUSY, LIVE_SLOTS and FILLS_HELD must be 0)", where,
                     status));
    end
  endtask

  task automatic perform_check_counters(string where);
    logic [31:0] value;
    logic [31:0] allocs;
    logic [31:0] issues;
    logic [31:0] cancels;
    logic [31:0] candidates;
    apb_check(REG_CNT_QUADS, tally_quads, '1, {where, ": CNT_QUADS"});
    apb_read(REG_CNT_CANDIDATES, candidates);
    if (candidates != 32'(model.candidates - base_candidates)) begin
      fail($sformatf("%s: CNT_CANDIDATES %0d, the quads predict %0d in bounds", where, candidates,
                     model.candidates - base_candidates));
    end
    apb_read(REG_CNT_DROPPED, value);
    if (value > candidates) begin
      fail($sformatf("%s: CNT_DROPPED %0d above CNT_CANDIDATES %0d", where, value, candidates));
    end
    apb_read(REG_CNT_ISSUES, issues);
    if (issues != 32'(tally_issues)) begin
      fail($sformatf("%s: CNT_ISSUES %0d, L2 took %0d requests", where, issues, tally_issues));
    end
    apb_read(REG_CNT_ALLOCS, allocs);
    apb_read(REG_CNT_CANCELS, cancels);
    if (allocs != issues + cancels) begin
      fail($sformatf("%s: CNT_ALLOCS %0d is not CNT_ISSUES %0d plus CNT_CANCELS %0d", where, allocs, issues,
                     cancels));
    end
    apb_read(REG_CNT_FILLS, value);
    if (discards_possible ? (value > 32'(tally_credits)) : (value != 32'(tally_credits))) begin
      fail($sformatf("%s: CNT_FILLS %0d against %0d credits returned", where, value, tally_credits));
    end
    apb_check(REG_CNT_HITS, tally_hits, '1, {where, ": CNT_HITS"});
    apb_check(REG_CNT_MISSES, tally_misses, '1, {where, ": CNT_MISSES"});
    apb_check(REG_CNT_REDIRECTS, model.redirects - base_redirects, '1, {where, ": CNT_REDIRECTS"});
    $display("COUNTERS %s: quads %0d candidates %0d allocs %0d issues %0d cancels %0d fills %0d hits %0d misses %0d",
             where, tally_quads, candidates, allocs, issues, cancels, tally_credits, tally_hits, tally_misses);
  endtask

  task automatic clear_counters();
    logic [11:0] address;
    for (int i = 4; i <= 13; i++) begin
      address = 12'(4 * i);
      apb_write(address, 32'hFFFF_FFFF);
    end
    tally_quads = 0;
    tally_issues = 0;
    tally_credits = 0;
    tally_hits = 0;
    tally_misses = 0;
    base_candidates = model.candidates;
    base_redirects = model.redirects;
    discards_possible = 0;
    for (int i = 4; i <= 13; i++) begin
      address = 12'(4 * i);
      apb_check(address, 32'h0, '1, "counter after clear");
    end
  endtask

  task automatic perform_check_registers(string where);
    apb_check(REG_CTRL, shadow_ctrl, 32'h1, {where, ": CTRL"});
    for (int i = 0; i < 16; i++) begin
      apb_check(desc_base_register(i), shadow_base[i], '1, {where, ": DESC_BASE"});
      apb_check(desc_cfg_register(i), shadow_cfg[i], DESC_CFG_MASK, {where, ": DESC_CFG"});
    end
  endtask

  function automatic void direction_step(int direction, output int dx, output int dy);
    case (direction)
      0, 5, 6, 8: begin dx = 1;  dy = 0;  end
      1:       begin dx = -1; dy = 0;  end
      2:       begin dx = 0;  dy = 1;  end
      3:       begin dx = 0;  dy = -1; end
      4:       begin dx = 1;  dy = 1;  end
      default: begin dx = 0;  dy = 0;  end
    endcase
  endfunction

  function automatic logic [159:0] stream_quad(int index, int advance);
    quad_t quad;
    int dx;
    int dy;
    quad.key = stream_key[index];
    quad.serial = stream_serial[index]++;
    quad.desc = stream_desc[index];
    quad.lod = stream_lod[index];
    quad.block_x = stream_x[index];
    quad.block_y = stream_y[index];
    footprint(stream_direction[index], quad.dudx, quad.dvdx, quad.dudy, quad.dvdy);
    direction_step(stream_direction[index], dx, dy);
    stream_x[index] += advance * dx;
    stream_y[index] += advance * dy;
    return pack_quad(quad);
  endfunction

  function automatic void add_stream(int key, int desc, int lod, int x, int y, int direction);
    stream_key[stream_count] = key;
    stream_desc[stream_count] = desc;
    stream_lod[stream_count] = lod;
    stream_x[stream_count] = x;
    stream_y[stream_count] = y;
    stream_direction[stream_count] = direction;
    stream_serial[stream_count] = 0;
    stream_count++;
  endfunction

  function automatic bit pick_resident(output logic [31:0] address);
    int index;
    int size;
    size = recent_fills.size();
    for (int attempt = 0; attempt < 8 && size > 0; attempt++) begin
      index = size - 1 - random_below((size < 64) ? size : 64);
      address = recent_fills[index];
      if (resident(address, credits_since_reset, cycle)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void generate_traffic();
    int          index;
    logic [31:0] address;
    int          choice;
    case (traffic_mode)
      1: begin
        // seven moving streams and nine quads that predict nothing in every sixteen cycles
        if (quad_queue.size() < 2) begin
          case (workload_slot)
            0, 2, 4, 6, 9, 11, 13: push_quad(stream_quad(workload_slot / 2, 1));
            default: push_quad(stream_quad(7 + (workload_slot % 3), 0));
          endcase
          workload_slot = (workload_slot + 1) % 16;
        end
        if (demand_queue.size() < 2) begin
          if (miss_percent > 0 && random_below(100) < miss_percent) begin
            push_demand(32'h0FF0_0000 + 32'(random_below(4096)), EXPECT_ANY);
          end else if (pick_resident(address)) begin
            push_demand(address, EXPECT_ANY);
          end
        end
      end
      2: begin
        if (quad_queue.size() < 2) begin
          if (random_below(100) < 75) begin
            index = random_below(stream_count);
            if (random_below(200) == 0) begin
              stream_x[index] = random_below(200);
              stream_y[index] = random_below(60);
            end
            push_quad(stream_quad(index, (random_below(100) < 60) ? 1 : 0));
          end else begin
            push_quad_idle(1);
          end
        end
        if (demand_queue.size() < 2) begin
          choice = random_below(100);
          if (choice < random_demand_percent && pick_resident(address)) begin
            push_demand(address, EXPECT_ANY);
          end else if (choice < 92 && request_log.size() > 0) begin
            push_demand(request_log[request_log.size() - 1 - random_below(
                          request_log.size() < 16 ? request_log.size() : 16)].address, EXPECT_ANY);
          end else begin
            push_demand(32'h0EE0_0000 + 32'(random_below(512)), EXPECT_ANY);
          end
        end
        if (request_log.size() > 256) void'(request_log.pop_front());
      end
      default: ;
    endcase
  endfunction

  // PROCEDURE SERVER
  // Long checks run in one process and the runs call them by number, because the simulator
  // copies a timed task into every place that calls it.
  typedef enum int {PORTS_IDLE, QUIESCE, DRAIN, COUNTERS, REGISTERS, IDLE_STATUS, STANDARD_SETUP,
                    FRESH_START, SETTLE, DEMAND_CHECK, READ_REGISTER, WRITE_REGISTER} procedure_t;

  bit          procedure_go = 0;
  procedure_t  procedure_id;
  string       procedure_where;
  int          procedure_served = 0;
  int          procedure_number;
  logic [31:0] procedure_address;
  logic [31:0] procedure_value;

  initial begin : procedure_server
    forever begin
      wait (procedure_go);
      case (procedure_id)
        PORTS_IDLE:     perform_wait_ports_idle();
        QUIESCE:        perform_quiesce(procedure_where);
        DRAIN:          perform_drain_requests(procedure_where);
        COUNTERS:       perform_check_counters(procedure_where);
        REGISTERS:      perform_check_registers(procedure_where);
        IDLE_STATUS:    perform_check_idle_status(procedure_where);
        STANDARD_SETUP: perform_configure_standard();
        FRESH_START:    perform_fresh_start(procedure_where);
        SETTLE: begin
          perform_wait_ports_idle();
          tick(procedure_number);
        end
        DEMAND_CHECK: begin
          push_demand(procedure_address, procedure_number);
          push_demand_idle(1);
          perform_wait_ports_idle();
        end
        READ_REGISTER:  apb_read(12'(procedure_address), procedure_value);
        WRITE_REGISTER: apb_write(12'(procedure_address), procedure_value);
        default: ;
      endcase
      procedure_go = 0;
      procedure_served++;
    end
  end

  task automatic call_procedure(procedure_t id, string where);
    int ticket;
    ticket = procedure_served;
    procedure_id = id;
    procedure_where = where;
    procedure_go = 1;
    wait (procedure_served != ticket);
  endtask

  task automatic wait_ports_idle();
    call_procedure(PORTS_IDLE, "");
  endtask

  task automatic quiesce(string where);
    call_procedure(QUIESCE, where);
  endtask

  task automatic drain_requests(string where);
    call_procedure(DRAIN, where);
  endtask

  task automatic check_counters(string where);
    call_procedure(COUNTERS, where);
  endtask

  task automatic check_registers(string where);
    call_procedure(REGISTERS, where);
  endtask

  task automatic check_idle_status(string where);
    call_procedure(IDLE_STATUS, where);
  endtask

  task automatic configure_standard();
    call_procedure(STANDARD_SETUP, "");
  endtask

  task automatic fresh_start(string where);
    call_procedure(FRESH_START, where);
  endtask

  // FINISH
  bit finished = 0;

  task automatic finish_run();
    if (finished) return;
    finished = 1;
    $display("FIGURE hit_latency_max %0d", latency_max);
    $display("FIGURE demand_responses %0d", responses_total);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  initial begin
    #1;
    if (watchdog_us == 0) begin
      case (test)
        "workload":   watchdog_us = 16;
        "confidence": watchdog_us = 8;
        "reset_core": watchdog_us = 50;
        "reset_apb":  watchdog_us = 40;
        "reset_both": watchdog_us = 20;
        "dr_cases":   watchdog_us = 60;
        "invalidate": watchdog_us = 10;
        "directed":   watchdog_us = 80;
        "murphi":     watchdog_us = 80;
        "epoch_wrap": watchdog_us = 10;
        default:      watchdog_us = 60;
      endcase
    end
    #(real'(watchdog_us) * 1000.0);
    fail($sformatf("watchdog: run still going after %0d us", watchdog_us));
    finish_run();
  end

  // RUNS
  initial begin
    #0.5;
    $display("RUN %s seed %0d core period %.4f ns apb phase %.3f ns", test, seed, core_period_ns, apb_phase_ns);
    case (test)
      "workload":   run_workload();
      "confidence": run_confidence();
      "reset_core": run_reset_core();
      "reset_apb":  run_reset_apb();
      "reset_both": run_reset_both();
      "dr_cases":   run_dr_cases();
      "invalidate": run_invalidate();
      "case":       run_case();
      "xcheck":     run_xcheck();
      "directed":   run_directed();
      "murphi":     run_murphi();
      "epoch_wrap": run_epoch_wrap();
      default: fail({"unknown test ", test});
    endcase
    finish_run();
  end

  // RUN TASKS

  // Streams of the runs; each key must give its own stream index.
  function automatic void check_stream_indexes();
    bit used[128];
    int sidx;
    for (int i = 0; i < 128; i++) used[i] = 0;
    for (int i = 0; i < stream_count; i++) begin
      sidx = stream_index(stream_key[i], stream_desc[i]);
      if (used[sidx]) begin
        fail($sformatf("bench streams share stream index %0d", sidx));
      end
      used[sidx] = 1;
    end
  endfunction

  function automatic real ratio(longint numerator, longint denominator);
    return (denominator == 0) ? 0.0 : real'(numerator) / real'(denominator);
  endfunction

  // WORKLOAD
  task automatic run_workload();
    logic [31:0] allocs_start;
    logic [31:0] allocs_end;
    longint      allocs_start_cycle;
    longint      allocs_end_cycle;
    int          candidates_start;
    real         window_start_ns;
    real         window_end_ns;
    real         bank_bytes;

    power_up();
    configure_standard();
    l2.latency_min = 2;
    l2.latency_max = 6;
    l2.ready_percent = 100;

    add_stream(12'h101, 0, 0, 0, 0, 0);
    add_stream(12'h212, 0, 0, 0, 9, 0);
    add_stream(12'h323, 1, 1, 255, 2, 1);
    add_stream(12'h434, 2, 0, 3, 0, 2);
    add_stream(12'h545, 1, 0, 0, 13, 0);
    add_stream(12'h656, 2, 1, 5, 0, 2);
    add_stream(12'h767, 1, 0, 0, 22, 0);
    add_stream(12'h878, 5, 0, 10, 10, 7);
    add_stream(12'h989, 5, 0, 20, 20, 7);
    add_stream(12'hA9A, 5, 1, 30, 5, 7);
    check_stream_indexes();

    traffic_mode = 1;
    tick(600);
    apb_read(REG_CNT_ALLOCS, allocs_start);
    allocs_start_cycle = cycle;

    // MEASUREMENT WINDOW
    window_cycles = 0;
    window_hits = 0;
    window_credits = 0;
    window_quads = 0;
    window_issues = 0;
    window_demands = 0;
    candidates_start = model.candidates;
    window_start_ns = $realtime;
    window_active = 1;
    tick(2000);
    window_active = 0;
    window_end_ns = $realtime;
    apb_read(REG_CNT_ALLOCS, allocs_end);
    allocs_end_cycle = cycle;

    bank_bytes = 64.0 * ratio(window_hits + window_credits, window_cycles);
    $display("FIGURE bank_bytes_per_cycle %.2f", bank_bytes);
    $display("FIGURE quads_per_cycle %.3f", ratio(window_quads, window_cycles));
    $display("FIGURE predictions_per_cycle %.3f", ratio(model.candidates - candidates_start, window_cycles));
    $display("FIGURE allocations_per_cycle %.3f", ratio(allocs_end - allocs_start, allocs_end_cycle - allocs_start_cycle));
    $display("FIGURE l2_issues_per_cycle %.3f", ratio(window_issues, window_cycles));
    $display("FIGURE fills_per_cycle %.3f", ratio(window_credits, window_cycles));
    $display("FIGURE hits_per_cycle %.3f", ratio(window_hits, window_cycles));
    $display("FIGURE demands_per_cycle %.3f", ratio(window_demands, window_cycles));
    $display("FIGURE window_start_ns %.1f", window_start_ns);
    $display("FIGURE window_end_ns %.1f", window_end_ns);
    if (bank_bytes < 60.8) begin
      $display("NOTE bank_bytes_per_cycle %.2f is under the goal of 60.8", bank_bytes);
    end

    // MIXED TRAFFIC
    // Misses and two stream jumps exercise the cancel paths after the window.
    miss_percent = 4;
    tick(200);
    stream_x[0] += 40;
    stream_y[4] += 5;
    tick(300);
    quiesce("workload");
    check_idle_status("workload");
    check_counters("workload");
    check_registers("workload");
    $display("FIGURE cycles %0d", cycle);
  endtask

  // CONFIDENCE
  // Each sequence is one stream of back-to-back quads on its own descriptor.  The texture edge or
  // an earlier warm-up stream leaves only the blocks that show one confidence step.
  task automatic perform_drain_requests(string where);
    int quiet = 0;
    int waited = 0;
    perform_wait_ports_idle();
    while (quiet < 60) begin
      tick();
      waited++;
      quiet = (l2.outstanding == 0 && !l2_req_valid && l2.credits == 6) ? quiet + 1 : 0;
      if (waited > 5000) begin
        fail({where, ": requests never drained"});
        return;
      end
    end
  endtask

  function automatic logic [31:0] address_of(int desc, int level, int x, int y);
    logic [31:0] address;
    if (!block_address(model.descriptors[desc], level, x, y, address)) begin
      fail($sformatf("bench: block (%0d, %0d) is out of bounds of descriptor %0d", x, y, desc));
    end
    return address;
  endfunction

  task automatic push_stream_quads(int key, int desc, int level, int x0, int y, int direction, int first,
                                   int count, int gap);
    quad_t quad;
    int dx;
    int dy;
    direction_step(direction, dx, dy);
    for (int i = first; i < first + count; i++) begin
      quad.key = key;
      quad.serial = i;
      quad.desc = desc;
      quad.lod = level;
      quad.block_x = x0 + i * dx;
      quad.block_y = y + i * dy;
      footprint(direction, quad.dudx, quad.dvdx, quad.dudy, quad.dvdy);
      push_quad(pack_quad(quad));
      if (gap > 0) push_quad_idle(gap);
    end
  endtask

  task automatic expect_requests(string where, logic [31:0] expected[$], int sidx, int desc);
    int found;
    foreach (request_log[i]) begin
      found = 0;
      foreach (expected[j]) begin
        if (expected[j] == request_log[i].address) found = 1;
      end
      if (!found) begin
        fail($sformatf("%s: unexpected L2 request for block %08h", where, request_log[i].address));
      end
      if (request_log[i].sidx != sidx || request_log[i].desc != desc) begin
        fail($sformatf("%s: request for %08h carries stream %0d descriptor %0d, expected %0d and %0d", where,
                       request_log[i].address, request_log[i].sidx, request_log[i].desc, sidx, desc));
      end
    end
    foreach (expected[j]) begin
      found = 0;
      foreach (request_log[i]) begin
        if (request_log[i].address == expected[j]) found++;
      end
      if (found != 1) begin
        fail($sformatf("%s: block %08h requested %0d times, expected once", where, expected[j], found));
      end
    end
  endtask

  task automatic confidence_sequence(string where, int desc, int key, int warm_key, int warm_count, int x0,
                                     int y, int direction, int count, logic [31:0] expected[$]);
    if (warm_count > 0) begin
      push_stream_quads(warm_key, desc, 1, x0, y, direction, 0, warm_count, 3);
      drain_requests(where);
    end
    request_log.delete();
    confidence_log.delete();
    push_stream_quads(key, desc, 1, x0, y, direction, 0, count, 0);
    drain_requests(where);
    for (int i = 0; i < count && i < confidence_log.size(); i++) begin
      if (confidence_log[i] != ((i < 15) ? i : 15)) begin
        fail($sformatf("%s: bench model gives confidence %0d after quad %0d", where, confidence_log[i], i));
      end
    end
    expect_requests(where, expected, stream_index(key, desc), desc);
  endtask

  task automatic run_confidence();
    logic [31:0] expected[$];
    bit          staged_x;
    bit          predicted_x;

    power_up();
    for (int i = 6; i <= 10; i++) begin
      configure_descriptor(i, 32'h0080_0000 + 32'(i - 6) * 32'h1_0000, 4, 3, 2, 1);
    end
    set_prefetch(1);
    l2.latency_min = 2;
    l2.latency_max = 4;

    // confidence 4 at quad 4: row 31 is the last, so lane 1 falls outside
    expected = '{address_of(6, 1, 62, 31), address_of(6, 1, 63, 31)};
    if (expected[0] != 32'h0080_27FE) begin
      fail($sformatf("bench tiled address of block (62, 31) at level 1 is %08h, the formula gives 008027FE",
                     expected[0]));
    end
    confidence_sequence("confidence 4", 6, 12'h011, 0, 0, 56, 31, 6, 16, expected);

    // confidence 8 at quad 8: blocks 57 to 60 are staged by the warm-up, block 61 and 62 never predicted
    expected = '{address_of(7, 1, 63, 31)};
    confidence_sequence("confidence 8", 7, 12'h022, 12'h023, 8, 51, 31, 6, 16, expected);

    // confidence 12 at quad 12
    expected = '{address_of(8, 1, 63, 0)};
    confidence_sequence("confidence 12", 8, 12'h034, 12'h035, 12, 43, 0, 5, 16, expected);

    // confidence holds at 15 and the distance stays 8
    expected = '{address_of(9, 1, 32, 31), address_of(9, 1, 33, 31), address_of(9, 1, 34, 31),
                 address_of(9, 1, 35, 31)};
    confidence_sequence("confidence 15", 9, 12'h046, 12'h047, 16, 8, 31, 6, 20, expected);

    // falling trend with every lane: quad i stands at 12 - i and its lane k at 12 - i - d - k.  A
    // warm-up stream stages what quads 4 to 7 predict, so the step to distance 4 is left.
    expected.delete();
    for (int x = 0; x < 64; x++) begin
      staged_x = 0;
      predicted_x = 0;
      for (int i = 4; i < 12; i++) begin
        for (int k = 0; k < lanes; k++) begin
          if (x == 12 - i - issue_distance(i) - k) begin
            if (i < 8) staged_x = 1;
            else predicted_x = 1;
          end
        end
      end
      if (predicted_x && !staged_x) expected.push_back(address_of(10, 1, x, 5));
    end
    confidence_sequence("falling trend", 10, 12'h058, 12'h059, 8, 12, 5, 1, 12, expected);

    quiesce("confidence");
    check_idle_status("confidence");
    check_counters("confidence");
    $display("FIGURE cycles %0d", cycle);
  endtask

  // RESETS
  longint quad_accept_last = -1;
  longint demand_accept_last = -1;
  bit     apb_background = 0;
  int     apb_access_cycles = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && quad_valid && quad_ready) quad_accept_last <= cycle;
    if (core_rst_n && dmd_req_valid && dmd_req_ready) demand_accept_last <= cycle;
  end

  task automatic apb_read_retry(logic [11:0] address, output logic [31:0] data, input string where);
    bit error;
    bit completed;
    for (int attempt = 0; attempt < 10; attempt++) begin
      apb_transfer(0, address, 32'h0, data, error, completed);
      if (completed && !error) return;
    end
    fail($sformatf("%s: APB read of %03h keeps failing after reset", where, address));
  endtask

  // Background reads check every completed access against the register shadow.
  task automatic apb_background_reads();
    logic [31:0] data;
    logic [11:0] address;
    logic [31:0] expected;
    bit          error;
    bit          completed;
    int          index;
    while (apb_background) begin
      index = random_below(16);
      address = desc_base_register(index);
      expected = shadow_base[index];
      apb_transfer(0, address, 32'h0, data, error, completed);
      if (completed && !error && core_rst_n && data != shadow_base[index] && data != expected) begin
        fail($sformatf("background APB read of %03h gave %08h, expected %08h", address, data, expected));
      end

      // leave the bus to other callers for a cycle
      repeat (2) @(posedge apb_pclk);
    end
  endtask

  function automatic void random_streams();
    stream_count = 0;
    add_stream(12'h111, 0, 0, 4, 3, 0);
    add_stream(12'h222, 1, 1, 90, 1, 1);
    add_stream(12'h333, 2, 0, 6, 2, 2);
    add_stream(12'h444, 0, 1, 2, 2, 4);
    add_stream(12'h555, 3, 0, 1, 1, 0);
    check_stream_indexes();
  endfunction

  task automatic reconfigure_after_core_reset(string where);
    traffic_mode = 0;
    wait_ports_idle();
    tick(16);
    configure_standard();
    traffic_mode = 2;
  endtask

  // Hold until every input port shows a transfer for the coming edge.
  task automatic wait_all_inputs_valid(int limit);
    l2.ready_percent = 100;
    for (int i = 0; i < limit; i++) begin
      tick();
      if (quad_valid && dmd_req_valid && l2_req_ready && l2_fill_valid && (apb_psel || !apb_background)) return;
    end
    for (int i = 0; i < limit; i++) begin
      tick();
      if (quad_valid && dmd_req_valid && l2_req_ready) return;
    end
  endtask

  task automatic check_ports_after_release(string where, longint release_cycle);
    tick(14);
    if (quad_accept_last < release_cycle) begin
      fail($sformatf("%s: the quad offered at release was not taken within 14 cycles", where));
    end
    tick(10);
    if (demand_accept_last < release_cycle) begin
      fail($sformatf("%s: the demand offered at release was not taken within 24 cycles", where));
    end
  endtask

  task automatic core_reset_in_traffic(string where, int release_delay, bit both);
    longint      release_cycle;
    logic [31:0] data;
    bit          error;
    bit          completed;
    $display("STEP %0t %s", $time, where);
    l2.release_delay = release_delay;
    l2.latency_min = 12;
    l2.latency_max = 30;
    if (!both) begin
      apb_background = 1;
      fork
        apb_background_reads();
      join_none
    end
    for (int i = 0; i < 3000; i++) begin
      tick();
      if (l2.outstanding >= 2 && l2.credits < 6) break;
    end
    if (l2.outstanding < 2 || l2.credits == 6) begin
      $display("NOTE %s: reset with %0d requests and %0d credits at L2", where, l2.outstanding, l2.credits);
    end
    wait_all_inputs_valid(200);
    #(core_period_ns - 0.05 - 0.06);
    core_rst_n = 0;
    if (both) apb_presetn = 0;
    #(RESET_NS);
    core_rst_n = 1;
    if (both) apb_presetn = 1;
    release_cycle = cycle;
    if (!both) apb_background = 0;

    // an APB access in the first apb_pclk cycle after release
    apb_transfer(0, desc_base_register(0), 32'h0, data, error, completed);
    if (!completed) begin
      fail($sformatf("%s: first APB access after reset did not complete", where));
    end else if (!error && data != 0) begin
      fail($sformatf("%s: DESC_BASE 0 reads %08h after the core reset", where, data));
    end
    check_ports_after_release(where, release_cycle);
    l2.latency_min = 2;
    l2.latency_max = 14;
    l2.ready_percent = 85;
    reconfigure_after_core_reset(where);
    l2.release_delay = 0;
    tick(300);
  endtask

  task automatic apb_reset_in_traffic(string where);
    logic [31:0] data;
    $display("STEP %0t %s", $time, where);
    apb_background = 1;
    fork
      apb_background_reads();
    join_none
    tick(100 + random_below(50));
    wait_all_inputs_valid(200);

    // assert just before an apb_pclk edge that carries a transfer
    do begin
      @(posedge apb_pclk);
      #0.01;
    end while (!apb_psel);
    #(10.0 - 0.1 - 0.01);
    apb_presetn = 0;
    #(RESET_NS);
    apb_presetn = 1;
    tick(200);
    apb_background = 0;
    tick(120);
    check_registers(where);
  endtask

  task automatic both_resets_in_traffic(string where);
    apb_background = 1;
    fork
      apb_background_reads();
    join_none
    tick(100);
    core_reset_in_traffic(where, 0, 1);
    apb_background = 0;
    tick(120);
  endtask

  // One access with a reset asserted in its apb_pclk cycle number `offset`.
  task automatic reset_during_access(bit core_side, bit write, int offset, int index);
    logic [11:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [31:0] neighbour;
    bit          error;
    bit          completed;
    string       where;
    realtime     access_end;
    realtime     reset_fall;
    where = $sformatf("%s reset in cycle %0d of an APB %s", core_side ? "core" : "APB", offset,
                      write ? "write" : "read");
    $display("STEP %0t %s", $time, where);
    address = desc_base_register(index);
    old_value = shadow_base[index];
    new_value = random_word();
    fork
      begin
        apb_transfer(write, address, new_value, data, error, completed);
        access_end = $realtime;
      end
      begin
        @(posedge apb_pclk);
        #(real'(offset) * 10.0 + 9.9);
        reset_fall = $realtime;
        if (core_side) core_rst_n = 0; else apb_presetn = 0;
        #(RESET_NS);
        if (core_side) core_rst_n = 1; else apb_presetn = 1;
      end
    join

    if (core_side) begin
      if (!completed) begin
        fail({where, ": the access never ended"});
      end else if (!write && !error && data != old_value) begin
        fail($sformatf("%s: read completed with %08h, the register held %08h", where, data, old_value));
      end
      // a cut access ends by the fifth apb_pclk edge after the assertion, which falls 0.1 ns before an edge
      if (completed && access_end > reset_fall + 0.1 + 40.0 + 0.01) begin
        fail($sformatf("%s: the access ended %.1f ns after core_rst_n fell (pslverr %b)", where,
                       access_end - reset_fall, error));
      end

      // an access that starts four apb_pclk cycles after the core reset completes normally
      repeat (4) @(posedge apb_pclk);
      apb_read(address, data);
      if (data != 0) begin
        fail($sformatf("%s: register %03h reads %08h after the core reset", where, address, data));
      end
      apb_read_retry(address, data, where);
      if (data != 0) begin
        fail($sformatf("%s: register %03h reads %08h after the core reset", where, address, data));
      end
      apb_read_retry(REG_CTRL, data, where);
      if (data != 0) begin
        fail($sformatf("%s: CTRL reads %08h after the core reset", where, data));
      end
    end else begin
      if (completed && !error && !write && data != old_value) begin
        fail($sformatf("%s: read completed with %08h, the register held %08h", where, data, old_value));
      end
      if (completed && !error && write) begin
        shadow_base[index] = new_value;
      end

      // first access after release reads another register
      neighbour = shadow_base[index ^ 1];
      apb_read(desc_base_register(index ^ 1), data);
      if (data != neighbour) begin
        fail($sformatf("%s: next read of %03h gave %08h, expected %08h", where, desc_base_register(index ^ 1),
                       data, neighbour));
      end
      apb_read(address, data);
      if (write && data == new_value) begin
        shadow_base[index] = new_value;
      end else if (data != old_value) begin
        fail($sformatf("%s: register %03h reads %08h, neither its old %08h nor the written %08h", where,
                       address, data, old_value, new_value));
      end
      apb_check(REG_CTRL, shadow_ctrl, 32'h1, {where, ": CTRL"});
    end
  endtask

  task automatic start_reset_traffic();
    power_up();
    configure_standard();
    for (int i = 8; i < 16; i++) begin
      apb_write(desc_base_register(i), 32'h5A00_0000 + 32'(i));
      shadow_base[i] = 32'h5A00_0000 + 32'(i);
    end
    random_streams();
    l2.ready_percent = 85;
    l2.latency_min = 2;
    l2.latency_max = 14;
    traffic_mode = 2;
    tick(400);
  endtask

  task automatic finish_reset_run(string where);
    quiesce(where);
    check_idle_status(where);
    check_counters(where);
    check_registers(where);
    $display("FIGURE cycles %0d", cycle);
  endtask

  // Number of apb_pclk cycles of a plain access, which the sweeps cover with two to spare.
  task automatic access_length(output int duration);
    logic [31:0] data;
    apb_read(desc_base_register(8), data);
    duration = apb_last_cycles;
    $display("FIGURE apb_access_pclk_cycles %0d", duration);
  endtask

  // Accesses that start while the APB side already sees the core in reset end with PSLVERR.
  task automatic access_in_core_reset(bit write);
    logic [31:0] data;
    bit          error;
    bit          completed;
    string       where;
    where = write ? "write inside a core reset" : "read inside a core reset";
    @(posedge core_clk);
    #(core_period_ns - 0.06);
    core_rst_n = 0;
    #(RESET_NS - 10);
    fork
      apb_transfer(write, desc_base_register(9), 32'hC0FF_EE00, data, error, completed);
      #(RESET_NS) core_rst_n = 1;
    join
    if (!completed || !error) begin
      fail($sformatf("%s: completed %b pslverr %b", where, completed, error));
    end
    repeat (5) @(posedge apb_pclk);
    apb_check(desc_base_register(9), 32'h0, '1, where);
  endtask

  // An access to an address outside the register map ends with PSLVERR, also when core_rst_n cuts it.
  task automatic unmapped_during_core_reset(bit write, int offset);
    logic [31:0] data;
    bit          error;
    bit          completed;
    string       where;
    realtime     access_end;
    realtime     reset_fall;
    where = $sformatf("core reset in cycle %0d of an APB %s of an unmapped address", offset,
                      write ? "write" : "read");
    $display("STEP %0t %s", $time, where);
    fork
      begin
        apb_transfer(write, 12'h040, random_word(), data, error, completed);
        access_end = $realtime;
      end
      begin
        @(posedge apb_pclk);
        #(real'(offset) * 10.0 + 9.9);
        reset_fall = $realtime;
        core_rst_n = 0;
        #(RESET_NS);
        core_rst_n = 1;
      end
    join
    if (!completed || !error) begin
      fail($sformatf("%s: completed %b pslverr %b", where, completed, error));
    end
    if (completed && access_end > reset_fall + 0.1 + 40.0 + 0.01) begin
      fail($sformatf("%s: the access ended %.1f ns after core_rst_n fell", where, access_end - reset_fall));
    end
    repeat (4) @(posedge apb_pclk);
  endtask

  task automatic run_reset_core();
    int duration;
    start_reset_traffic();
    access_length(duration);

    // mid-traffic, with requests and credits outstanding
    core_reset_in_traffic("core reset alone", 0, 0);
    core_reset_in_traffic("core reset alone, L2 side released later", 14, 0);
    core_reset_in_traffic("core reset alone, L2 side released first", 0, 0);

    // in each apb_pclk cycle of a read and of a write
    for (int offset = 0; offset <= duration + 2; offset++) begin
      for (int i = 8; i < 16; i++) begin
        if (shadow_base[i] == 0) begin
          apb_write(desc_base_register(i), 32'h6B00_0000 + 32'(i));
          shadow_base[i] = 32'h6B00_0000 + 32'(i);
        end
      end
      reset_during_access(1, offset % 2, offset, 8 + (offset % 8));
      reset_during_access(1, 1 - (offset % 2), offset, 8 + ((offset + 5) % 8));
    end
    for (int offset = 0; offset <= duration + 2; offset++) begin
      unmapped_during_core_reset(offset % 2, offset);
      unmapped_during_core_reset(1 - (offset % 2), offset);
    end
    access_in_core_reset(1);
    access_in_core_reset(0);
    reconfigure_after_core_reset("after the core reset sweep");
    tick(400);
    finish_reset_run("reset_core");
  endtask

  task automatic run_reset_apb();
    int duration;
    start_reset_traffic();
    access_length(duration);
    apb_reset_in_traffic("APB reset alone");
    apb_reset_in_traffic("APB reset alone, again");
    for (int offset = 0; offset <= duration + 2; offset++) begin
      reset_during_access(0, 1, offset, 8 + (offset % 8));
      reset_during_access(0, 0, offset, 8 + ((offset + 3) % 8));
    end
    tick(200);
    finish_reset_run("reset_apb");
  endtask

  task automatic run_reset_both();
    start_reset_traffic();
    both_resets_in_traffic("both resets");
    both_resets_in_traffic("both resets, again");
    finish_reset_run("reset_both");
  endtask

  // REVIEW CASES
  task automatic perform_fresh_start(string where);
    traffic_mode = 0;
    perform_quiesce(where);
    core_reset_pulse(0.06);
    tick(8);
    perform_configure_standard();
    request_log.delete();
  endtask

  task automatic demand_and_wait(logic [31:0] address, int expect_result);
    push_demand(address, expect_result);
    push_demand_idle(1);
    wait_ports_idle();
  endtask

  function automatic int hit_count(logic [31:0] addresses[$]);
    int count = 0;
    foreach (addresses[i]) begin
      if (result_of.exists(addresses[i]) && result_of[addresses[i]] == 1) count++;
    end
    return count;
  endfunction

  task automatic review_registers();
    logic [31:0] data;
    bit          error;
    bit          completed;
    apb_transfer(0, 12'h0FC, 32'h0, data, error, completed);
    if (!completed || !error || data != 0) begin
      fail($sformatf("unmapped read: completed %b pslverr %b data %08h", completed, error, data));
    end
    apb_transfer(1, 12'h040, 32'hFFFF_FFFF, data, error, completed);
    if (!completed || !error) begin
      fail($sformatf("unmapped write: completed %b pslverr %b", completed, error));
    end
    apb_transfer(0, 12'h184, 32'h0, data, error, completed);
    if (!completed || !error || data != 0) begin
      fail($sformatf("read above the descriptors: completed %b pslverr %b data %08h", completed, error, data));
    end
    for (int i = 0; i < 16; i++) begin
      configure_descriptor(i, random_word(), random_below(16), random_below(16), random_below(16), 0);
    end
    check_registers("register readback");
    configure_standard();
  endtask

  task automatic review_prefetch_disabled();
    set_prefetch(0);
    push_stream_quads(12'h1A1, 0, 0, 0, 3, 0, 0, 30, 0);
    drain_requests("prefetch disabled");
    if (request_log.size() != 0) begin
      fail($sformatf("prefetch disabled: %0d L2 requests", request_log.size()));
    end
    set_prefetch(1);
  endtask

  // DR-2: one stream advancing a block every two quads, three quads in four cycles.  The ramp of
  // the issue distance runs slowly first, since its bursts may fill the candidate FIFO.
  task automatic review_dr2();
    logic [31:0] allocs_before;
    logic [31:0] dropped_before;
    logic [31:0] allocs;
    logic [31:0] candidates;
    logic [31:0] dropped;
    quad_t       quad;
    int          blocks_before;
    int          new_blocks;
    fresh_start("DR-2");
    clear_counters();
    for (int i = 0; i < 184; i++) begin
      if (i == 24) begin
        drain_requests("DR-2");
        apb_read(REG_CNT_ALLOCS, allocs_before);
        apb_read(REG_CNT_DROPPED, dropped_before);
        blocks_before = model.predicted_block.size();
        request_log.delete();
      end
      quad.key = 12'h2B2;
      quad.serial = i;
      quad.desc = 1;
      quad.lod = 0;
      quad.block_x = 4 + i / 2;
      quad.block_y = 6;
      footprint(0, quad.dudx, quad.dvdx, quad.dudy, quad.dvdy);
      push_quad(pack_quad(quad));
      if (i < 24) push_quad_idle(3);
      else if (i % 3 == 2) push_quad_idle(1);
    end
    drain_requests("DR-2");
    new_blocks = model.predicted_block.size() - blocks_before;
    apb_read(REG_CNT_ALLOCS, allocs);
    apb_read(REG_CNT_CANDIDATES, candidates);
    apb_read(REG_CNT_DROPPED, dropped);
    $display("FIGURE dr2_candidates_per_allocation %.2f", ratio(candidates, allocs));
    $display("FIGURE dr2_steady_allocations %0d", allocs - allocs_before);
    if (allocs - allocs_before != 32'(new_blocks) || dropped != dropped_before || request_log.size() != new_blocks) begin
      fail($sformatf("DR-2: %0d new blocks predicted, %0d allocated, %0d requested, %0d dropped", new_blocks,
                     allocs - allocs_before, request_log.size(), dropped - dropped_before));
    end
    check_counters("DR-2");
  endtask

  // DR-1: demands to one set every cycle while an allocation evicts a valid way of it.
  task automatic review_dr1();
    logic [31:0] old_blocks[$];
    logic [31:0] evictor;
    int          x;
    fresh_start("DR-1");
    push_stream_quads(12'h3C3, 0, 0, 0, 0, 8, 0, 44, 2);
    drain_requests("DR-1");
    old_blocks = '{address_of(0, 0, 27, 0), address_of(0, 0, 35, 0), address_of(0, 0, 43, 0),
                   address_of(0, 0, 51, 0)};
    evictor = address_of(0, 0, 59, 0);
    foreach (old_blocks[i]) demand_and_wait(old_blocks[i], EXPECT_HIT);

    // L2 answers on the edge that takes the request, so the fill follows its tag write closely
    l2.latency_min = 0;
    l2.latency_max = 0;
    push_stream_quads(12'h3C3, 0, 0, 0, 0, 8, 44, 8, 2);
    for (int i = 0; i < 160; i++) begin
      if (demand_queue.size() < 2) begin
        if (fill_cycle_of.exists(evictor) && i % 5 == 4) push_demand(evictor, EXPECT_ANY);
        else push_demand(old_blocks[i % 4], EXPECT_ANY);
      end
      tick();
    end
    drain_requests("DR-1");
    l2.latency_min = 2;
    l2.latency_max = 8;
    result_of.delete();
    foreach (old_blocks[i]) demand_and_wait(old_blocks[i], EXPECT_ANY);
    demand_and_wait(evictor, EXPECT_HIT);
    if (hit_count(old_blocks) != 3) begin
      fail($sformatf("DR-1: %0d of the four older blocks of the set still hit, expected 3", hit_count(old_blocks)));
    end
    check_counters("DR-1");
  endtask

  // Two blocks of one set meet in F2 and F3 while the set has one invalid way.
  task automatic review_set_sharing();
    logic [31:0] older[$];
    logic [31:0] pair[$];
    logic [31:0] five[$];
    logic [31:0] dropped_before;
    logic [31:0] dropped_after;
    fresh_start("set sharing");
    push_stream_quads(12'h4D1, 0, 0, 0, 16, 8, 0, 35, 2);
    drain_requests("set sharing");
    push_stream_quads(12'h4D2, 0, 0, 0, 0, 8, 0, 18, 2);
    push_stream_quads(12'h4D3, 0, 0, 0, 8, 8, 0, 18, 2);
    drain_requests("set sharing");
    push_stream_quads(12'h4D2, 0, 0, 0, 0, 8, 18, 1, 0);
    push_stream_quads(12'h4D3, 0, 0, 0, 8, 8, 18, 1, 0);
    drain_requests("set sharing");
    older = '{address_of(0, 0, 26, 16), address_of(0, 0, 34, 16), address_of(0, 0, 42, 16)};
    pair = '{address_of(0, 0, 26, 0), address_of(0, 0, 26, 8)};
    result_of.delete();
    foreach (pair[i]) demand_and_wait(pair[i], EXPECT_HIT);
    foreach (older[i]) demand_and_wait(older[i], EXPECT_ANY);
    if (hit_count(older) != 2) begin
      fail($sformatf("set sharing: %0d of three older blocks hit after two allocations, expected 2",
                     hit_count(older)));
    end

    // five blocks of an empty set back to back, with every way still pending
    fresh_start("all ways pending");
    for (int s = 0; s < 5; s++) begin
      push_stream_quads(12'h4E0 + s, 0, 0, 0, 8 * s, 8, 0, 18, 2);
      drain_requests("all ways pending");
    end
    apb_read(REG_CNT_DROPPED, dropped_before);
    request_log.delete();
    l2.hold_fills = 1;
    for (int s = 0; s < 5; s++) begin
      push_stream_quads(12'h4E0 + s, 0, 0, 0, 8 * s, 8, 18, 1, 0);
    end
    wait_ports_idle();
    tick(60);
    apb_read(REG_CNT_DROPPED, dropped_after);
    if (request_log.size() != 4 || dropped_after != dropped_before + 1) begin
      fail($sformatf("all ways pending: %0d requests and %0d drops for five blocks of one set",
                     request_log.size(), dropped_after - dropped_before));
    end
    l2.hold_fills = 0;
    drain_requests("all ways pending");
    five = '{address_of(0, 0, 26, 0), address_of(0, 0, 26, 8), address_of(0, 0, 26, 16), address_of(0, 0, 26, 24)};
    result_of.delete();
    foreach (five[i]) demand_and_wait(five[i], EXPECT_HIT);
    demand_and_wait(address_of(0, 0, 26, 32), EXPECT_MISS);
    check_counters("set sharing");
  endtask

  // DR-3: l2_req_ready held low while a demand miss and a redirect meet the waiting request.
  task automatic review_dr3();
    logic [31:0] held;
    logic [31:0] waiting_block;
    logic [31:0] status;
    logic [31:0] cancels_before;
    request_t    first;
    int          found;
    fresh_start("DR-3");
    push_stream_quads(12'h5F5, 0, 0, 0, 5, 8, 0, 20, 2);
    drain_requests("DR-3");
    l2.hold_ready = 1;
    request_log.delete();
    push_stream_quads(12'h5F5, 0, 0, 0, 5, 8, 20, 6, 2);
    wait_ports_idle();
    tick(30);
    if (request_log.size() != 1) begin
      fail($sformatf("DR-3: %0d requests offered while ready is low, expected 1", request_log.size()));
    end
    held = request_log[0].address;
    waiting_block = address_of(0, 0, 25 + 8, 5);
    apb_read(REG_STATUS, status);
    apb_read(REG_CNT_CANCELS, cancels_before);
    if (status[13:8] != 6) begin
      fail($sformatf("DR-3: %0d live slots with one request held and five waiting", status[13:8]));
    end

    // the held request is already sent, so a miss on it cancels nothing
    demand_and_wait(held, EXPECT_MISS);
    tick(8);
    apb_check(REG_CNT_CANCELS, cancels_before, '1, "DR-3: cancels after a miss on the held request");
    demand_and_wait(waiting_block, EXPECT_MISS);
    tick(8);
    apb_check(REG_CNT_CANCELS, cancels_before + 1, '1, "DR-3: cancels after a miss on a waiting request");
    apb_read(REG_STATUS, status);
    if (status[13:8] != 5) begin
      fail($sformatf("DR-3: %0d live slots after a demand miss cancelled one of six", status[13:8]));
    end

    // redirect: the stream jumps back
    push_stream_quads(12'h5F5, 0, 0, 0, 5, 8, 2, 1, 0);
    wait_ports_idle();
    tick(30);
    apb_check(REG_CNT_CANCELS, cancels_before + 5, '1, "DR-3: cancels after the redirect");
    apb_read(REG_STATUS, status);
    if (status[13:8] != 1) begin
      fail($sformatf("DR-3: %0d live slots after the redirect, only the held request should remain", status[13:8]));
    end
    l2.hold_ready = 0;
    drain_requests("DR-3");
    found = 0;
    foreach (request_log[i]) begin
      if (request_log[i].address == waiting_block) found++;
    end
    if (found != 0) begin
      fail("DR-3: the block cancelled by a demand miss was still requested");
    end
    if (request_log.size() > 2) begin
      fail($sformatf("DR-3: %0d requests after a redirect cancelled the stream's waiting slots",
                     request_log.size()));
    end
    demand_and_wait(held, EXPECT_HIT);
    check_counters("DR-3");
  endtask

  // Every block that the stream predicts in its current epoch was requested since the log was
  // cleared.
  task automatic expect_epoch_requested(int key, int desc, string where);
    int          sidx;
    logic [31:0] address;
    int          found;
    int          count;
    sidx = stream_index(key, desc);
    count = 0;
    foreach (model.predicted[entry]) begin
      if (int'(entry[38:32]) == sidx && int'(entry[42:39]) == desc &&
          model.predicted[entry].epoch == model.epoch[sidx]) begin
        address = entry[31:0];
        count++;
        found = 0;
        foreach (request_log[i]) begin
          if (request_log[i].address == address) found = 1;
        end
        if (!found) begin
          fail($sformatf("%s: block %08h of the new trend was never requested", where, address));
        end
      end
    end
    if (count == 0) begin
      fail({where, ": the new trend predicted nothing"});
    end
  endtask

  // DR-9: redirect with candidates of the old trend in every stage, twice, so the epoch flips
  // both ways; the new trend must then allocate.
  task automatic review_dr9();
    fresh_start("DR-9");
    push_stream_quads(12'h6A6, 1, 0, 0, 20, 0, 0, 30, 2);
    drain_requests("DR-9");
    push_stream_quads(12'h6A6, 1, 0, 0, 20, 0, 30, 12, 0);
    push_stream_quads(12'h6A6, 1, 0, 200, 20, 1, 0, 1, 0);
    drain_requests("DR-9");
    request_log.delete();
    push_stream_quads(12'h6A6, 1, 0, 200, 20, 1, 1, 20, 3);
    drain_requests("DR-9");
    expect_epoch_requested(12'h6A6, 1, "DR-9, first redirect");
    push_stream_quads(12'h6A6, 1, 0, 200, 20, 1, 21, 10, 0);
    push_stream_quads(12'h6A6, 1, 0, 300, 20, 0, 0, 1, 0);
    drain_requests("DR-9");
    request_log.delete();
    push_stream_quads(12'h6A6, 1, 0, 300, 20, 0, 1, 20, 3);
    drain_requests("DR-9");
    expect_epoch_requested(12'h6A6, 1, "DR-9, second redirect");
    check_counters("DR-9");
  endtask

  // A miss on a block that nothing has predicted yet must not stop its prefetch later.
  task automatic review_miss_before_prediction();
    logic [31:0] block;
    int          found;
    fresh_start("miss before prediction");
    push_stream_quads(12'hC2C, 0, 0, 0, 44, 8, 0, 16, 2);
    drain_requests("miss before prediction");
    block = address_of(0, 0, 30, 44);
    demand_and_wait(block, EXPECT_MISS);
    request_log.delete();
    push_stream_quads(12'hC2C, 0, 0, 0, 44, 8, 16, 10, 2);
    drain_requests("miss before prediction");
    found = 0;
    foreach (request_log[i]) begin
      if (request_log[i].address == block) found = 1;
    end
    if (!found) begin
      fail($sformatf("miss before prediction: block %08h was not requested after an earlier miss", block));
    end
    demand_and_wait(block, EXPECT_HIT);
    check_counters("miss before prediction");
  endtask

  // DR-8: a burst of fills with the banks free.
  task automatic review_dr8();
    int stalls_before;
    int fills_before;
    longint burst_start;
    longint burst_end;
    fresh_start("DR-8");
    l2.hold_fills = 1;
    l2.in_order = 1;
    push_stream_quads(12'h7B7, 1, 0, 0, 30, 8, 0, 44, 2);
    wait_ports_idle();
    tick(40);
    if (l2.outstanding < 24) begin
      fail($sformatf("DR-8: only %0d requests outstanding before the burst", l2.outstanding));
    end
    stalls_before = l2.credit_stalls;
    fills_before = l2.fills_total;
    burst_start = cycle;
    l2.hold_fills = 0;
    while (l2.outstanding > 0 && cycle < burst_start + 400) tick();
    burst_end = cycle;
    $display("FIGURE fill_burst_fills_per_cycle %.3f", ratio(l2.fills_total - fills_before, burst_end - burst_start));
    if (l2.credit_stalls != stalls_before) begin
      fail($sformatf("DR-8: L2 waited %0d cycles for a credit in a fill burst", l2.credit_stalls - stalls_before));
    end
    l2.in_order = 0;
    drain_requests("DR-8");
    check_counters("DR-8");
  endtask

  // With every slot live the next candidates are dropped; the lanes spread the blocks over many
  // sets, so no set runs out of ways first.
  task automatic review_queue_full();
    logic [31:0] allocs_before;
    logic [31:0] allocs;
    logic [31:0] dropped_before;
    logic [31:0] dropped;
    logic [31:0] status;
    int          blocks_before;
    fresh_start("queue full");
    push_stream_quads(12'hB1B, 1, 0, 0, 20, 6, 0, 12, 8);
    drain_requests("queue full");
    apb_read(REG_CNT_ALLOCS, allocs_before);
    apb_read(REG_CNT_DROPPED, dropped_before);
    blocks_before = model.predicted_block.size();
    request_log.delete();
    l2.hold_fills = 1;
    push_stream_quads(12'hB1B, 1, 0, 0, 20, 6, 12, 24, 8);
    wait_ports_idle();
    tick(60);
    apb_read(REG_CNT_ALLOCS, allocs);
    apb_read(REG_CNT_DROPPED, dropped);
    apb_read(REG_STATUS, status);
    $display("FIGURE queue_full_blocks %0d", model.predicted_block.size() - blocks_before);
    if (model.predicted_block.size() - blocks_before <= 32) begin
      fail("queue full: the stream did not predict more blocks than there are slots");
    end
    if (allocs - allocs_before != 32 || request_log.size() != 32 || l2.outstanding != 32 ||
        status[13:8] != 32 || dropped == dropped_before) begin
      fail($sformatf("queue full: %0d allocations, %0d requests, %0d at L2, %0d live slots, %0d drops",
                     allocs - allocs_before, request_log.size(), l2.outstanding, status[13:8],
                     dropped - dropped_before));
    end
    l2.hold_fills = 0;
    drain_requests("queue full");
    foreach (request_log[i]) demand_and_wait(request_log[i].address, EXPECT_HIT);
    check_counters("queue full");
  endtask

  // A fill that arrives long after its tag write must still drain while demand hits take every cycle.
  task automatic review_starvation();
    logic [31:0] address;
    int          fills_before;
    int          credits_at_fill;
    longint      fill_seen;
    longint      drained;
    logic [31:0] status;
    logic [31:0] staged[$];
    fresh_start("starvation");
    push_stream_quads(12'h9D9, 0, 0, 0, 7, 8, 0, 24, 2);
    drain_requests("starvation");
    foreach (request_log[i]) staged.push_back(request_log[i].address);
    l2.latency_min = 40;
    l2.latency_max = 40;
    fills_before = l2.fills_total;
    fill_seen = -1;
    drained = -1;
    for (int i = 0; i < 400 && drained < 0; i++) begin
      if (i == 30) push_stream_quads(12'h9D9, 0, 0, 0, 7, 8, 24, 1, 0);
      if (demand_queue.size() < 2 && pick_resident(address)) push_demand(address, EXPECT_ANY);
      tick();
      if (fill_seen < 0 && l2.fills_total != fills_before) begin
        fill_seen = cycle;
        credits_at_fill = credits_since_reset;
      end else if (fill_seen >= 0 && credits_since_reset != credits_at_fill) begin
        drained = cycle;
      end
    end
    $display("FIGURE starved_fill_cycles %0d", drained - fill_seen);
    if (fill_seen < 0 || drained < 0 || drained - fill_seen > 24) begin
      fail($sformatf("starvation: a fill sent at cycle %0d under a hit every cycle drained at cycle %0d", fill_seen,
                     drained));
    end

    // six fills at once under a hit every cycle: STATUS.FILLS_HELD follows the fills in the block
    l2.latency_min = 2;
    l2.latency_max = 2;
    l2.hold_fills = 1;
    push_stream_quads(12'h9D9, 0, 0, 0, 7, 8, 25, 6, 2);
    for (int i = 0; i < 400 && l2.outstanding < 6; i++) begin
      if (demand_queue.size() < 2 && pick_resident(address)) push_demand(address, EXPECT_ANY);
      tick();
    end
    l2.hold_fills = 0;
    fork
      for (int i = 0; i < 200; i++) begin
        if (demand_queue.size() < 2) push_demand(staged[i % staged.size()], EXPECT_ANY);
        tick();
      end
      begin
        for (int k = 0; k < 3; k++) begin
          fills_held_min = fills_since_reset - credits_since_reset;
          fills_held_max = fills_held_min;
          track_fills_held = 1;
          apb_read(REG_STATUS, status);
          track_fills_held = 0;
          if (int'(status[18:16]) > fills_held_max || int'(status[18:16]) < fills_held_min - 2) begin
            fail($sformatf("starvation: FILLS_HELD %0d while %0d to %0d fills were between the port and the banks",
                           status[18:16], fills_held_min, fills_held_max));
          end
          $display("fills_held_read %0d (%0d to %0d)", status[18:16], fills_held_min, fills_held_max);
        end
      end
    join
    l2.latency_min = 2;
    l2.latency_max = 8;
    drain_requests("starvation");
    check_counters("starvation");
  endtask

  // Invalidate with lines valid, requests sent and requests waiting.
  task automatic review_invalidate();
    logic [31:0] staged[$];
    logic [31:0] status;
    logic [31:0] data;
    int          waited;
    fresh_start("invalidate");
    push_stream_quads(12'h8C8, 0, 0, 0, 12, 8, 0, 30, 2);
    drain_requests("invalidate");
    foreach (request_log[i]) staged.push_back(request_log[i].address);
    l2.hold_fills = 1;
    push_stream_quads(12'h8C8, 0, 0, 0, 12, 8, 30, 6, 2);
    wait_ports_idle();
    tick(20);
    l2.hold_ready = 1;
    push_stream_quads(12'h8C8, 0, 0, 0, 12, 8, 36, 6, 2);
    wait_ports_idle();
    tick(20);
    for (int i = staged.size(); i < request_log.size(); i++) staged.push_back(request_log[i].address);

    // invalidate
    l2.generation = l2.generation + 1;
    clear_end_cycle = 64'h7FFF_FFFF_FFFF;
    apb_write(REG_CTRL, 32'h3);
    clear_end_cycle = cycle;
    generation_floor = l2.generation;
    discards_possible = 1;
    apb_read(REG_STATUS, status);
    if (!status[0]) begin
      fail($sformatf("invalidate: STATUS %08h shows no INV_BUSY while sent requests are out", status));
    end
    apb_check(REG_CTRL, 32'h1, 32'h3, "invalidate: CTRL after INV");
    l2.hold_ready = 0;
    l2.hold_fills = 0;
    waited = 0;
    do begin
      tick(20);
      apb_read(REG_STATUS, status);
      waited++;
    end while (status[0] && waited < 100);
    if (status[0]) fail("invalidate: INV_BUSY never cleared");
    drain_requests("invalidate");
    foreach (staged[i]) demand_and_wait(staged[i], EXPECT_MISS);

    // a new stream over the same blocks brings them back with the new contents
    push_stream_quads(12'h8C9, 0, 0, 0, 12, 8, 0, 30, 2);
    drain_requests("invalidate");
    for (int i = 0; i < 10; i++) demand_and_wait(staged[i + 4], EXPECT_ANY);
    check_counters("invalidate");
  endtask

  // With scan_mode high the reset ports reach the logic without their synchronizers.
  task automatic review_scan_mode_reset();
    logic [31:0] address;
    traffic_mode = 0;
    quiesce("scan mode");
    scan_mode = 1;
    both_reset_pulse(0.06);
    tick(8);
    configure_standard();
    push_stream_quads(12'hAEA, 1, 0, 0, 11, 0, 0, 40, 1);
    for (int i = 0; i < 300; i++) begin
      if (demand_queue.size() < 2 && pick_resident(address)) push_demand(address, EXPECT_ANY);
      tick();
    end
    drain_requests("scan mode");
    check_counters("scan mode");
    scan_mode = 0;
    fresh_start("after scan mode");
  endtask

  task automatic run_dr_cases();
    power_up();
    configure_standard();
    l2.latency_min = 2;
    l2.latency_max = 8;
    review_registers();
    review_prefetch_disabled();
    review_dr2();
    review_dr1();
    review_set_sharing();
    review_dr3();
    review_dr9();
    review_miss_before_prediction();
    review_dr8();
    review_queue_full();
    review_starvation();
    review_scan_mode_reset();
    quiesce("dr_cases");
    check_idle_status("dr_cases");
    $display("FIGURE cycles %0d", cycle);
  endtask

  task automatic run_invalidate();
    power_up();
    configure_standard();
    l2.latency_min = 2;
    l2.latency_max = 8;
    review_invalidate();
    quiesce("invalidate");
    check_idle_status("invalidate");
    $display("FIGURE cycles %0d", cycle);
  endtask

  // SINGLE PREDICTIONS
  // A stream seen for the first time reaches confidence 4 at its fifth quad, which then predicts
  // one block two quads ahead. Isotropic quads emit no lane beyond the first.
  bit stream_index_used[128];
  int stream_key_next = 0;

  function automatic void forget_stream_keys();
    for (int i = 0; i < 128; i++) stream_index_used[i] = 0;
    stream_key_next = 0;
  endfunction

  // Once every stream index is taken, they are handed out again from the oldest, whose streams
  // have long finished.
  function automatic int fresh_key(int desc);
    int key;
    int sidx;
    int used;
    used = 0;
    for (int i = 0; i < 128; i++) used += stream_index_used[i];
    if (used == 128) begin
      for (int i = 0; i < 128; i++) stream_index_used[i] = 0;
    end
    for (int attempt = 0; attempt < 1024; attempt++) begin
      key = 12'h800 + ((stream_key_next + attempt) % 1024);
      sidx = stream_index(key, desc);
      if (!stream_index_used[sidx]) begin
        stream_index_used[sidx] = 1;
        stream_key_next = stream_key_next + attempt + 1;
        return key;
      end
    end
    fail("bench: every stream index is taken");
    return 12'h800;
  endfunction

  function automatic logic [159:0] make_quad(int key, int serial, int desc, int lod, int x, int y, int dudx,
                                             int dvdx, int dudy, int dvdy);
    return quad_builder::build(key, serial, desc, lod, x, y, dudx, dvdx, dudy, dvdy);
  endfunction

  function automatic void predict_block_with_key(int key, int desc, int lod, int x, int y, int gap);
    for (int i = 0; i < 5; i++) begin
      push_quad(make_quad(key, i, desc, lod, x - 6 + i, y, ONE, 0, 0, ONE));
      if (gap > 0) push_quad_idle(gap);
    end
  endfunction

  function automatic void predict_block(int desc, int lod, int x, int y, int gap = 0);
    predict_block_with_key(fresh_key(desc), desc, lod, x, y, gap);
  endfunction

  // ROUTED HELPERS
  // These go through the procedure server, so that each is built once.
  task automatic settle(int cycles);
    procedure_number = cycles;
    call_procedure(SETTLE, "");
  endtask

  task automatic demand_check(logic [31:0] address, int expect_result);
    procedure_address = address;
    procedure_number = expect_result;
    call_procedure(DEMAND_CHECK, "");
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    procedure_address = 32'(address);
    call_procedure(READ_REGISTER, "");
    data = procedure_value;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    procedure_address = 32'(address);
    procedure_value = data;
    call_procedure(WRITE_REGISTER, "");
  endtask

  task automatic set_descriptor(int index, logic [31:0] base, int w_log2, int h_log2, int max_lod, bit valid);
    logic [31:0] cfg;
    cfg = desc_cfg_word(w_log2, h_log2, max_lod, valid);
    write_register(desc_base_register(index), base);
    write_register(desc_cfg_register(index), cfg);
    shadow_base[index] = base;
    shadow_cfg[index] = cfg;
    model.descriptors[index] = descriptor_from_words(base, cfg);
  endtask

  function automatic int times_requested(logic [31:0] address);
    int count = 0;
    foreach (request_log[i]) begin
      if (request_log[i].address == address) count++;
    end
    return count;
  endfunction

  // Every block that the bench model predicts is fetched, and nothing else is.
  task automatic expect_predictions_fetched(string where);
    int fetched;
    int count;
    count = 0;
    foreach (model.predicted_block[block]) begin
      count++;
      fetched = times_requested(block);
      if (fetched == 0) begin
        fail($sformatf("%s: predicted block %08h was never requested", where, block));
      end
    end
    foreach (request_log[i]) begin
      if (!model.predicted_block.exists(request_log[i].address)) begin
        fail($sformatf("%s: request for block %08h, which no quad predicted", where, request_log[i].address));
      end
    end
    $display("CHECK %s: %0d predicted blocks, %0d requests", where, count, request_log.size());
  endtask

  task automatic wait_invalidate_done(string where);
    logic [31:0] status;
    int          waited;
    waited = 0;
    do begin
      tick(20);
      read_register(REG_STATUS, status);
      waited++;
    end while (status[0] && waited < 100);
    if (status[0]) fail({where, ": INV_BUSY never cleared"});
  endtask

  // Invalidate through CTRL, keeping prefetch on.  Data fetched after it comes from a new generation.
  task automatic invalidate_now();
    l2.generation = l2.generation + 1;
    clear_end_cycle = 64'h7FFF_FFFF_FFFF;
    write_register(REG_CTRL, 32'h3);
    clear_end_cycle = cycle;
    generation_floor = l2.generation;
    discards_possible = 1;
  endtask

  function automatic int live_slots_of(logic [31:0] status);
    return int'(status[13:8]);
  endfunction

  // DIRECTED: RECENT ISSUES AFTER A CANCEL
  // A demand miss frees the waiting slot but leaves its block among the 16 recent issues, so the
  // same block predicted again is dropped at F0 and never fetched.
  task automatic directed_recent_after_cancel();
    string       where;
    logic [31:0] blocks[$];
    logic [31:0] status;
    logic [31:0] cancels_before;
    logic [31:0] cancels_after;
    where = "recent issues after a cancel";
    $display("STEP %0t %s", $time, where);
    fresh_start(where);
    forget_stream_keys();
    set_descriptor(6, 32'h0002_0000, 5, 5, 3, 1);
    l2.hold_ready = 1;
    for (int i = 0; i < 17; i++) begin
      blocks.push_back(address_of(6, 0, 8 + i % 8, 8 + i / 8));
      predict_block(6, 0, 8 + i % 8, 8 + i / 8);
    end
    settle(40);
    read_register(REG_STATUS, status);
    if (request_log.size() != 1 || live_slots_of(status) != 17) begin
      fail($sformatf("%s: %0d requests offered and %0d live slots, expected 1 and 17", where,
                     request_log.size(), live_slots_of(status)));
    end

    // cancel sixteen waiting slots
    read_register(REG_CNT_CANCELS, cancels_before);
    for (int i = 1; i < 17; i++) demand_check(blocks[i], EXPECT_MISS);
    tick(8);
    read_register(REG_CNT_CANCELS, cancels_after);
    if (cancels_after != cancels_before + 16) begin
      fail($sformatf("%s: %0d cancels for sixteen misses on waiting blocks", where, cancels_after - cancels_before));
    end

    // predict them again
    for (int i = 1; i < 17; i++) predict_block(6, 0, 8 + i % 8, 8 + i / 8);
    settle(40);
    l2.hold_ready = 0;
    drain_requests(where);
    foreach (request_log[i]) begin
      if (request_log[i].address != blocks[0]) begin
        fail($sformatf("%s: block %08h fetched again while among the 16 recent issues", where,
                       request_log[i].address));
      end
    end
    check_counters(where);
  endtask

  // DIRECTED: RECENT ISSUES AFTER A DROP
  // Sixteen blocks in a row are dropped at F3 for a full queue, which takes each of them out of the
  // recent-issue compare; predicted again in the same order, every one is fetched.
  task automatic directed_recent_after_drop();
    string       where;
    logic [31:0] dropped[$];
    logic [31:0] dropped_before;
    logic [31:0] dropped_after;
    where = "recent issues after a drop";
    $display("STEP %0t %s", $time, where);
    fresh_start(where);
    forget_stream_keys();
    set_descriptor(6, 32'h0002_0000, 5, 5, 3, 1);
    read_register(REG_CNT_DROPPED, dropped_before);
    l2.hold_fills = 1;
    for (int i = 0; i < 48; i++) begin
      if (i >= 32) dropped.push_back(address_of(6, 0, 8 + i % 8, 8 + i / 8));
      predict_block(6, 0, 8 + i % 8, 8 + i / 8);
    end
    settle(40);
    read_register(REG_CNT_DROPPED, dropped_after);
    if (request_log.size() != 32 || dropped_after != dropped_before + 16) begin
      fail($sformatf("%s: %0d requests and %0d drops for 48 blocks with 32 slots", where, request_log.size(),
                     dropped_after - dropped_before));
    end
    l2.hold_fills = 0;
    drain_requests(where);
    request_log.delete();
    for (int i = 32; i < 48; i++) predict_block(6, 0, 8 + i % 8, 8 + i / 8);
    drain_requests(where);
    foreach (dropped[i]) begin
      if (times_requested(dropped[i]) != 1) begin
        fail($sformatf("%s: block %08h, dropped for a full queue, requested %0d times when predicted again",
                       where, dropped[i], times_requested(dropped[i])));
      end
    end
    if (request_log.size() != dropped.size()) begin
      fail($sformatf("%s: %0d requests for %0d blocks", where, request_log.size(), dropped.size()));
    end
    check_counters(where);
  endtask

  // DIRECTED: VICTIM ORDER
  // Six blocks of every set, placed one round at a time: four fill the ways in order, then each
  // eviction takes the way at the set's pointer, which starts at 0 after a core reset.
  function automatic int set_column(int set, int index);
    return 8 + 8 * index + ((set >> 4) & 1) * 4 + ((set >> 2) & 1) * 2 + (set & 1);
  endfunction

  function automatic int set_row(int set);
    return ((set >> 5) & 1) * 4 + ((set >> 3) & 1) * 2 + ((set >> 1) & 1);
  endfunction

  function automatic logic [31:0] set_block(int set, int index);
    return address_of(0, 0, set_column(set, index), set_row(set));
  endfunction

  task automatic place_set_round(string where, int first, int count, int sets);
    for (int index = first; index < first + count; index++) begin
      for (int set = 0; set < sets; set++) predict_block(0, 0, set_column(set, index), set_row(set));
      drain_requests(where);
    end
  endtask

  // Lookups of block `index` in every set, back to back.
  task automatic expect_set_hits(int sets, int indexes[$], int expected[$]);
    foreach (indexes[i]) begin
      for (int set = 0; set < sets; set++) push_demand(set_block(set, indexes[i]), expected[i]);
    end
    wait_ports_idle();
  endtask

  task automatic directed_victim_order();
    string where;
    where = "victim order";
    $display("STEP %0t %s", $time, where);
    fresh_start(where);
    forget_stream_keys();
    place_set_round(where, 0, 6, 64);
    expect_set_hits(64, '{0, 1, 2, 3, 4, 5}, '{EXPECT_MISS, EXPECT_MISS, EXPECT_HIT, EXPECT_HIT, EXPECT_HIT,
                                              EXPECT_HIT});

    // staged blocks are found by the prefetch-copy lookup once they leave the recent issues
    request_log.delete();
    for (int index = 2; index < 6; index++) begin
      for (int set = 0; set < 64; set++) predict_block(0, 0, set_column(set, index), set_row(set));
    end
    for (int set = 0; set < 64; set++) predict_block(0, 0, set_column(set, 0), set_row(set));
    drain_requests(where);
    for (int set = 0; set < 64; set++) begin
      if (times_requested(set_block(set, 0)) != 1) begin
        fail($sformatf("%s: evicted block %08h requested %0d times when predicted again", where, set_block(set, 0),
                       times_requested(set_block(set, 0))));
      end
    end
    if (request_log.size() != 64) begin
      fail($sformatf("%s: %0d requests when four staged blocks and one evicted block of each set are predicted again",
                     where, request_log.size()));
    end
    expect_set_hits(64, '{0, 1, 2, 3, 4, 5}, '{EXPECT_HIT, EXPECT_MISS, EXPECT_MISS, EXPECT_HIT, EXPECT_HIT,
                                              EXPECT_HIT});
    check_counters(where);

    // after a core reset the first eviction takes way 0 again
    fresh_start({where, " after a core reset"});
    forget_stream_keys();
    place_set_round(where, 0, 5, 64);
    expect_set_hits(64, '{0, 1, 2, 3, 4}, '{EXPECT_MISS, EXPECT_HIT, EXPECT_HIT, EXPECT_HIT, EXPECT_HIT});
    check_counters(where);
  endtask

  // DIRECTED: RECENT ISSUES AFTER AN ALL-PENDING DROP
  // A block dropped at F3 for a set with every way PENDING leaves the recent-issue compare. With
  // seven new blocks in each round the dropped block meets every CAM entry.
  task automatic directed_recent_after_pending_drop();
    string       where;
    logic [31:0] dropped;
    logic [31:0] dropped_before;
    logic [31:0] dropped_after;
    int          set;
    where = "recent issues after an all-pending drop";
    $display("STEP %0t %s", $time, where);
    fresh_start(where);
    forget_stream_keys();
    for (int round = 0; round < 16; round++) begin
      set = (round % 8) + 2 * 8 * (round / 8);
      dropped = set_block(set, 4);
      read_register(REG_CNT_DROPPED, dropped_before);
      l2.hold_fills = 1;
      request_log.delete();
      for (int index = 0; index < 5; index++) predict_block(0, 0, set_column(set, index), set_row(set));
      predict_block(0, 0, set_column(set, 0), set_row(set) + 4);
      settle(40);
      read_register(REG_CNT_DROPPED, dropped_after);
      if (dropped_after != dropped_before + 1 || times_requested(dropped) != 0) begin
        fail($sformatf("%s, round %0d: %0d drops, block %08h requested %0d times with four ways pending", where,
                       round, dropped_after - dropped_before, dropped, times_requested(dropped)));
      end
      l2.hold_fills = 0;
      drain_requests(where);
      predict_block(0, 0, set_column(set, 4), set_row(set));
      drain_requests(where);
      if (times_requested(dropped) != 1) begin
        fail($sformatf("%s, round %0d: dropped block %08h requested %0d times when predicted again", where, round,
                       dropped, times_requested(dropped)));
      end
    end
    check_counters(where);
  endtask

  // DIRECTED: ISSUE ORDER AFTER CANCELS
  // Waiting slots are cancelled and taken again by newer blocks while l2_req_ready is low; the
  // requests then leave in allocation order.
  task automatic directed_issue_order(string where, int cancelled[$], int extra);
    logic [31:0] allocated[$];
    logic [31:0] expected[$];
    logic [31:0] status;
    bit          gone;
    $display("STEP %0t %s", $time, where);
    fresh_start(where);
    forget_stream_keys();
    l2.hold_ready = 1;
    for (int i = 0; i < 30; i++) begin
      allocated.push_back(address_of(0, 0, 8 + i % 8, 8 + i / 8));
      predict_block(0, 0, 8 + i % 8, 8 + i / 8);
    end
    settle(40);
    foreach (cancelled[j]) demand_check(allocated[cancelled[j]], EXPECT_MISS);
    tick(8);
    for (int i = 30; i < 30 + extra; i++) begin
      allocated.push_back(address_of(0, 0, 8 + i % 8, 8 + i / 8));
      predict_block(0, 0, 8 + i % 8, 8 + i / 8);
    end
    settle(40);
    read_register(REG_STATUS, status);
    if (live_slots_of(status) != 30 - cancelled.size() + extra) begin
      fail($sformatf("%s: %0d live slots, expected %0d", where, live_slots_of(status),
                     30 - cancelled.size() + extra));
    end
    l2.hold_ready = 0;
    drain_requests(where);
    foreach (allocated[i]) begin
      gone = 0;
      foreach (cancelled[j]) begin
        if (cancelled[j] == i) gone = 1;
      end
      if (!gone) expected.push_back(allocated[i]);
    end
    if (request_log.size() != expected.size()) begin
      fail($sformatf("%s: %0d requests, expected %0d", where, request_log.size(), expected.size()));
    end
    for (int i = 0; i < request_log.size() && i < expected.size(); i++) begin
      if (request_log[i].address != expected[i]) begin
        fail($sformatf("%s: request %0d is block %08h, allocation order gives %08h", where, i,
                       request_log[i].address, expected[i]));
      end
    end
    check_counters(where);
  endtask

  // DIRECTED: FOOTPRINT STEPS
  // One stream whose quads carry major vectors on the step thresholds (|mv| = 2|mu| and one
  // beyond), in every sign and on both axes; the lanes show each step.
  task automatic directed_footprint_steps();
    string where;
    int    key;
    int    x;
    int    serial;
    int    size;
    int    along;
    int    across;
    int    major_u;
    int    major_v;
    int    magnitudes[3];
    where = "footprint steps";
    $display("STEP %0t %s", $time, where);
    fresh_start(where);
    forget_stream_keys();
    magnitudes = '{1088, 21845, 32767};
    key = fresh_key(0);
    x = 4;
    serial = 0;
    for (int i = 0; i < 12; i++) begin
      push_quad(make_quad(key, serial++, 0, 0, x++, 40, ONE, 0, 0, ONE));
      push_quad_idle(6);
    end
    foreach (magnitudes[m]) begin
      size = magnitudes[m];
      for (int axis = 0; axis < 2; axis++) begin
        for (int relation = 0; relation < 4; relation++) begin
          case (relation)
            0: begin along = size;         across = 2 * size;     end
            1: begin along = 2 * size;     across = size;         end
            2: begin along = size;         across = 2 * size + 1; end
            default: begin along = 2 * size + 1; across = size;   end
          endcase
          for (int signs = 0; signs < 4; signs++) begin
            major_u = signs[0] ? -along : along;
            major_v = signs[1] ? -across : across;
            if (axis == 0) begin
              push_quad(make_quad(key, serial++, 0, 0, x++, 40, major_u, major_v, 0, 64));
            end else begin
              push_quad(make_quad(key, serial++, 0, 0, x++, 40, 64, 0, major_u, major_v));
            end
            push_quad_idle(6);
          end
        end
      end
    end
    drain_requests(where);
    expect_predictions_fetched(where);
    check_counters(where);
  endtask

  // DIRECTED: DEEP LEVELS
  // Short streams on every level of three large textures, so the mip offset of each lane sums the
  // terms of all levels above.
  task automatic directed_deep_levels();
    string where;
    int    key;
    where = "deep levels";
    $display("STEP %0t %s", $time, where);
    fresh_start(where);
    forget_stream_keys();
    set_descriptor(7, 32'h0050_0000, 15, 0, 15, 1);
    set_descriptor(8, 32'h0123_4000, 12, 12, 15, 1);
    set_descriptor(9, 32'h0700_0040, 9, 13, 15, 1);
    for (int desc = 7; desc <= 9; desc++) begin
      for (int level = 1; level <= 15; level++) begin
        key = fresh_key(desc);
        for (int i = 0; i < 5; i++) begin
          push_quad(make_quad(key, i, desc, level, i, 0, 4 * ONE, 0, 0, ONE));
        end
        push_quad_idle(4);
      end
    end
    drain_requests(where);
    expect_predictions_fetched(where);
    check_counters(where);
  endtask

  // DIRECTED: STARVED FILL
  // A fill arrives while lookups hit in every cycle; dmd_req_ready drops for one cycle after the
  // fill has lost 8 bank cycles, and the fill then drains.
  task automatic directed_starved_fill();
    string       where;
    logic [31:0] staged[$];
    int          fills_before;
    int          credits_at_fill;
    int          low_cycles;
    longint      fill_seen;
    longint      drained;
    where = "starved fill";
    $display("STEP %0t %s", $time, where);
    fresh_start(where);
    forget_stream_keys();
    for (int i = 0; i < 8; i++) begin
      staged.push_back(address_of(0, 0, 16 + i, 4));
      predict_block(0, 0, 16 + i, 4);
    end
    drain_requests(where);
    foreach (staged[i]) demand_check(staged[i], EXPECT_HIT);

    l2.latency_min = 30;
    l2.latency_max = 30;
    fills_before = l2.fills_total;
    predict_block(0, 0, 20, 13);
    fill_seen = -1;
    drained = -1;
    low_cycles = 0;
    for (int i = 0; i < 400 && drained < 0; i++) begin
      if (demand_queue.size() < 2) push_demand(staged[i % staged.size()], EXPECT_HIT);
      tick();
      if (fill_seen >= 0 && !dmd_req_ready) low_cycles++;
      if (fill_seen < 0 && l2_fill_valid) begin
        fill_seen = cycle;
        credits_at_fill = credits_since_reset;
      end else if (fill_seen >= 0 && credits_since_reset != credits_at_fill) begin
        drained = cycle;
      end
    end
    wait_ports_idle();
    l2.latency_min = 2;
    l2.latency_max = 8;
    $display("FIGURE starved_fill_credit_cycles %0d", drained - fill_seen);
    if (fill_seen < 0 || drained < 0 || drained - fill_seen > 18) begin
      fail($sformatf("%s: fill at cycle %0d under a hit in every cycle returned its credit at cycle %0d", where,
                     fill_seen, drained));
    end
    if (low_cycles != 1) begin
      fail($sformatf("%s: dmd_req_ready low for %0d cycles while one fill starved", where, low_cycles));
    end
    drain_requests(where);
    check_counters(where);
  endtask

  task automatic run_directed();
    power_up();
    configure_standard();
    l2.latency_min = 2;
    l2.latency_max = 8;
    directed_recent_after_cancel();
    directed_recent_after_drop();
    directed_victim_order();
    directed_recent_after_pending_drop();
    directed_issue_order("issue order after cancels", '{6, 27, 28}, 2);
    directed_issue_order("issue order after scattered cancels", '{3, 12, 13, 20, 29}, 5);
    directed_footprint_steps();
    directed_deep_levels();
    directed_starved_fill();
    quiesce("directed");
    check_idle_status("directed");
    $display("FIGURE cycles %0d", cycle);
  endtask

  // PROTOCOL MODEL COUNTEREXAMPLES
  // B1: an invalidate lands in each cycle around the allocation of B, whose slot waits behind a
  // held request while A is staged in the same set. B is predicted again afterwards; A must miss
  // and B must hit with its own data.
  task automatic murphi_invalidate_sweep();
    string       where;
    logic [31:0] staged;
    logic [31:0] waiting;
    logic [31:0] held;
    int          column;
    int          row;
    where = "B1 invalidate around an allocation";
    $display("STEP %0t %s", $time, where);
    fresh_start(where);
    forget_stream_keys();
    for (int delay = 0; delay < 26; delay++) begin
      column = delay % 8;
      row = delay / 8;
      staged = address_of(0, 0, 8 + column, row);
      waiting = address_of(0, 0, 16 + column, row);
      held = address_of(0, 0, 8 + (column + 1) % 8, 4 + row);
      request_log.delete();
      predict_block(0, 0, 8 + column, row);
      drain_requests(where);
      demand_check(staged, EXPECT_HIT);
      l2.hold_ready = 1;
      predict_block(0, 0, 8 + (column + 1) % 8, 4 + row);
      settle(20);
      fork
        invalidate_now();
        begin
          tick(delay);
          predict_block(0, 0, 16 + column, row);
        end
      join
      settle(40);
      predict_block(0, 0, 16 + column, row);
      settle(40);
      l2.hold_ready = 0;
      drain_requests(where);
      wait_invalidate_done(where);
      if (times_requested(waiting) != 1 || times_requested(held) != 1) begin
        fail($sformatf("%s, delay %0d: block %08h requested %0d times and the held %08h %0d times", where, delay,
                       waiting, times_requested(waiting), held, times_requested(held)));
      end
      demand_check(staged, EXPECT_MISS);
      demand_check(waiting, EXPECT_HIT);
      demand_check(held, EXPECT_MISS);
    end
    check_counters(where);
  endtask

  // B2: the redirect of a stream meets each stage of its last candidates, F3 included.
  task automatic murphi_redirect_sweep();
    string where;
    int    key;
    where = "B2 redirect against an allocation";
    $display("STEP %0t %s", $time, where);
    fresh_start(where);
    forget_stream_keys();
    for (int gap = 0; gap < 16; gap++) begin
      key = fresh_key(1);
      for (int i = 0; i < 6; i++) push_quad(make_quad(key, i, 1, 0, 4 + i, 2 * gap, ONE, 0, 0, ONE));
      push_quad_idle(gap);
      push_quad(make_quad(key, 6, 1, 0, 100, 2 * gap, ONE, 0, 0, ONE));
      settle(30);
    end
    drain_requests(where);
    if (model.redirects != 16) begin
      fail($sformatf("%s: the bench model counts %0d redirects, expected 16", where, model.redirects));
    end
    check_counters(where);
  endtask

  // B3: two redirects of one stream five quads apart while candidates of the first trend are in
  // flight. No block of an old trend may be requested after the redirect.
  task automatic murphi_epoch_wrap();
    string where;
    int    key;
    where = "B3 two redirects in a candidate's life";
    $display("STEP %0t %s", $time, where);
    fresh_start(where);
    forget_stream_keys();
    for (int gap = 0; gap < 6; gap++) begin
      key = fresh_key(1);
      for (int i = 0; i < 8; i++) push_quad(make_quad(key, i, 1, 0, 4 + i, 4 * gap, ONE, 0, 0, ONE));
      push_quad_idle(gap);
      for (int i = 0; i < 5; i++) push_quad(make_quad(key, 8 + i, 1, 0, 60 + i, 4 * gap, ONE, 0, 0, ONE));
      push_quad(make_quad(key, 13, 1, 0, 200, 4 * gap, ONE, 0, 0, ONE));
      settle(40);
    end
    drain_requests(where);
    check_counters(where);
  endtask

  // B4: two blocks of one set reach F2 and F3 back to back while the set has one INVALID way.
  task automatic murphi_set_pair();
    string where;
    int    first_key;
    int    second_key;
    where = "B4 two blocks of a set with one free way";
    $display("STEP %0t %s", $time, where);
    fresh_start(where);
    forget_stream_keys();
    place_set_round(where, 0, 3, 1);
    first_key = fresh_key(0);
    second_key = fresh_key(0);
    for (int i = 0; i < 5; i++) begin
      push_quad(make_quad(first_key, i, 0, 0, set_column(0, 3) - 6 + i, set_row(0), ONE, 0, 0, ONE));
      push_quad(make_quad(second_key, i, 0, 0, set_column(0, 4) - 6 + i, set_row(0), ONE, 0, 0, ONE));
    end
    drain_requests(where);
    expect_set_hits(1, '{0, 1, 2, 3, 4}, '{EXPECT_MISS, EXPECT_HIT, EXPECT_HIT, EXPECT_HIT, EXPECT_HIT});
    check_counters(where);
  endtask

  // B5 and B9: candidates of new blocks in every cycle while a lookup is offered in every cycle.
  // Allocations run at one every two cycles, each demand-copy tag write takes a cycle in which
  // dmd_req_ready is low, and both tag copies hold every allocated block.
  task automatic burst_quads(int key, int gap);
    for (int i = 0; i < 28; i++) begin
      push_quad(make_quad(key, i, 0, 0, i, 8, 0, 4 * ONE, ONE, 0));
      if (gap > 0) push_quad_idle(gap);
    end
  endtask

  task automatic murphi_allocation_burst();
    string       where;
    logic [31:0] staged[$];
    logic [31:0] fetched[$];
    bit          burst_blocks[logic [31:0]];
    bit          found;
    logic [31:0] allocs_before;
    logic [31:0] allocs_after;
    int          fills_before;
    int          low_cycles;
    int          window;
    int          allocations;
    real         rate;
    where = "B5 and B9 allocation burst under lookups";
    $display("STEP %0t %s", $time, where);
    fresh_start(where);
    forget_stream_keys();
    for (int i = 0; i < 8; i++) begin
      staged.push_back(address_of(0, 0, 16 + i, 4));
      predict_block(0, 0, 16 + i, 4);
    end
    drain_requests(where);
    foreach (staged[i]) demand_check(staged[i], EXPECT_HIT);
    model.predicted_block.delete();
    request_log.delete();

    read_register(REG_CNT_ALLOCS, allocs_before);
    fills_before = l2.fills_total;
    burst_quads(fresh_key(0), 0);
    low_cycles = 0;
    window = 0;
    while (quad_queue.size() > 0 || quad_valid || window < 120) begin
      if (demand_queue.size() < 2) push_demand(staged[window % staged.size()], EXPECT_HIT);
      tick();
      window++;
      if (!dmd_req_ready) low_cycles++;
    end
    wait_ports_idle();
    read_register(REG_CNT_ALLOCS, allocs_after);
    allocations = int'(allocs_after - allocs_before);
    rate = ratio(request_log.size() - 1, request_log[request_log.size() - 1].cycle - request_log[0].cycle);
    $display("FIGURE burst_allocations %0d", allocations);
    $display("FIGURE burst_allocations_per_cycle %.3f", rate);
    $display("FIGURE burst_ready_low_cycles %0d", low_cycles);
    if (allocations < 12 || rate < 0.45 || rate > 0.55) begin
      fail($sformatf("%s: %0d allocations at %.3f a cycle, expected one every two cycles", where, allocations, rate));
    end
    if (low_cycles < allocations || low_cycles > 2 * allocations + (l2.fills_total - fills_before) + 2) begin
      fail($sformatf("%s: dmd_req_ready low for %0d cycles with %0d allocations", where, low_cycles, allocations));
    end
    drain_requests(where);
    burst_blocks = model.predicted_block;
    foreach (request_log[i]) fetched.push_back(request_log[i].address);
    foreach (fetched[i]) demand_check(fetched[i], EXPECT_HIT);

    // the same path again, slowly, after sixteen other blocks: only the blocks dropped in the
    // burst are fetched
    for (int i = 0; i < 16; i++) predict_block(0, 0, 8 + i, 20);
    drain_requests(where);
    request_log.delete();
    burst_quads(fresh_key(0), 8);
    drain_requests(where);
    foreach (burst_blocks[block]) begin
      found = 0;
      foreach (fetched[j]) begin
        if (fetched[j] == block) found = 1;
      end
      if (found && times_requested(block) != 0) begin
        fail($sformatf("%s: staged block %08h fetched again", where, block));
      end else if (!found && times_requested(block) != 1) begin
        fail($sformatf("%s: block %08h, dropped in the burst, requested %0d times on the second pass", where,
                       block, times_requested(block)));
      end
    end
    if (request_log.size() != burst_blocks.size() - fetched.size()) begin
      fail($sformatf("%s: %0d requests on the second pass for %0d blocks dropped in the burst", where,
                     request_log.size(), burst_blocks.size() - fetched.size()));
    end
    check_counters(where);
  endtask

  // B6: a request held by l2_req_ready low meets a miss on its block and a redirect of its
  // stream; its slot stays SENT and its fill lands in its own line.
  task automatic murphi_held_request();
    string       where;
    int          key;
    logic [31:0] blocks[$];
    logic [31:0] status;
    logic [31:0] cancels_before;
    logic [31:0] cancels_after;
    where = "B6 held request against a miss and a redirect";
    $display("STEP %0t %s", $time, where);
    fresh_start(where);
    forget_stream_keys();
    l2.hold_ready = 1;
    key = fresh_key(0);
    predict_block_with_key(key, 0, 0, 8, 16, 0);
    for (int i = 0; i < 6; i++) blocks.push_back(address_of(0, 0, 8 + i, 16));
    predict_block(0, 0, 9, 16);
    predict_block(0, 0, 10, 16);
    settle(30);
    read_register(REG_CNT_CANCELS, cancels_before);
    demand_check(blocks[0], EXPECT_MISS);
    push_quad(make_quad(key, 5, 0, 0, 100, 16, ONE, 0, 0, ONE));
    settle(30);
    read_register(REG_STATUS, status);
    read_register(REG_CNT_CANCELS, cancels_after);
    if (cancels_after != cancels_before) begin
      fail($sformatf("%s: %0d cancels after a miss and a redirect on the held request", where,
                     cancels_after - cancels_before));
    end
    if (live_slots_of(status) != 3) begin
      fail($sformatf("%s: %0d live slots after a miss and a redirect on the held request", where,
                     live_slots_of(status)));
    end
    for (int i = 3; i < 6; i++) predict_block(0, 0, 8 + i, 16);
    settle(30);
    l2.hold_ready = 0;
    drain_requests(where);
    foreach (blocks[i]) begin
      if (times_requested(blocks[i]) != 1) begin
        fail($sformatf("%s: block %08h requested %0d times", where, blocks[i], times_requested(blocks[i])));
      end
      demand_check(blocks[i], EXPECT_HIT);
    end
    check_counters(where);
  endtask

  // B7: a core reset while L2 holds taken requests and fills sit in the block.
  task automatic murphi_reset_with_fills();
    string       where;
    logic [31:0] blocks[$];
    where = "B7 core reset with fills outstanding";
    $display("STEP %0t %s", $time, where);
    fresh_start(where);
    forget_stream_keys();
    l2.hold_fills = 1;
    l2.in_order = 1;
    for (int i = 0; i < 8; i++) predict_block(0, 0, 8 + i, 24);
    settle(40);
    if (l2.outstanding != 8) begin
      fail($sformatf("%s: %0d requests outstanding at L2, expected 8", where, l2.outstanding));
    end
    l2.hold_fills = 0;
    tick(3);
    $display("NOTE %s: reset with %0d requests and %0d credits at L2", where, l2.outstanding, l2.credits);
    core_reset_pulse(0.06);
    l2.in_order = 0;
    tick(8);
    configure_standard();
    request_log.delete();
    forget_stream_keys();
    for (int i = 0; i < 4; i++) begin
      blocks.push_back(address_of(0, 0, 8 + 2 * i, 24));
      predict_block(0, 0, 8 + 2 * i, 24);
    end
    drain_requests(where);
    foreach (blocks[i]) demand_check(blocks[i], EXPECT_HIT);
    check_idle_status(where);
    check_counters(where);
  endtask

  // B8: an invalidate while a slot is SENT and its fill is held; INV_BUSY stays up until that fill
  // has drained, its way stays PENDING, and the fill is discarded.
  task automatic murphi_invalidate_sent();
    string       where;
    logic [31:0] sent;
    logic [31:0] other;
    logic [31:0] status;
    where = "B8 invalidate with a sent request";
    $display("STEP %0t %s", $time, where);
    fresh_start(where);
    forget_stream_keys();
    sent = address_of(0, 0, 9, 20);
    other = address_of(0, 0, 17, 20);
    l2.hold_fills = 1;
    predict_block(0, 0, 9, 20);
    settle(30);
    invalidate_now();
    for (int i = 0; i < 3; i++) begin
      read_register(REG_STATUS, status);
      if (!status[0] || live_slots_of(status) != 1) begin
        fail($sformatf("%s: STATUS %08h while the discarded fill is held", where, status));
      end
      tick(20);
    end
    predict_block(0, 0, 17, 20);
    settle(30);
    read_register(REG_STATUS, status);
    if (!status[0] || live_slots_of(status) != 2) begin
      fail($sformatf("%s: STATUS %08h after a second allocation in the set", where, status));
    end
    l2.hold_fills = 0;
    drain_requests(where);
    wait_invalidate_done(where);
    demand_check(sent, EXPECT_MISS);
    demand_check(other, EXPECT_HIT);
    predict_block(0, 0, 9, 20);
    drain_requests(where);
    demand_check(sent, EXPECT_HIT);
    if (times_requested(sent) != 2) begin
      fail($sformatf("%s: block %08h requested %0d times, expected before and after the invalidate", where, sent,
                     times_requested(sent)));
    end
    check_counters(where);
  endtask

  task automatic run_murphi();
    power_up();
    configure_standard();
    l2.latency_min = 2;
    l2.latency_max = 8;
    murphi_invalidate_sweep();
    murphi_redirect_sweep();
    murphi_set_pair();
    murphi_allocation_burst();
    murphi_held_request();
    murphi_reset_with_fills();
    murphi_invalidate_sent();
    quiesce("murphi");
    check_idle_status("murphi");
    $display("FIGURE cycles %0d", cycle);
  endtask

  task automatic run_epoch_wrap();
    power_up();
    configure_standard();
    l2.latency_min = 2;
    l2.latency_max = 8;
    murphi_epoch_wrap();
    quiesce("epoch_wrap");
    $display("FIGURE cycles %0d", cycle);
  endtask

  // CASE FROM THE REFERENCE MODEL
  logic [63:0]  case_descriptors[16];
  logic [159:0] case_quads[8192];
  logic [31:0]  case_blocks[65536];

  task automatic run_one_case(string name, bit first);
    string       folder;
    int          quad_count;
    int          block_count;
    logic [31:0] address;
    int          missing;
    int          extra;

    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < 16; i++) case_descriptors[i] = {32'h0, 32'hDEAD_BEEF};
    for (int i = 0; i < 8192; i++) case_quads[i] = {160{1'b1}};
    for (int i = 0; i < 65536; i++) case_blocks[i] = 32'hFFFF_FFFF;
    $readmemh({folder, "desc.hex"}, case_descriptors);
    $readmemh({folder, "quads.hex"}, case_quads);
    $readmemh({folder, "blocks.hex"}, case_blocks);
    quad_count = 0;
    while (quad_count < 8192 && case_quads[quad_count] != {160{1'b1}}) quad_count++;
    block_count = 0;
    while (block_count < 65536 && case_blocks[block_count] != 32'hFFFF_FFFF) block_count++;
    $display("CASE %s: %0d quads, %0d blocks", name, quad_count, block_count);
    if (quad_count == 0 || case_descriptors[0][31:0] == 32'hDEAD_BEEF) begin
      fail({"case ", name, ": data files missing or empty"});
      return;
    end
    allowed_blocks.delete();
    for (int i = 0; i < block_count; i++) allowed_blocks[case_blocks[i]] = 1;

    // each case starts from reset
    if (first) begin
      power_up();
    end else begin
      check_allowed = 0;
      fresh_start({"case ", name});
    end
    for (int i = 0; i < 16; i++) begin
      apb_write(desc_base_register(i), case_descriptors[i][31:0]);
      apb_write(desc_cfg_register(i), case_descriptors[i][63:32]);
      shadow_base[i] = case_descriptors[i][31:0];
      shadow_cfg[i] = case_descriptors[i][63:32];
      model.descriptors[i] = descriptor_from_words(case_descriptors[i][31:0], case_descriptors[i][63:32]);
    end
    set_prefetch(1);
    l2.latency_min = 2;
    l2.latency_max = 10;
    l2.ready_percent = 90;
    check_allowed = 1;
    for (int i = 0; i < quad_count; i++) push_quad(case_quads[i]);
    while (quad_queue.size() > 0) begin
      if (demand_queue.size() < 2 && pick_resident(address)) push_demand(address, EXPECT_ANY);
      tick();
    end
    drain_requests({"case ", name});

    // the bench model and the reference model must predict the same blocks
    missing = 0;
    extra = 0;
    foreach (allowed_blocks[block]) begin
      if (!model.predicted_block.exists(block)) missing++;
    end
    foreach (model.predicted_block[block]) begin
      if (!allowed_blocks.exists(block)) extra++;
    end
    if (missing != 0 || extra != 0) begin
      fail($sformatf("case %s: bench model misses %0d and adds %0d of the case's predicted blocks", name,
                     missing, extra));
    end
    quiesce({"case ", name});
    check_idle_status({"case ", name});
    check_counters({"case ", name});
  endtask

  // Cases are named in a comma-separated list.
  task automatic run_case();
    string name;
    bit    first;
    name = "";
    first = 1;
    for (int i = 0; i <= case_name.len(); i++) begin
      if (i == case_name.len() || case_name[i] == ",") begin
        if (name.len() > 0) run_one_case(name, first);
        first = 0;
        name = "";
      end else begin
        name = {name, string'(case_name[i])};
      end
    end
    $display("FIGURE cycles %0d", cycle);
  endtask

  // FOUR-STATE CHECK RUN
  task automatic run_xcheck();
    power_up();
    configure_standard();
    random_streams();
    l2.ready_percent = 85;
    l2.latency_min = 2;
    l2.latency_max = 10;
    traffic_mode = 2;
    tick(1500);
    quiesce("xcheck");
    check_idle_status("xcheck");
    $display("FIGURE cycles %0d", cycle);
  endtask

endmodule
