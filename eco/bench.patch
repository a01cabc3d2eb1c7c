diff --git a/model/test_tpf_model.py b/model/test_tpf_model.py
index 29ca395..22e0c68 100644
--- a/model/test_tpf_model.py
+++ b/model/test_tpf_model.py
@@ -88,6 +88,41 @@ class ConfidenceTest(unittest.TestCase):
         self.assertEqual(predictor.epoch[prediction.index], 1)
 
 
+class DistCapTest(unittest.TestCase):
+    def test_distances(self):
+        for conf in range(16):
+            uncapped = tpf.issue_distance(conf)
+            self.assertEqual(tpf.capped_distance(conf), uncapped)
+            self.assertEqual(tpf.capped_distance(conf, 0), uncapped)
+            self.assertEqual(tpf.capped_distance(conf, 1), min(uncapped, 4))
+            self.assertEqual(tpf.capped_distance(conf, 2), min(uncapped, 2))
+            self.assertEqual(tpf.capped_distance(conf, 3), min(uncapped, 2))
+
+    def test_default_is_revision_a(self):
+        self.assertEqual(tpf.StreamPredictor().dist_cap, 0)
+        plain = tpf.StreamPredictor(lanes=2)
+        capped = tpf.StreamPredictor(lanes=2, dist_cap=0)
+        for step in range(20):
+            self.assertEqual(plain.step(quad(0x123, 4 * (10 + step), 8)),
+                             capped.step(quad(0x123, 4 * (10 + step), 8)))
+
+    def test_cap_keeps_confidence_and_count(self):
+        for dist_cap, ahead in ((1, 4), (2, 2), (3, 2)):
+            uncapped = tpf.StreamPredictor(lanes=2)
+            predictor = tpf.StreamPredictor(lanes=2, dist_cap=dist_cap)
+            confidences = []
+            for step in range(18):
+                reference = uncapped.step(quad(0x123, 4 * (10 + step), 8))
+                prediction = predictor.step(quad(0x123, 4 * (10 + step), 8))
+                confidences.append(prediction.entry.conf)
+                self.assertEqual(len(prediction.candidates), len(reference.candidates))
+            self.assertEqual(confidences, [0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 15, 15])
+
+            # conf 15 at block 27, trend (1, 0), lanes along +x
+            blocks = [(c.bx, c.by) for c in prediction.candidates]
+            self.assertEqual(blocks, [(27 + ahead, 2), (28 + ahead, 2)])
+
+
 class StagingTest(unittest.TestCase):
     def test_victim_and_pending(self):
         buffer = tpf.StagingBuffer()
diff --git a/model/tpf_model.py b/model/tpf_model.py
index 3a5713e..0905482 100644
--- a/model/tpf_model.py
+++ b/model/tpf_model.py
@@ -159,6 +159,14 @@ def issue_distance(conf):
     return 8
 
 
+# longest issue distance for each CTRL.DIST_CAP value (revision B1)
+DISTANCE_LIMITS = (8, 4, 2, 2)
+
+
+def capped_distance(conf, dist_cap=0):
+    return min(issue_distance(conf), DISTANCE_LIMITS[dist_cap])
+
+
 @dataclass
 class Candidate:
     bx: int
@@ -181,8 +189,9 @@ class Prediction:
 
 # STREAM PREDICTOR
 class StreamPredictor:
-    def __init__(self, lanes=2):
+    def __init__(self, lanes=2, dist_cap=0):
         self.lanes = lanes
+        self.dist_cap = dist_cap
         self.reset()
 
     def reset(self):
@@ -220,7 +229,7 @@ class StreamPredictor:
 
         # candidates
         candidates = []
-        distance = issue_distance(entry.conf)
+        distance = capped_distance(entry.conf, self.dist_cap)
         if prefetch_enable and distance:
             base_x = bx + distance * entry.trend_dx
             base_y = by + distance * entry.trend_dy
@@ -288,8 +297,8 @@ def candidate_address(descriptors, candidate):
     return block_address(descriptor, candidate.bx, candidate.by, candidate.lod)
 
 
-def predict_blocks(descriptors, quads, lanes=2):
-    predictor = StreamPredictor(lanes)
+def predict_blocks(descriptors, quads, lanes=2, dist_cap=0):
+    predictor = StreamPredictor(lanes, dist_cap)
     blocks = set()
     for quad in quads:
         for candidate in predictor.step(quad).candidates:
diff --git a/tb/tpf_tb.sv b/tb/tpf_tb.sv
index 738f396..f1b2b29 100644
--- a/tb/tpf_tb.sv
+++ b/tb/tpf_tb.sv
@@ -1197,6 +1197,11 @@ module tpf_tb;
     finished = 1;
     $display("FIGURE hit_latency_max %0d", latency_max);
     $display("FIGURE demand_responses %0d", responses_total);
