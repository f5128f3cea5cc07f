diff -u a/tb/mjv_model.sv b/tb/mjv_model.sv
--- a/tb/mjv_model.sv
+++ b/tb/mjv_model.sv
@@ -36,14 +36,16 @@
   localparam bit [11:0] ADDR_DROP_CROSSINGS = 12'h08C;
   localparam bit [11:0] ADDR_COMMIT_WINDOW = 12'h090;
   localparam bit [11:0] ADDR_WINDOW_COUNT = 12'h094;
+  localparam bit [11:0] ADDR_CANDIDATE_COUNT = 12'h098;
 
-  localparam int COUNTERS = 6;
+  localparam int COUNTERS = 7;
   localparam int COUNTER_DROP_CLUSTERS = 0;
   localparam int COUNTER_DROP_CANDIDATES = 1;
   localparam int COUNTER_MARKER_ERRORS = 2;
   localparam int COUNTER_DROP_CROSSINGS = 3;
   localparam int COUNTER_COMMIT_WINDOW = 4;
   localparam int COUNTER_WINDOW_COUNT = 5;
+  localparam int COUNTER_CANDIDATE_COUNT = 6;
 
   typedef struct packed {
     bit [16:0] r2_jet;
@@ -84,7 +86,7 @@
   endfunction
 
   function automatic bit is_counter_address(bit [11:0] address);
-    return address >= ADDR_DROP_CLUSTERS && address <= ADDR_WINDOW_COUNT && address[1:0] == 2'b00;
+    return address >= ADDR_DROP_CLUSTERS && address <= ADDR_CANDIDATE_COUNT && address[1:0] == 2'b00;
   endfunction
 
   function automatic bit is_mapped(bit [11:0] address);
@@ -95,6 +97,12 @@
     return (int'(address) - int'(ADDR_DROP_CLUSTERS)) / 4;
   endfunction
 
+  // WINDOW_COUNT and CANDIDATE_COUNT count modulo 65,536, the others saturate
+  function automatic int counter_after(int counter, int value, int amount);
+    if (counter == COUNTER_WINDOW_COUNT || counter == COUNTER_CANDIDATE_COUNT) return (value + amount) % (COUNTER_LIMIT + 1);
+    return (value + amount > COUNTER_LIMIT) ? COUNTER_LIMIT : value + amount;
+  endfunction
+
   // Bits that a register has
   function automatic bit [31:0] register_bits(bit [11:0] address);
     case (address)
@@ -393,6 +401,10 @@
     if (candidate_word(48'hFFFF_FFFF_FFFF, 95, 4'hF, 31, 7'h7F, 17'd200) != 64'hFFFF_FDFF_FFFF_FFFF) failures++;
     cluster = make_cluster(5, 'h155, 12'h000, 15'h1234);
     if (candidate_word(cluster, 10, 4'h5, 3, 7'h11, 17'd7) != 64'h3911_A8A2_468A_A805) failures++;
+
+    if (counter_after(COUNTER_CANDIDATE_COUNT, 65535, 1) != 0) failures++;
+    if (counter_after(COUNTER_CANDIDATE_COUNT, 65530, 8) != 2) failures++;
+    if (counter_after(COUNTER_DROP_CANDIDATES, 65530, 8) != 65535) failures++;
     return failures;
   endfunction
 
