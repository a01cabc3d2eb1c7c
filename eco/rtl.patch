diff -ru a/rtl/tpf.sv b/rtl/tpf.sv
--- a/rtl/tpf.sv
+++ b/rtl/tpf.sv
@@ -79,6 +79,7 @@
   logic        apb_pready_q;
 
   logic              pf_en;
+  logic [1:0]        dist_cap;
   logic              inv_pulse;
   logic [15:0][31:0] desc_base;
   logic [15:0][12:0] desc_cfg;
@@ -133,6 +134,7 @@
     .cfg_err         (cfg_err),
     .core_alive      (core_alive),
     .pf_en           (pf_en),
+    .dist_cap        (dist_cap),
     .inv_pulse       (inv_pulse),
     .desc_base       (desc_base),
     .desc_cfg        (desc_cfg),
@@ -201,6 +203,7 @@
     .rst_n          (core_rst_sync_n),
     .test_en        (scan_en),
     .pf_en          (pf_en),
+    .dist_cap       (dist_cap),
     .q1_valid       (q1_valid),
     .q1_sidx        (q1_sidx),
     .q1_tag         (q1_tag),
diff -ru a/rtl/tpf_regs.sv b/rtl/tpf_regs.sv
--- a/rtl/tpf_regs.sv
+++ b/rtl/tpf_regs.sv
@@ -14,6 +14,7 @@
   output logic              core_alive,
 
   output logic              pf_en,
+  output logic [1:0]        dist_cap,
   output logic              inv_pulse,
   output logic [15:0][31:0] desc_base,
   output logic [15:0][12:0] desc_cfg,
@@ -89,11 +90,13 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       pf_en     <= 1'b0;
+      dist_cap  <= 2'd0;
       inv_pulse <= 1'b0;
     end else begin
       inv_pulse <= write_access && ctrl_sel && cfg_wdata[1];
       if (write_access && ctrl_sel) begin
-        pf_en <= cfg_wdata[0];
+        pf_en    <= cfg_wdata[0];
+        dist_cap <= cfg_wdata[3:2];
       end
     end
   end
@@ -168,7 +171,7 @@
   always_comb begin
     read_word = '0;
     if (ctrl_sel) begin
-      read_word = {31'd0, pf_en};
+      read_word = {28'd0, dist_cap, 1'b0, pf_en};
     end else if (status_sel) begin
       read_word = {13'd0, fills_held, 2'd0, live_slots, 7'd0, inv_busy};
     end else if (counter_area) begin
diff -ru a/rtl/tpf_stream_pred.sv b/rtl/tpf_stream_pred.sv
--- a/rtl/tpf_stream_pred.sv
+++ b/rtl/tpf_stream_pred.sv
@@ -6,6 +6,7 @@
   input  logic                   rst_n,
   input  logic                   test_en,
   input  logic                   pf_en,
+  input  logic [1:0]             dist_cap,
   input  logic                   q1_valid,
   input  logic [6:0]             q1_sidx,
   input  logic [3:0]             q1_tag,
@@ -60,7 +61,8 @@
   logic [3:0]   q4_lod;
   logic [17:0]  q4_bx;
   logic [17:0]  q4_by;
-  logic [3:0]   q4_conf;
+  logic [3:0]   q4_conf;         // upper bits capped by dist_cap
+  logic [3:2]   q4_conf_full;    // upper bits uncapped, for the Q2 forwarding
   logic [3:0]   q4_trend_x;
   logic [3:0]   q4_trend_y;
   logic [1:0]   q4_step_x;
@@ -163,7 +165,7 @@
       prior_by      = q4_by;
       prior_trend_x = q4_trend_x;
       prior_trend_y = q4_trend_y;
-      prior_conf    = q4_conf;
+      prior_conf    = {q4_conf_full, q4_conf[1:0]};
       prior_desc    = q4_desc;
       prior_lod     = q4_lod;
       prior_tag     = q4_tag;
@@ -286,6 +288,19 @@
       ev_redirect <= redirect_valid;
   end
 
+  // Q3 DISTANCE CAP
+  // The cap is applied ahead of the Q4 register, so the Q4 shift is launched by the same flops as before.
+  logic [3:2] capped_shift;
+
+  always_comb begin
+    if (dist_cap[1])
+      capped_shift = (update_conf[3:2] == 2'b00) ? 2'b00 : 2'b01;
+    else if (dist_cap[0] && update_conf[3:2] == 2'b11)
+      capped_shift = 2'b10;
+    else
+      capped_shift = update_conf[3:2];
+  end
+
   // VALID AND EPOCH FLOPS
   always_ff @(posedge clk) begin
     if (!rst_n)
@@ -318,7 +333,8 @@
     q4_lod     <= q3_lod;
     q4_bx      <= q3_bx;
     q4_by      <= q3_by;
-    q4_conf    <= update_conf;
+    q4_conf      <= {capped_shift, update_conf[1:0]};
+    q4_conf_full <= update_conf[3:2];
     q4_trend_x <= update_trend_x;
     q4_trend_y <= update_trend_y;
     q4_step_x  <= q3_step_x;
