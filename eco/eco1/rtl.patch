diff -ru a/rtl/mjv_band.sv b/rtl/mjv_band.sv
--- a/rtl/mjv_band.sv
+++ b/rtl/mjv_band.sv
@@ -234,6 +234,7 @@
     .crossing_drop      (crossing_drop),
     .tile_bx            (tile_bx),
     .take               (take),
+    .res_valid          (res_valid),
     .read_req           (read_req),
     .read_select        (read_select),
     .read_ack           (read_ack),
diff -ru a/rtl/mjv_band_apb.sv b/rtl/mjv_band_apb.sv
--- a/rtl/mjv_band_apb.sv
+++ b/rtl/mjv_band_apb.sv
@@ -63,7 +63,7 @@
   logic                   hit_ctrl;
   logic                   hit_status;
   logic [CONFIG_REGS-1:0] hit_config;
-  logic [5:0]             hit_counter;
+  logic [6:0]             hit_counter;
   logic                   any_config;
   logic                   any_counter;
   logic                   mapped;
@@ -81,7 +81,7 @@
     for (int s = 0; s < 16; s++) begin
       hit_config[7 + s] = aligned && apb_addr[11:10] == 2'd0 && word_addr == 8'(16 + s);
     end
-    for (int k = 0; k < 6; k++) begin
+    for (int k = 0; k < 7; k++) begin
       hit_counter[k] = aligned && apb_addr[11:10] == 2'd0 && word_addr == 8'(32 + k);
     end
   end
diff -ru a/rtl/mjv_band_status.sv b/rtl/mjv_band_status.sv
--- a/rtl/mjv_band_status.sv
+++ b/rtl/mjv_band_status.sv
@@ -13,6 +13,7 @@
   input  logic        crossing_drop,
   input  logic        tile_bx,
   input  logic        take,
+  input  logic        res_valid,
 
   input  logic        read_req,
   input  logic [2:0]  read_select,
@@ -26,6 +27,7 @@
   logic [15:0] drop_crossings;
   logic [15:0] commit_window;
   logic [15:0] window_count;
+  logic [15:0] candidate_count;
 
   // Saturating sums
   logic [16:0] clusters_sum;
@@ -34,7 +36,7 @@
   assign clusters_sum = {1'b0, drop_clusters} + 17'(drop_count);
   assign candidates_sum = {1'b0, drop_candidates} + 17'(drop_amount);
 
-  logic [5:0] counter_clk;
+  logic [6:0] counter_clk;
 
   mjv_clock_gate u_clusters_gate (
     .clk        (clk),
@@ -128,6 +130,22 @@
     end
   end
 
+  // Candidate words sent, counted modulo 2^16 like window_count
+  mjv_clock_gate u_candidate_count_gate (
+    .clk        (clk),
+    .enable     (res_valid || clk_reset),
+    .test_enable(scan_en),
+    .gated_clk  (counter_clk[6])
+  );
+
+  always_ff @(posedge counter_clk[6]) begin
+    if (clk_reset) begin
+      candidate_count <= '0;
+    end else begin
+      candidate_count <= candidate_count + 16'd1;
+    end
+  end
+
   // Counter read
   logic read_req_sync;
   logic read_seen;
@@ -166,7 +184,8 @@
         3'd2: read_value <= marker_errors;
         3'd3: read_value <= drop_crossings;
         3'd4: read_value <= commit_window;
-        default: read_value <= window_count;
+        3'd5: read_value <= window_count;
+        default: read_value <= candidate_count;
       endcase
     end
   end
