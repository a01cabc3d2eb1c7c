// Issue and cancel queue of the staging buffer's prefetches.
module tpf_issue_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        inv_pulse,

  input  logic        alloc_valid,
  input  logic [31:0] alloc_addr,
  input  logic [1:0]  alloc_way,
  input  logic [6:0]  alloc_sidx,
  input  logic [3:0]  alloc_desc,
  output logic [4:0]  alloc_slot,
  output logic        queue_full,

  input  logic [5:0]  pq_set,
  output logic [3:0]  pq_way_pending,

  input  logic        miss_valid,
  input  logic [31:0] miss_addr,
  input  logic        redirect_valid,
  input  logic [6:0]  redirect_sidx,

  input  logic        dtag_done_valid,
  input  logic [4:0]  dtag_done_slot,
  input  logic [31:0] dtag_done_addr,

  input  logic [4:0]  fl_slot,
  output logic [5:0]  fl_set,
  output logic [1:0]  fl_way,
  output logic        fl_dtag_done,
  output logic        fl_discard,
  input  logic        fd_valid,
  input  logic [4:0]  fd_slot,

  output logic        l2_req_valid,
  input  logic        l2_req_ready,
  output logic [47:0] l2_req_data,

  output logic [5:0]  live_slots,
  output logic        inv_busy,
  output logic        ev_issue,
  output logic [5:0]  ev_cancel_count
);

  localparam int SLOTS = 32;

  // SLOT STATE
  logic [SLOTS-1:0] slot_live;                // WAIT or SENT
  logic [SLOTS-1:0] slot_sent;
  logic [SLOTS-1:0] slot_dtag_done;
  logic [SLOTS-1:0] slot_discard;
  logic [SLOTS-1:0] slot_wait;

  // SLOT PAYLOAD
  logic [SLOTS-1:0][31:0] slot_addr;
  logic [SLOTS-1:0][1:0]  slot_way;
  logic [SLOTS-1:0][6:0]  slot_sidx;
  logic [SLOTS-1:0][3:0]  slot_desc;

  // One bit a pair of slots (i < j), set when slot i was allocated before slot j.
  localparam int PAIRS = SLOTS * (SLOTS - 1) / 2;

  logic [PAIRS-1:0] older;

  function automatic int pair_index(int first, int second);
    return first * SLOTS - first * (first + 1) / 2 + second - first - 1;
  endfunction

  assign slot_wait = slot_live & ~slot_sent;

  // ALLOCATION
  logic [SLOTS-1:0] free_lowest;
  logic             alloc_accept;
  logic             alloc_cancel;
  logic [SLOTS-1:0] alloc_take;

  assign free_lowest = ~slot_live & (slot_live + SLOTS'(1));

  always_comb begin
    alloc_slot = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      alloc_slot = alloc_slot | ({5{free_lowest[slot]}} & 5'(slot));
    end
  end

  assign queue_full = &slot_live;
  assign alloc_accept = alloc_valid & ~inv_pulse & ~queue_full;

  // An allocation that meets a miss of its block or a redirect of its stream is cancelled at once.
  assign alloc_cancel = (miss_valid & (alloc_addr == miss_addr)) | (redirect_valid & (alloc_sidx == redirect_sidx));

  assign alloc_take = free_lowest & {SLOTS{alloc_accept}};

  // ISSUE SELECT
  logic [SLOTS-1:0] issue_oldest;
  logic             issue_any;
  logic             issue_load;
  logic [SLOTS-1:0] issue_take;

  logic [SLOTS-1:0] issue_blocked;

  always_comb begin
    issue_blocked = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int other = 0; other < SLOTS; other++) begin
        if (other < slot) begin
          issue_blocked[slot] = issue_blocked[slot] | (slot_wait[other] & older[pair_index(other, slot)]);
        end
        if (other > slot) begin
          issue_blocked[slot] = issue_blocked[slot] | (slot_wait[other] & ~older[pair_index(slot, other)]);
        end
      end
    end
  end

  assign issue_oldest = slot_wait & ~issue_blocked;

  assign issue_any = |slot_wait;

  // The output register loads when it is empty or drained at this edge, and never on an invalidate.
  assign issue_load = (~l2_req_valid | l2_req_ready) & ~inv_pulse;

  assign issue_take = issue_oldest & {SLOTS{issue_load}};

  // CANCEL COMPARE
  logic [SLOTS-1:0] miss_hit;
  logic [SLOTS-1:0] redirect_hit;
  logic [SLOTS-1:0] cancel;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      miss_hit[slot] = miss_valid & (slot_addr[slot] == miss_addr);
      redirect_hit[slot] = redirect_valid & (slot_sidx[slot] == redirect_sidx);
    end
  end

  // A slot that issues at this edge is SENT and escapes the cancel.
  assign cancel = slot_wait & ~issue_take & ({SLOTS{inv_pulse}} | miss_hit | redirect_hit);

  // FILL AND DEMAND TAG
  logic [SLOTS-1:0] fill_free;
  logic [SLOTS-1:0] dtag_hit;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      fill_free[slot] = fd_valid & (fd_slot == 5'(slot));
      dtag_hit[slot] = dtag_done_valid & (dtag_done_slot == 5'(slot)) & slot_live[slot] & (slot_addr[slot] == dtag_done_addr);
    end
  end

  // SLOT STATE UPDATE
  logic [SLOTS-1:0] live_next;
  logic [SLOTS-1:0] sent_next;
  logic [SLOTS-1:0] dtag_done_next;
  logic [SLOTS-1:0] discard_next;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (alloc_take[slot]) begin
        live_next[slot] = ~alloc_cancel;
        sent_next[slot] = 1'b0;
        dtag_done_next[slot] = 1'b0;
        discard_next[slot] = 1'b0;
      end else if (fill_free[slot] | cancel[slot]) begin
        live_next[slot] = 1'b0;
        sent_next[slot] = 1'b0;
        dtag_done_next[slot] = 1'b0;
        discard_next[slot] = 1'b0;
      end else begin
        live_next[slot] = slot_live[slot];
        sent_next[slot] = slot_sent[slot] | issue_take[slot];
        dtag_done_next[slot] = slot_dtag_done[slot] | dtag_hit[slot];
        discard_next[slot] = slot_discard[slot] | (inv_pulse & slot_live[slot] & slot_sent[slot]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_live <= '0;
      slot_sent <= '0;
      slot_dtag_done <= '0;
      slot_discard <= '0;
    end else begin
      slot_live <= live_next;
      slot_sent <= sent_next;
      slot_dtag_done <= dtag_done_next;
      slot_discard <= discard_next;
    end
  end

  // PAYLOAD REGISTERS
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic payload_clk;

    tpf_clock_gate u_payload_gate (
      .clk     (clk),
      .en      (alloc_take[slot]),
      .test_en (test_en),
      .gclk    (payload_clk)
    );

    logic [31:0] addr;
    logic [1:0]  way;
    logic [6:0]  sidx;
    logic [3:0]  desc;

    always_ff @(posedge payload_clk) begin
      addr <= alloc_addr;
      way <= alloc_way;
      sidx <= alloc_sidx;
      desc <= alloc_desc;
    end

    assign slot_addr[slot] = addr;
    assign slot_way[slot] = way;
    assign slot_sidx[slot] = sidx;
    assign slot_desc[slot] = desc;
  end

  // AGE MATRIX
  always_ff @(posedge clk) begin
    for (int first = 0; first < SLOTS; first++) begin
      for (int second = first + 1; second < SLOTS; second++) begin
        if (alloc_take[first]) begin
          older[pair_index(first, second)] <= 1'b0;
        end else if (alloc_take[second]) begin
          older[pair_index(first, second)] <= 1'b1;
        end
      end
    end
  end

  // PENDING WAYS
  always_comb begin
    pq_way_pending = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_live[slot] && (slot_addr[slot][5:0] == pq_set)) begin
        pq_way_pending[slot_way[slot]] = 1'b1;
      end
    end
  end

  // FILL LOOKUP
  assign fl_set = slot_addr[fl_slot][5:0];
  assign fl_way = slot_way[fl_slot];
  assign fl_dtag_done = slot_dtag_done[fl_slot];
  assign fl_discard = slot_discard[fl_slot];

  // REQUEST OUTPUT REGISTER
  logic [47:0] request_next;
  logic        request_clk;
  logic        request_valid;

  always_comb begin
    request_next = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (issue_oldest[slot]) begin
        request_next = request_next | {slot_desc[slot], slot_sidx[slot], 5'(slot), slot_addr[slot]};
      end
    end
  end

  tpf_clock_gate u_request_gate (
    .clk     (clk),
    .en      (issue_load & issue_any),
    .test_en (test_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk) begin
    l2_req_data <= request_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else if (~request_valid | l2_req_ready) begin
      request_valid <= issue_any & ~inv_pulse;
    end
  end

  assign l2_req_valid = request_valid;

  // STATUS AND EVENTS
  // The cancels are counted one cycle after they are registered, to keep the count off the compare path.
  logic [SLOTS-1:0] cancel_seen;
  logic             alloc_cancel_seen;
  logic [5:0]       live_count;
  logic [5:0]       cancel_count;

  always_comb begin
    live_count = '0;
    cancel_count = 6'(alloc_cancel_seen);
    for (int slot = 0; slot < SLOTS; slot++) begin
      live_count = live_count + 6'(slot_live[slot]);
      cancel_count = cancel_count + 6'(cancel_seen[slot]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cancel_seen <= '0;
      alloc_cancel_seen <= 1'b0;
      live_slots <= '0;
      ev_issue <= 1'b0;
      ev_cancel_count <= '0;
    end else begin
      cancel_seen <= cancel;
      alloc_cancel_seen <= alloc_accept & alloc_cancel;
      live_slots <= live_count;
      ev_issue <= request_valid & l2_req_ready;
      ev_cancel_count <= cancel_count;
    end
  end

  assign inv_busy = inv_pulse | (|slot_discard);

endmodule