+    if (test == "dist_cap" && errors > 0) begin
+      $display("BENCH FAIL %0d errors, in %s", errors, dist_cap_failures());
+      $finish;
+      return;
+    end
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -1219,6 +1224,11 @@ module tpf_tb;
         "directed":   watchdog_us = 80;
         "murphi":     watchdog_us = 80;
         "epoch_wrap": watchdog_us = 10;
+        "dist_cap_values": watchdog_us = 20;
+        "dist_cap_write":  watchdog_us = 30;
+        "dist_cap_regs":   watchdog_us = 40;
+        "dist_cap_b2b":    watchdog_us = 20;
+        "dist_cap":        watchdog_us = 110;
         default:      watchdog_us = 60;
       endcase
     end
@@ -1244,6 +1254,11 @@ module tpf_tb;
       "directed":   run_directed();
       "murphi":     run_murphi();
       "epoch_wrap": run_epoch_wrap();
+      "dist_cap_values": run_dist_cap_values();
+      "dist_cap_write":  run_dist_cap_write();
+      "dist_cap_regs":   run_dist_cap_regs();
+      "dist_cap_b2b":    run_dist_cap_b2b();
+      "dist_cap":        run_dist_cap();
       default: fail({"unknown test ", test});
     endcase
     finish_run();
@@ -3440,4 +3455,650 @@ module tpf_tb;
     $display("FIGURE cycles %0d", cycle);
   endtask
 
