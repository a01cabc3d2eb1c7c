// Duplicate filter, victim choice and allocation of prefetch candidates.
module tpf_dup_filter #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_en,
  input  logic                   inv_pulse,

  input  logic [LANES-1:0]       in_valid,
  input  logic [LANES-1:0][31:0] in_addr,
  input  logic [LANES-1:0][6:0]  in_sidx,
  input  logic [LANES-1:0][2:0]  in_epoch,
  input  logic [LANES-1:0][3:0]  in_desc,
  input  logic [127:0][2:0]      stream_epoch,

  output logic                   pf_tag_en,
  output logic                   pf_tag_we,
  output logic [5:0]             pf_tag_set,
  output logic [3:0]             pf_tag_way_we,
  output logic [27:0]            pf_tag_wdata,
  input  logic [3:0][27:0]       pf_tag_rdata,
  input  logic [255:0]           line_valid,
  output logic                   alloc_clr_valid,
  output logic [7:0]             alloc_row,

  output logic [5:0]             pq_set,
  input  logic [3:0]             pq_way_pending,
  output logic                   alloc_valid,
  output logic [31:0]            alloc_addr,
  output logic [1:0]             alloc_way,
  output logic [6:0]             alloc_sidx,
  output logic [3:0]             alloc_desc,
  input  logic [4:0]             alloc_slot,
  input  logic                   queue_full,

  output logic [1:0]             dwb_count,
  output logic                   dwb_valid,
  output logic [5:0]             dwb_set,
  output logic [1:0]             dwb_way,
  output logic [27:0]            dwb_tag,
  output logic [4:0]             dwb_slot,
  input  logic                   dwb_pop,

  output logic                   ev_alloc,
  output logic [2:0]             ev_drop_count
);

  localparam int CAM_ENTRIES  = 16;
  localparam int FIFO_ENTRIES = 4;
  localparam int WAYS         = 4;
  localparam int SETS         = 64;

  typedef struct packed {
    logic [1:0]  parity;     // tag word bits 27:26
    logic [31:0] addr;
    logic [6:0]  sidx;
    logic [2:0]  epoch;
    logic [3:0]  desc;
  } candidate_t;

  typedef struct packed {
    logic [5:0]  set;
    logic [1:0]  way;
    logic [27:0] tag;
    logic [4:0]  slot;
  } tag_write_t;

  // Stage registers and F3 decisions are declared ahead, because F0 and F2 look forward.
  logic             f2_valid;
  candidate_t       f2_candidate;
  logic             f3_valid;
  candidate_t       f3_candidate;
  logic [1:0]       f3_way;
  logic             f3_evict_valid;      // victim way held a VALID line
  logic             f3_no_victim;        // every way was PENDING
  logic             f3_alloc;
  logic             f3_drop;
  logic             f3_room_drop;
  logic [5:0]       f3_set;
  logic             fifo_pop;

  // F0 RECENT-ISSUE COMPARE
  logic [CAM_ENTRIES-1:0]        cam_valid;
  logic [CAM_ENTRIES-1:0][31:0]  cam_addr;
  logic [3:0]                    cam_pointer;
  logic [LANES-1:0]              lane_survive;
  logic [LANES-1:0][2:0]         lane_rank;
  logic [LANES-1:0]              lane_accept;
  logic [LANES-1:0]              lane_full_drop;
  logic [2:0]                    fifo_count;
  logic [1:0]                    fifo_head;
  logic [2:0]                    fifo_free;
  candidate_t [LANES-1:0]        lane_candidate;

  logic [LANES-1:0] lane_duplicate;

  always_comb begin
    lane_duplicate = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int entry = 0; entry < CAM_ENTRIES; entry++) begin
        lane_duplicate[lane] = lane_duplicate[lane] | (cam_valid[entry] & (cam_addr[entry] == in_addr[lane]));
      end
      for (int ahead = 0; ahead < lane; ahead++) begin
        lane_duplicate[lane] = lane_duplicate[lane] | (in_valid[ahead] & (in_addr[ahead] == in_addr[lane]));
      end
    end
  end

  assign lane_survive = in_valid & ~lane_duplicate;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_rank[lane] = '0;
      for (int ahead = 0; ahead < lane; ahead++) begin
        lane_rank[lane] = lane_rank[lane] + 3'(lane_survive[ahead]);
      end
    end
  end

  // A pop at this edge makes room for one more survivor.
  assign fifo_free = 3'(FIFO_ENTRIES) - fifo_count + 3'(fifo_pop);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_accept[lane] = lane_survive[lane] & (lane_rank[lane] < fifo_free) & ~inv_pulse;
      lane_full_drop[lane] = lane_survive[lane] & ~(lane_rank[lane] < fifo_free) & ~inv_pulse;
      lane_candidate[lane].parity = {^in_addr[lane][31:19], ^in_addr[lane][18:6]};
      lane_candidate[lane].addr = in_addr[lane];
      lane_candidate[lane].sidx = in_sidx[lane];
      lane_candidate[lane].epoch = in_epoch[lane];
      lane_candidate[lane].desc = in_desc[lane];
    end
  end

  // RECENT-ISSUE CAM
  logic [3:0] cam_pointer_next;

  always_comb begin
    cam_pointer_next = cam_pointer;
    for (int lane = 0; lane < LANES; lane++) begin
      cam_pointer_next = cam_pointer_next + 4'(lane_accept[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || inv_pulse) begin
      cam_valid <= '0;
      cam_pointer <= '0;
    end else begin
      for (int entry = 0; entry < CAM_ENTRIES; entry++) begin
        if (f3_drop && (cam_addr[entry] == f3_candidate.addr)) begin
          cam_valid[entry] <= 1'b0;
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_accept[lane]) begin
          cam_valid[4'(cam_pointer + 4'(lane_rank[lane]))] <= 1'b1;
        end
      end
      cam_pointer <= cam_pointer_next;
    end
  end

  for (genvar entry = 0; entry < CAM_ENTRIES; entry++) begin : g_cam
    logic [LANES-1:0] write_lane;
    logic [31:0]      write_addr;
    logic             entry_clk;
    logic [31:0]      addr;

    always_comb begin
      write_addr = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        write_lane[lane] = lane_accept[lane] & (4'(cam_pointer + 4'(lane_rank[lane])) == 4'(entry));
        write_addr = write_addr | ({32{write_lane[lane]}} & in_addr[lane]);
      end
    end

    tpf_clock_gate u_entry_gate (
      .clk     (clk),
      .en      (|write_lane),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      addr <= write_addr;
    end

    assign cam_addr[entry] = addr;
  end

  // CANDIDATE FIFO
  candidate_t [FIFO_ENTRIES-1:0] fifo_entry;
  logic [2:0]                    fifo_count_next;

  always_comb begin
    fifo_count_next = fifo_count - 3'(fifo_pop);
    for (int lane = 0; lane < LANES; lane++) begin
      fifo_count_next = fifo_count_next + 3'(lane_accept[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || inv_pulse) begin
      fifo_head <= '0;
      fifo_count <= '0;
    end else begin
      fifo_head <= fifo_head + 2'(fifo_pop);
      fifo_count <= fifo_count_next;
    end
  end

  for (genvar entry = 0; entry < FIFO_ENTRIES; entry++) begin : g_fifo
    logic [LANES-1:0] write_lane;
    candidate_t       write_candidate;
    logic             entry_clk;
    candidate_t       candidate;

    always_comb begin
      write_candidate = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        write_lane[lane] = lane_accept[lane] & (2'(fifo_head + 2'(fifo_count) + 2'(lane_rank[lane])) == 2'(entry));
        if (write_lane[lane]) begin
          write_candidate = lane_candidate[lane];
        end
      end
    end

    tpf_clock_gate u_entry_gate (
      .clk     (clk),
      .en      (|write_lane),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      candidate <= write_candidate;
    end

    assign fifo_entry[entry] = candidate;
  end

  // F1 TAG READ
  // The head of the FIFO is the F1 candidate. It waits while F3 writes the prefetch copy.
  logic       f1_valid;
  candidate_t f1_candidate;
  logic       f1_same_as_f2;

  assign f1_valid = (fifo_count != 3'd0);
  assign f1_candidate = fifo_entry[fifo_head];
  assign fifo_pop = f1_valid & ~f3_alloc;
  assign f1_same_as_f2 = f2_valid & (f1_candidate.addr == f2_candidate.addr);

  assign pf_tag_en = f3_alloc | f1_valid;
  assign pf_tag_we = f3_alloc;
  assign pf_tag_set = f3_alloc ? f3_set : f1_candidate.addr[5:0];
  assign pf_tag_way_we = f3_alloc ? (4'b0001 << f3_way) : 4'b0000;
  assign pf_tag_wdata = {f3_candidate.parity, f3_candidate.addr[31:6]};

  always_ff @(posedge clk) begin
    if (!rst_n || inv_pulse) begin
      f2_valid <= 1'b0;
    end else begin
      f2_valid <= fifo_pop & ~f1_same_as_f2;
    end
  end

  always_ff @(posedge clk) begin
    f2_candidate <= f1_candidate;
  end

  // F2 TAG AND STATE COMPARE
  logic [5:0]        f2_set;
  logic [27:0]       f2_word;
  logic [1:0]        round_robin [SETS];
  logic [WAYS-1:0]   way_match;
  logic [WAYS-1:0]   way_line_valid;
  logic [WAYS-1:0]   way_taken;
  logic [WAYS-1:0]   way_pending;
  logic [WAYS-1:0]   way_free;
  logic [WAYS-1:0]   way_evictable;
  logic              f2_hit;
  logic [1:0]        rr_start;
  logic [1:0]        victim_way;
  logic              victim_evict_valid;

  assign f2_set = f2_candidate.addr[5:0];
  assign f2_word = {f2_candidate.parity, f2_candidate.addr[31:6]};
  assign pq_set = f2_set;

  // The way that F3 allocates in this cycle counts as PENDING here, and its old tag no longer counts.
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      way_match[way] = (pf_tag_rdata[way] == f2_word);
      way_line_valid[way] = line_valid[{f2_set, 2'(way)}];
      way_taken[way] = f3_alloc & (f3_set == f2_set) & (f3_way == 2'(way));
      way_pending[way] = pq_way_pending[way] | way_taken[way];
    end
  end

  assign way_free = ~way_line_valid & ~way_pending;
  assign way_evictable = way_line_valid & ~way_pending;
  assign f2_hit = |(way_match & (way_line_valid | way_pending) & ~way_taken);

  assign rr_start = ((f3_alloc && f3_evict_valid && (f3_set == f2_set))) ? (f3_way + 2'd1) : round_robin[f2_set];

  // VICTIM CHOICE
  always_comb begin
    victim_way = '0;
    victim_evict_valid = 1'b0;
    if (|way_free) begin
      for (int way = WAYS - 1; way >= 0; way--) begin
        if (way_free[way]) begin
          victim_way = 2'(way);
        end
      end
    end else begin
      victim_evict_valid = 1'b1;
      for (int step = WAYS - 1; step >= 0; step--) begin
        if (way_evictable[2'(rr_start + 2'(step))]) begin
          victim_way = rr_start + 2'(step);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || inv_pulse) begin
      f3_valid <= 1'b0;
    end else begin
      f3_valid <= f2_valid & ~f2_hit;
    end
  end

  always_ff @(posedge clk) begin
    f3_candidate <= f2_candidate;
    f3_way <= victim_way;
    f3_evict_valid <= victim_evict_valid;
    f3_no_victim <= &way_pending;
  end

  // F3 ALLOCATION
  logic f3_epoch_current;
  logic f3_room;

  assign f3_set = f3_candidate.addr[5:0];
  assign f3_epoch_current = (stream_epoch[f3_candidate.sidx] == f3_candidate.epoch);
  assign f3_room = ~f3_no_victim & ~queue_full & (dwb_count != 2'd2);
  assign f3_alloc = f3_valid & f3_epoch_current & f3_room & ~inv_pulse;
  assign f3_drop = f3_valid & ~f3_alloc & ~inv_pulse;
  assign f3_room_drop = f3_valid & f3_epoch_current & ~f3_room & ~inv_pulse;

  assign alloc_valid = f3_alloc;
  assign alloc_addr = f3_candidate.addr;
  assign alloc_way = f3_way;
  assign alloc_sidx = f3_candidate.sidx;
  assign alloc_desc = f3_candidate.desc;
  assign alloc_clr_valid = f3_alloc;
  assign alloc_row = {f3_set, f3_way};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int set = 0; set < SETS; set++) begin
        round_robin[set] <= '0;
      end
    end else if (f3_alloc && f3_evict_valid) begin
      round_robin[f3_set] <= f3_way + 2'd1;
    end
  end

  // DEMAND-COPY WRITE BUFFER
  // An entry whose slot is handed out again belongs to a cancelled allocation, so it is dropped.
  // Its line is INVALID, and a late demand-tag report must not mark the slot's new block as written.
  tag_write_t buffer_head;
  tag_write_t buffer_tail;
  tag_write_t buffer_push;
  logic       buffer_head_valid;
  logic       buffer_tail_valid;
  logic       keep_head;
  logic       keep_tail;

  assign buffer_push.set = f3_set;
  assign buffer_push.way = f3_way;
  assign buffer_push.tag = {f3_candidate.parity, f3_candidate.addr[31:6]};
  assign buffer_push.slot = alloc_slot;

  assign keep_head = buffer_head_valid & ~dwb_pop & ~(f3_alloc & (buffer_head.slot == alloc_slot));
  assign keep_tail = buffer_tail_valid & ~(f3_alloc & (buffer_tail.slot == alloc_slot));

  always_ff @(posedge clk) begin
    if (!rst_n || inv_pulse) begin
      buffer_head_valid <= 1'b0;
      buffer_tail_valid <= 1'b0;
    end else begin
      buffer_head_valid <= keep_head | keep_tail | f3_alloc;
      buffer_tail_valid <= (keep_head & keep_tail) | ((keep_head | keep_tail) & f3_alloc);
    end
  end

  always_ff @(posedge clk) begin
    if (!keep_head) begin
      buffer_head <= keep_tail ? buffer_tail : buffer_push;
    end
    if (!(keep_head && keep_tail)) begin
      buffer_tail <= buffer_push;
    end
  end

  assign dwb_valid = buffer_head_valid;
  assign dwb_count = {buffer_tail_valid, buffer_head_valid & ~buffer_tail_valid};
  assign dwb_set = buffer_head.set;
  assign dwb_way = buffer_head.way;
  assign dwb_tag = buffer_head.tag;
  assign dwb_slot = buffer_head.slot;

  // EVENTS
  logic [2:0] drop_count;

  always_comb begin
    drop_count = 3'(f3_room_drop);
    for (int lane = 0; lane < LANES; lane++) begin
      drop_count = drop_count + 3'(lane_full_drop[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_alloc <= 1'b0;
      ev_drop_count <= '0;
    end else begin
      ev_alloc <= f3_alloc;
      ev_drop_count <= drop_count;
    end
  end

endmodule