+  // REVISION B1: CTRL.DIST_CAP
+  // The streams of these runs stay clear of the texture edges, so every candidate is in bounds.
+  localparam int CAP_DESC = 11;
+
+  int          cap_x0 = 0;
+  int          cap_y0 = 0;
+  int          cap_key = -1;             // stream whose accept cycles are logged
+  longint      cap_accepted[$];
+  int          cap_owner[logic [31:0]];  // 16 * quad + distance
+  int          cap_requests[int];
+  int          cap_distance[int];
+  int          cap_problems = 0;
+  string       cap_first_problem;
+
+  always @(posedge core_clk) begin
+    if (core_rst_n && quad_valid && quad_ready && int'(quad_data[19:8]) == cap_key) begin
+      cap_accepted.push_back(cycle);
+    end
+  end
+
+  // Each check counts its failures and ends with one summary line.
+  function automatic void cap_problem(string message);
+    fail(message);
+    if (cap_problems == 0) cap_first_problem = message;
+    cap_problems++;
+  endfunction
+
+  function automatic void cap_report(string where);
+    if (cap_problems > 0) begin
+      fail_summary($sformatf("%s: %0d failed checks, the first: %s", where, cap_problems, cap_first_problem));
+    end
+    cap_problems = 0;
+  endfunction
+
+  task automatic set_control(bit enable, int cap);
+    write_register(REG_CTRL, 32'((cap << 2) | int'(enable)));
+    shadow_ctrl = 32'((cap << 2) | int'(enable));
+    model.pf_en = enable;
+    model.dist_cap = cap;
+  endtask
+
+  task automatic expect_control(logic [31:0] expected, string where);
+    logic [31:0] data;
+    read_register(REG_CTRL, data);
+    if (data !== expected) begin
+      fail($sformatf("%s: CTRL reads %08h, expected %08h", where, data, expected));
+    end
+  endtask
+
+  // Quad i of a staircase stands at (x0 + i, y0 + i / 2), so its trend alternates between (1, 0)
+  // and (1, 1). Each distance then puts its candidate on a block that no other quad reaches at any
+  // distance, and every L2 request names its quad and distance.
+  function automatic int stair_x(int index);
+    return cap_x0 + index;
+  endfunction
+
+  function automatic int stair_y(int index);
+    return cap_y0 + index / 2;
+  endfunction
+
+  function automatic void push_staircase(int key, int desc, int first, int count, int gap);
+    for (int i = first; i < first + count; i++) begin
+      push_quad(make_quad(key, i, desc, 0, stair_x(i), stair_y(i), ONE, 0, 0, ONE));
+      if (gap > 0) push_quad_idle(gap);
+    end
+  endfunction
+
+  function automatic void map_staircase(int desc, int last);
+    logic [31:0] address;
+    int          rise;
+    cap_owner.delete();
+    for (int i = 1; i <= last; i++) begin
+      rise = stair_y(i) - stair_y(i - 1);
+      for (int distance = 2; distance <= 8; distance = distance * 2) begin
+        if (!block_address(model.descriptors[desc], 0, stair_x(i) + distance, stair_y(i) + distance * rise,
+                           address)) begin
+          fail($sformatf("bench: staircase block of quad %0d at distance %0d is out of bounds", i, distance));
+        end else if (cap_owner.exists(address)) begin
+          fail($sformatf("bench: staircase block %08h is reached twice", address));
+        end else begin
+          cap_owner[address] = 16 * i + distance;
+        end
+      end
+    end
+  endfunction
+
+  // Count the requests of each quad since request_log was cleared, with the distance of each.
+  function automatic void sort_requests(string where, int key, int desc);
+    int owner;
+    cap_requests.delete();
+    cap_distance.delete();
+    foreach (request_log[i]) begin
+      if (request_log[i].sidx != stream_index(key, desc) || request_log[i].desc != desc) begin
+        cap_problem($sformatf("%s: request for %08h carries stream %0d descriptor %0d, expected %0d and %0d",
+                              where, request_log[i].address, request_log[i].sidx, request_log[i].desc,
+                              stream_index(key, desc), desc));
+      end
+      if (!cap_owner.exists(request_log[i].address)) begin
+        cap_problem($sformatf("%s: request for block %08h, which no quad of the stream reaches at distance 2, 4 or 8",
+                              where, request_log[i].address));
+        continue;
+      end
+      owner = cap_owner[request_log[i].address];
+      if (!cap_requests.exists(owner / 16)) cap_requests[owner / 16] = 0;
+      cap_requests[owner / 16]++;
+      cap_distance[owner / 16] = owner % 16;
+    end
+  endfunction
+
+  function automatic int requests_of(int index);
+    return cap_requests.exists(index) ? cap_requests[index] : 0;
+  endfunction
+
+  // One cap for the quads first to last. Quads below quiet_before repeat blocks that a warm-up
+  // stream has staged, so the duplicate filter drops them.
+  function automatic void check_fixed_cap(string where, int first, int last, int cap, int quiet_before);
+    int expected;
+    for (int i = first; i <= last; i++) begin
+      expected = capped_distance((i < 15) ? i : 15, cap);
+      if (expected == 0 || i < quiet_before) begin
+        if (requests_of(i) != 0) begin
+          cap_problem($sformatf("%s: quad %0d (confidence %0d) has a request at distance %0d, expected none",
+                                where, i, (i < 15) ? i : 15, cap_distance[i]));
+        end
+      end else if (requests_of(i) != 1) begin
+        cap_problem($sformatf("%s: quad %0d (confidence %0d) has %0d requests, expected one at distance %0d",
+                              where, i, (i < 15) ? i : 15, requests_of(i), expected));
+      end else if (cap_distance[i] != expected) begin
+        cap_problem($sformatf("%s: quad %0d (confidence %0d) has its candidate %0d quads ahead, DIST_CAP %0d gives %0d",
+                              where, i, (i < 15) ? i : 15, cap_distance[i], cap, expected));
+      end
+    end
+    cap_report(where);
+  endfunction
+
+  function automatic void check_confidence_steps(string where, int count);
+    for (int i = 0; i < count && i < confidence_log.size(); i++) begin
+      if (confidence_log[i] != ((i < 15) ? i : 15)) begin
+        fail($sformatf("%s: bench model gives confidence %0d after quad %0d", where, confidence_log[i], i));
+      end
+    end
+    if (confidence_log.size() != count) begin
+      fail($sformatf("%s: bench model saw %0d quads, expected %0d", where, confidence_log.size(), count));
+    end
+  endfunction
+
+  // DIST_CAP VALUES
+  // A straight stream along +x with the footprint step (0, 1), so that each quad from confidence 4
+  // on has a candidate in every lane, one row apart. Distances of different quads can meet on one
+  // block here, so the requests are compared with the set of capped candidates.
+  task automatic dist_cap_values_stream(int cap, int expected_total);
+    string       where;
+    int          key;
+    int          y;
+    int          confidence;
+    int          distance;
+    int          found;
+    logic [31:0] address;
+    logic [31:0] candidates_before;
+    logic [31:0] allocs_before;
+    logic [31:0] dropped_before;
+    logic [31:0] candidates_after;
+    logic [31:0] allocs_after;
+    logic [31:0] dropped_after;
+    int          expected[logic [31:0]];
+    string       explain[logic [31:0]];
+    where = $sformatf("DIST_CAP %0d", cap);
+    $display("STEP %0t %s", $time, where);
+    key = fresh_key(0);
+    y = 40 + 8 * cap;
+    set_control(1, cap);
+    read_register(REG_CNT_CANDIDATES, candidates_before);
+    read_register(REG_CNT_ALLOCS, allocs_before);
+    read_register(REG_CNT_DROPPED, dropped_before);
+    request_log.delete();
+    confidence_log.delete();
+    push_stream_quads(key, 0, 0, 16, y, 6, 0, 20, 7);
+    drain_requests(where);
+    check_confidence_steps(where, 20);
+
+    // every candidate at the capped distance, each block once
+    for (int i = 0; i < 20; i++) begin
+      confidence = (i < 15) ? i : 15;
+      for (int lane = 0; lane < lanes; lane++) begin
+        for (distance = 2; distance <= 8; distance = distance * 2) begin
+          address = address_of(0, 0, 16 + i + distance, y + lane);
+          if (explain.exists(address)) begin
+            explain[address] = {explain[address], ", "};
+          end else begin
+            explain[address] = "";
+          end
+          explain[address] = {explain[address], $sformatf("%0d ahead of quad %0d (confidence %0d)", distance, i,
+                                                          confidence)};
+        end
+        distance = capped_distance(confidence, cap);
+        if (distance > 0) expected[address_of(0, 0, 16 + i + distance, y + lane)] = 1;
+      end
+    end
+    foreach (request_log[i]) begin
+      address = request_log[i].address;
+      if (!expected.exists(address)) begin
+        cap_problem($sformatf("%s: request for block %08h, %s, off the capped distance", where, address,
+                              explain.exists(address) ? explain[address] : "at no distance of the stream"));
+      end else if (request_log[i].sidx != stream_index(key, 0)) begin
+        cap_problem($sformatf("%s: request for %08h carries stream %0d, expected %0d", where, address,
+                              request_log[i].sidx, stream_index(key, 0)));
+      end
+    end
+    foreach (expected[block]) begin
+      found = times_requested(block);
+      if (found != 1) begin
+        cap_problem($sformatf("%s: block %08h (%s) requested %0d times, expected once", where, block,
+                              explain[block], found));
+      end
+    end
+
+    // the cap moves the candidates and keeps their number
+    read_register(REG_CNT_CANDIDATES, candidates_after);
+    read_register(REG_CNT_ALLOCS, allocs_after);
+    read_register(REG_CNT_DROPPED, dropped_after);
+    if (expected.size() != expected_total || candidates_after - candidates_before != 32'(expected_total)) begin
+      cap_problem($sformatf("%s: %0d candidates (%0d expected blocks), uncapped the stream has %0d", where,
+                            candidates_after - candidates_before, expected.size(), expected_total));
+    end
+    if (allocs_after - allocs_before != 32'(expected_total) || dropped_after != dropped_before) begin
+      cap_problem($sformatf("%s: %0d allocations and %0d drops for %0d candidates", where,
+                            allocs_after - allocs_before, dropped_after - dropped_before, expected_total));
+    end
+    $display("CHECK %s: %0d candidates, %0d requests", where, candidates_after - candidates_before,
+             request_log.size());
+    cap_report(where);
+  endtask
+
+  task automatic dist_cap_values_test();
+    power_up();
+    configure_standard();
+    l2.latency_min = 2;
+    l2.latency_max = 6;
+    for (int cap = 0; cap < 4; cap++) begin
+      dist_cap_values_stream(cap, 16 * lanes);
+    end
+    set_control(1, 0);
+    quiesce("dist_cap_values");
+    check_idle_status("dist_cap_values");
+    check_counters("dist_cap_values");
+  endtask
+
+  // DIST_CAP WRITE DURING A STREAM
+  // Quads come every third cycle at confidence 15, so at most one of them is in Q3 or Q4 at the
+  // core edge of the write. Quads that arrive before the APB write starts take the old cap, quads
+  // that arrive after it completes take the new one, and in between the cap changes once.
+  task automatic dist_cap_write_step(int old_cap, int new_cap, int offset, inout int next);
+    string  where;
+    int     first;
+    int     old_distance;
+    int     new_distance;
+    int     last_old;
+    int     first_new;
+    longint started;
+    longint completed;
+    where = $sformatf("write DIST_CAP %0d to %0d", old_cap, new_cap);
+    $display("STEP %0t %s", $time, where);
+    request_log.delete();
+    first = next;
+
+    // The write reaches the core a fixed time after the APB clock edge that starts it, so the
+    // offset decides which stage a quad is in at the write edge.
+    @(posedge apb_pclk);
+    tick(offset);
+    push_staircase(cap_key, CAP_DESC, next, 48, 2);
+    next += 48;
+    tick(18);
+    model.dist_cap_other = new_cap;
+    started = cycle;
+    write_register(REG_CTRL, 32'((new_cap << 2) | 1));
+    completed = cycle;
+    model.dist_cap = new_cap;
+    model.dist_cap_other = -1;
+    shadow_ctrl = 32'((new_cap << 2) | 1);
+    push_staircase(cap_key, CAP_DESC, next, 12, 2);
+    next += 12;
+    drain_requests(where);
+    sort_requests(where, cap_key, CAP_DESC);
+
+    old_distance = capped_distance(15, old_cap);
+    new_distance = capped_distance(15, new_cap);
+    last_old = -1;
+    first_new = -1;
+    for (int i = first; i < next; i++) begin
+      if (requests_of(i) != 1) begin
+        cap_problem($sformatf("%s: quad %0d, accepted at cycle %0d, has %0d requests, expected one", where, i,
+                              cap_accepted[i], requests_of(i)));
+      end else if (cap_distance[i] != old_distance && cap_distance[i] != new_distance) begin
+        cap_problem($sformatf("%s: quad %0d has its candidate %0d quads ahead, the caps give %0d and %0d", where, i,
+                              cap_distance[i], old_distance, new_distance));
+      end else if (cap_accepted[i] < started && cap_distance[i] != old_distance) begin
+        cap_problem($sformatf("%s: quad %0d, accepted %0d cycles before the write started, took the new cap",
+                              where, i, started - cap_accepted[i]));
+      end else if (cap_accepted[i] >= completed && cap_distance[i] != new_distance) begin
+        cap_problem($sformatf("%s: quad %0d, accepted %0d cycles after the write completed, has its candidate %0d quads ahead, DIST_CAP %0d gives %0d",
+                              where, i, cap_accepted[i] - completed, cap_distance[i], new_cap, new_distance));
+      end else if (cap_distance[i] == old_distance && first_new >= 0) begin
+        cap_problem($sformatf("%s: quad %0d took the old cap after quad %0d had taken the new one", where, i,
+                              first_new));
+      end else if (cap_distance[i] == old_distance) begin
+        last_old = i;
+      end else if (first_new < 0) begin
+        first_new = i;
+      end
+    end
+    if (last_old >= first && first_new >= first) begin
+      $display("CHECK %s: write from cycle %0d to %0d, last old cap at quad %0d (cycle %0d), first new at quad %0d (cycle %0d)",
+               where, started, completed, last_old, cap_accepted[last_old], first_new, cap_accepted[first_new]);
+    end
+    cap_report(where);
+  endtask
+
+  task automatic dist_cap_write_test();
+    int next;
+    int caps[7] = '{0, 2, 1, 3, 0, 1, 0};
+    power_up();
+    configure_standard();
+    set_descriptor(CAP_DESC, 32'h0400_0000, 8, 8, 0, 1);
+    l2.latency_min = 2;
+    l2.latency_max = 6;
+    cap_x0 = 16;
+    cap_y0 = 16;
+    cap_key = fresh_key(CAP_DESC);
+    cap_accepted.delete();
+    map_staircase(CAP_DESC, 20 + 18 * 60);
+
+    // warm-up to confidence 15 without a cap
+    set_control(1, 0);
+    request_log.delete();
+    confidence_log.delete();
+    push_staircase(cap_key, CAP_DESC, 0, 20, 2);
+    next = 20;
+    drain_requests("write warm-up");
+    check_confidence_steps("write warm-up", 20);
+    sort_requests("write warm-up", cap_key, CAP_DESC);
+    check_fixed_cap("write warm-up", 0, 19, 0, 0);
+
+    // every change between distances 8, 4 and 2, each at the three phases of the quads
+    for (int step = 0; step < 18; step++) begin
+      dist_cap_write_step(caps[step % 6], caps[step % 6 + 1], step / 6, next);
+    end
+    if (cap_accepted.size() != next) begin
+      fail($sformatf("dist_cap_write: %0d quads of the stream accepted, %0d sent", cap_accepted.size(), next));
+    end
+    quiesce("dist_cap_write");
+    check_idle_status("dist_cap_write");
+    check_counters("dist_cap_write");
+  endtask
+
+  // DIST_CAP REGISTER
+  task automatic dist_cap_prefetch(int cap, bit enable);
+    string where;
+    int    x;
+    where = $sformatf("CTRL with DIST_CAP %0d and PF_EN %0d", cap, enable);
+    set_control(enable, cap);
+    expect_control(32'((cap << 2) | int'(enable)), where);
+    request_log.delete();
+    x = 20 + 4 * (2 * cap + int'(enable));
+    predict_block(0, 0, x, 60);
+    drain_requests(where);
+    if (request_log.size() != int'(enable)) begin
+      fail($sformatf("%s: %0d L2 requests after a stream to confidence 4, expected %0d", where, request_log.size(),
+                     enable));
+    end else if (enable && request_log[0].address != address_of(0, 0, x, 60)) begin
+      fail($sformatf("%s: request for %08h, expected %08h", where, request_log[0].address, address_of(0, 0, x, 60)));
+    end
+  endtask
+
+  task automatic dist_cap_invalidate(int cap);
+    string       where;
+    logic [31:0] block;
+    where = $sformatf("CTRL with DIST_CAP %0d and INV", cap);
+    set_control(1, cap);
+    block = address_of(0, 0, 40 + 4 * cap, 70);
+    predict_block(0, 0, 40 + 4 * cap, 70);
+    drain_requests(where);
+    demand_check(block, EXPECT_HIT);
+
+    l2.generation = l2.generation + 1;
+    clear_end_cycle = 64'h7FFF_FFFF_FFFF;
+    write_register(REG_CTRL, 32'((cap << 2) | 3));
+    clear_end_cycle = cycle;
+    generation_floor = l2.generation;
+    discards_possible = 1;
+    expect_control(32'((cap << 2) | 1), where);
+    wait_invalidate_done(where);
+    demand_check(block, EXPECT_MISS);
+  endtask
+
+  task automatic dist_cap_regs_test();
+    logic [31:0] held[10];
+    logic [31:0] again[10];
+    logic [31:0] status;
+    logic [31:0] status_again;
+    power_up();
+    expect_control(32'h0, "after power-up");
+    configure_standard();
+    l2.latency_min = 2;
+    l2.latency_max = 6;
+    expect_control(32'h1, "after PF_EN");
+
+    // read-back of every value, with the bits above it set
+    for (int cap = 0; cap < 4; cap++) begin
+      for (int enable = 0; enable < 2; enable++) begin
+        write_register(REG_CTRL, 32'((cap << 2) | enable));
+        expect_control(32'((cap << 2) | enable), $sformatf("write of %0h", (cap << 2) | enable));
+      end
+      write_register(REG_CTRL, 32'hFFFF_FFF1 | 32'(cap << 2));
+      expect_control(32'((cap << 2) | 1), $sformatf("write of %08h", 32'hFFFF_FFF1 | 32'(cap << 2)));
+    end
+
+    // PF_EN and INV act as the same write sets them, also where the cap changes with PF_EN held
+    for (int cap = 0; cap < 4; cap++) begin
+      dist_cap_prefetch(cap, 1);
+      dist_cap_prefetch(cap, 0);
+      dist_cap_invalidate(cap);
+    end
+
+    // other registers keep their values across a CTRL write, and their writes leave DIST_CAP
+    set_control(1, 2);
+    check_registers("before the CTRL write");
+    for (int i = 0; i < 10; i++) read_register(12'h010 + 12'(4 * i), held[i]);
+    read_register(REG_STATUS, status);
+    write_register(REG_CTRL, 32'h5);
+    shadow_ctrl = 32'h5;
+    model.dist_cap = 1;
+    for (int i = 0; i < 10; i++) read_register(12'h010 + 12'(4 * i), again[i]);
+    read_register(REG_STATUS, status_again);
+    if (status_again != status) begin
+      fail($sformatf("STATUS reads %08h after a CTRL write, %08h before", status_again, status));
+    end
+    for (int i = 0; i < 10; i++) begin
+      if (again[i] != held[i]) begin
+        fail($sformatf("counter %03h reads %08h after a CTRL write, %08h before", 12'h010 + 12'(4 * i), again[i],
+                       held[i]));
+      end
+    end
+    check_registers("after the CTRL write");
+    expect_control(32'h5, "after the other registers were read");
+    set_descriptor(12, 32'h0500_0000, 3, 3, 0, 1);
+    write_register(REG_STATUS, 32'hFFFF_FFFF);
+    write_register(REG_CNT_QUADS, 32'hFFFF_FFFF);
+    tally_quads = 0;
+    expect_control(32'h5, "after writes to a descriptor, STATUS and a counter");
+
+    // only the core reset clears it
+    apb_reset_pulse(0.5);
+    tick(20);
+    expect_control(32'h5, "after the APB reset");
+    set_control(1, 3);
+    traffic_mode = 0;
+    quiesce("dist_cap_regs");
+    core_reset_pulse(0.06);
+    tick(100);
+    expect_control(32'h0, "after the core reset");
+    configure_standard();
+    expect_control(32'h1, "after PF_EN following the core reset");
+    quiesce("dist_cap_regs");
+    check_idle_status("dist_cap_regs");
+  endtask
+
+  // DIST_CAP WITH BACK-TO-BACK QUADS
+  // A warm-up stream over the same blocks stages what the run's quads below warm_count predict, so
+  // only the later quads fetch and the candidate FIFO never fills. Gap 0 takes each confidence
+  // update from Q3 and gap 1 from Q4. A last quad without the cap then shows the confidence that the
+  // stream table holds. After 12 quads it is the quad that steps to distance 8, and the 15-quad runs
+  // of a cap of 4 pass confidence 12 under the cap.
+  task automatic dist_cap_b2b_sequence(int cap, int gap, int count, int warm_count, int band);
+    string where;
+    int    key;
+    int    warm_key;
+    int    expected;
+    where = $sformatf("DIST_CAP %0d, gap %0d, %0d quads", cap, gap, count);
+    $display("STEP %0t %s", $time, where);
+    cap_x0 = 16;
+    cap_y0 = 8 + 24 * band;
+    map_staircase(CAP_DESC, count);
+    key = fresh_key(CAP_DESC);
+    warm_key = fresh_key(CAP_DESC);
+    set_control(1, cap);
+
+    request_log.delete();
+    push_staircase(warm_key, CAP_DESC, 0, warm_count, 3);
+    drain_requests(where);
+    sort_requests({where, ", warm-up"}, warm_key, CAP_DESC);
+    check_fixed_cap({where, ", warm-up"}, 0, warm_count - 1, cap, 0);
+
+    request_log.delete();
+    confidence_log.delete();
+    push_staircase(key, CAP_DESC, 0, count, gap);
+    drain_requests(where);
+    check_confidence_steps(where, count);
+    sort_requests(where, key, CAP_DESC);
+    check_fixed_cap(where, 0, count - 1, cap, warm_count);
+
+    set_control(1, 0);
+    request_log.delete();
+    push_staircase(key, CAP_DESC, count, 1, 0);
+    drain_requests(where);
+    sort_requests({where, ", last quad"}, key, CAP_DESC);
+    cap_report({where, ", last quad"});
+    expected = issue_distance((count < 15) ? count : 15);
+    if (requests_of(count) != 1 || cap_distance[count] != expected) begin
+      fail_summary($sformatf("%s: without the cap quad %0d has %0d requests at distance %0d, expected one at %0d, so the confidence did not step on every quad",
+                             where, count, requests_of(count), requests_of(count) > 0 ? cap_distance[count] : 0,
+                             expected));
+    end
+  endtask
+
+  task automatic dist_cap_b2b_test();
+    power_up();
+    configure_standard();
+    set_descriptor(CAP_DESC, 32'h0400_0000, 8, 8, 0, 1);
+    l2.latency_min = 2;
+    l2.latency_max = 4;
+    dist_cap_b2b_sequence(1, 0, 12, 8, 0);
+    dist_cap_b2b_sequence(1, 1, 12, 8, 1);
+    dist_cap_b2b_sequence(1, 0, 15, 12, 2);
+    dist_cap_b2b_sequence(1, 1, 15, 12, 3);
+    dist_cap_b2b_sequence(2, 0, 12, 8, 4);
+    dist_cap_b2b_sequence(2, 1, 12, 8, 5);
+    dist_cap_b2b_sequence(3, 0, 12, 8, 6);
+    dist_cap_b2b_sequence(3, 1, 12, 8, 7);
+    quiesce("dist_cap_b2b");
+    check_idle_status("dist_cap_b2b");
+    check_counters("dist_cap_b2b");
+  endtask
+
+  // DIST_CAP RUNS
+  task automatic run_dist_cap_values();
+    dist_cap_values_test();
+    $display("FIGURE cycles %0d", cycle);
+  endtask
+
+  task automatic run_dist_cap_write();
+    dist_cap_write_test();
+    $display("FIGURE cycles %0d", cycle);
+  endtask
+
+  task automatic run_dist_cap_regs();
+    dist_cap_regs_test();
+    $display("FIGURE cycles %0d", cycle);
+  endtask
+
+  task automatic run_dist_cap_b2b();
+    dist_cap_b2b_test();
+    $display("FIGURE cycles %0d", cycle);
+  endtask
+
+  // The sign-off list has room for one run of these tests at tpf_b1, so run dist_cap takes the four
+  // in turn. Each begins from the bench state of time zero and then its own power-up, which resets
+  // both domains, as in its own run.
+  string dist_cap_tests[4] = '{"dist_cap_values", "dist_cap_write", "dist_cap_regs", "dist_cap_b2b"};
+  int    dist_cap_errors_before[4];
+  int    dist_cap_errors_after[4];
+  int    dist_cap_started = 0;
+  int    dist_cap_ended = 0;
+
+  // Tests that failed, stopped or were never reached, with their error counts.
+  function automatic string dist_cap_failures();
+    string parts[$];
+    string failures;
+    int    count;
+    for (int i = 0; i < 4; i++) begin
+      count = ((i < dist_cap_ended) ? dist_cap_errors_after[i] : errors) - dist_cap_errors_before[i];
+      if (i >= dist_cap_started) begin
+        parts.push_back({dist_cap_tests[i], " (not run)"});
+      end else if (i >= dist_cap_ended) begin
+        parts.push_back($sformatf("%s (%0d errors, stopped)", dist_cap_tests[i], count));
+      end else if (count > 0) begin
+        parts.push_back($sformatf("%s (%0d errors)", dist_cap_tests[i], count));
+      end
+    end
+    if (parts.size() == 0) return "no test";
+    failures = parts[0];
+    for (int i = 1; i < parts.size(); i++) failures = {failures, ", ", parts[i]};
+    return failures;
+  endfunction
+
+  // Bench settings and history back to their values at time zero, and the generator reseeded. The
+  // start is put just after a core_clk edge, so that the power-up releases the core reset clear of one.
+  task automatic restart_bench();
+    tick();
+    traffic_mode = 0;
+    request_log.delete();
+    confidence_log.delete();
+    result_of.delete();
+    next_tag = 0;
+    demand_expect_now = EXPECT_ANY;
+    for (int i = 0; i < 64; i++) begin
+      set_last_request[i] = -1;
+      set_last_miss[i] = -1;
+    end
+    last_cancel_cycle = -1;
+    clear_end_cycle = -1;
+    last_ready_low_cycle = -1000;
+    generation_floor = 0;
+    check_allowed = 0;
+    allowed_blocks.delete();
+    forget_stream_keys();
+
+    cap_x0 = 0;
+    cap_y0 = 0;
+    cap_key = -1;
+    cap_accepted.delete();
+    cap_owner.delete();
+    cap_requests.delete();
+    cap_distance.delete();
+    cap_problems = 0;
+    cap_first_problem = "";
+
+    l2.ready_percent = 100;
+    l2.hold_ready = 0;
+    l2.hold_fills = 0;
+    l2.latency_min = 2;
+    l2.latency_max = 6;
+    l2.in_order = 0;
+    l2.release_delay = 0;
+    l2.generation = 0;
+    random_seed(seed);
+  endtask
+
+  task automatic run_dist_cap();
+    for (int i = 0; i < 4; i++) begin
+      dist_cap_errors_before[i] = errors;
+      dist_cap_started = i + 1;
+      $display("TEST %0t %s", $time, dist_cap_tests[i]);
+      if (i > 0) restart_bench();
+      case (i)
+        0: dist_cap_values_test();
+        1: dist_cap_write_test();
+        2: dist_cap_regs_test();
+        default: dist_cap_b2b_test();
+      endcase
+      dist_cap_errors_after[i] = errors;
+      dist_cap_ended = i + 1;
+      $display("TEST %0t %s: %0d errors", $time, dist_cap_tests[i], errors - dist_cap_errors_before[i]);
+    end
+    $display("FIGURE cycles %0d", cycle);
+  endtask
+
 endmodule
diff --git a/tb/tpf_tb_pkg.sv b/tb/tpf_tb_pkg.sv
index 764cb1a..8e25d43 100644
--- a/tb/tpf_tb_pkg.sv
+++ b/tb/tpf_tb_pkg.sv
@@ -39,6 +39,13 @@ package tpf_tb_pkg;
     end
   endfunction
 
+  // A summary line is shown after the error lines have stopped too, so that each failing check of a
+  // long run still names its cause.
+  function automatic void fail_summary(string message);
+    errors++;
+    $display("BENCH ERROR %0t: %s", $time, message);
+  endfunction
+
   // RANDOM NUMBERS
   // A local generator keeps runs repeatable whatever the simulator seeds.
   int unsigned random_state = 32'h1234_5678;
@@ -239,12 +246,25 @@ package tpf_tb_pkg;
     return 8;
   endfunction
 
+  // issue distance under CTRL.DIST_CAP (revision B1)
+  function automatic int capped_distance(int confidence, int dist_cap);
+    int distance;
+    distance = issue_distance(confidence);
+    case (dist_cap)
+      0:       return distance;
+      1:       return (distance > 4) ? 4 : distance;
+      default: return (distance > 2) ? 2 : distance;
+    endcase
+  endfunction
+
   class stream_model;
     int lanes = 2;
 
     // CONFIGURATION
     bit          pf_en;
     descriptor_t descriptors[16];
+    int          dist_cap;
+    int          dist_cap_other;        // -1, or the other cap while a CTRL write is in flight
 
     // STREAM TABLE
     bit  entry_valid[128];
@@ -282,6 +302,8 @@ package tpf_tb_pkg;
 
     function void clear();
       pf_en = 0;
+      dist_cap = 0;
+      dist_cap_other = -1;
       for (int i = 0; i < 16; i++) begin
         descriptors[i] = descriptor_from_words(32'h0, 32'h0);
       end
@@ -397,7 +419,7 @@ package tpf_tb_pkg;
       out_sidx = sidx;
       out_confidence = confidence[sidx];
       out_count = 0;
-      distance = issue_distance(confidence[sidx]);
+      distance = capped_distance(confidence[sidx], dist_cap);
       if (!pf_en || distance == 0) begin
         return;
       end
@@ -421,6 +443,35 @@ package tpf_tb_pkg;
         end
         out_count++;
       end
+      if (dist_cap_other >= 0) begin
+        record_other_cap(sidx, desc, level, block_x, block_y, step_x, step_y, cycle);
+      end
+    endfunction
+
+    // A quad in Q3 or Q4 at the edge of a CTRL write may take either cap, so while the write is in
+    // flight the candidates of the other cap are recorded as predicted too. They are not counted,
+    // because both caps give the same number of candidates away from the texture edges.
+    function void record_other_cap(int sidx, int desc, int level, int block_x, int block_y, int step_x,
+                                   int step_y, longint cycle);
+      int          distance;
+      longint      other_x;
+      longint      other_y;
+      logic [31:0] address;
+      prediction_t record;
+      distance = capped_distance(confidence[sidx], dist_cap_other);
+      for (int lane = 0; lane < lanes; lane++) begin
+        if (lane > 0 && step_x == 0 && step_y == 0) begin
+          break;
+        end
+        other_x = longint'(block_x) + distance * trend_x[sidx] + lane * step_x;
+        other_y = longint'(block_y) + distance * trend_y[sidx] + lane * step_y;
+        if (block_address(descriptors[desc], level, other_x, other_y, address)) begin
+          record.epoch = epoch[sidx];
+          record.cycle = cycle;
+          predicted[prediction_key(address, sidx, desc)] = record;
+          predicted_block[address] = 1;
+        end
+      end
     endfunction
   endclass
 
