diff -u a/tb/mjv_tb.sv b/tb/mjv_tb.sv
--- a/tb/mjv_tb.sv
+++ b/tb/mjv_tb.sv
@@ -30,6 +30,7 @@
   localparam int PROFILE_FULL = 1;
   localparam int PROFILE_PARTIAL = 2;
   localparam int PROFILE_RANDOM = 3;
+  localparam int PROFILE_BURST = 4;
 
   localparam int COMMIT_PENDING = 0;
   localparam int COMMIT_TAKEN = 1;
@@ -160,8 +161,8 @@
 
   // Test state
   string test_name;
-  localparam string RUN_NAMES[11] = '{"workload", "idle", "partial", "random", "corners", "registers", "resets", "markers", "sleep",
-                                      "handshake", "sweep"};
+  localparam string RUN_NAMES[12] = '{"workload", "idle", "partial", "random", "corners", "registers", "resets", "markers", "sleep",
+                                      "handshake", "sweep", "candidates"};
   localparam int RUN_WORKLOAD = 0;
   localparam int RUN_IDLE = 1;
   localparam int RUN_PARTIAL = 2;
@@ -173,6 +174,7 @@
   localparam int RUN_SLEEP = 8;
   localparam int RUN_HANDSHAKE = 9;
   localparam int RUN_SWEEP = 10;
+  localparam int RUN_CANDIDATES = 11;
   int selected = -1;
   real period_ns;
   longint unsigned random_state;
@@ -264,6 +266,10 @@
   int previous_number;
   longint window_count_at[longint];
 
+  // CANDIDATE_COUNT after each cycle that changed it, since the last rst_n
+  longint count_cycles[$];
+  int count_values[$];
+
   // APB side
   config_t apb_image;
   int last_commit_window = 0;
@@ -483,12 +489,23 @@
     return traffic;
   endfunction
 
+  // Every stored cluster is a candidate under the reset configuration, so each result window
+  // carries eight words, and a crossing drops CLUSTERS + 1 candidates and one cluster
+  function automatic traffic_c make_burst();
+    traffic_c traffic;
+    traffic = new();
+    for (int s = 0; s < 9; s++) place_anywhere(traffic, random_cluster(s, -500, 500, 100), 0, WINDOW_CYCLES - 1);
+    for (int n = 0; n <= CLUSTERS; n++) place_anywhere(traffic, random_cluster(12, -500, 500, 100), 0, WINDOW_CYCLES - 1);
+    return traffic;
+  endfunction
+
   function automatic traffic_c make_traffic(int kind);
     traffic_c empty;
     case (kind)
       PROFILE_FULL: return make_full();
       PROFILE_PARTIAL: return make_partial();
       PROFILE_RANDOM: return make_random();
+      PROFILE_BURST: return make_burst();
       default: begin
         empty = new();
         return empty;
@@ -550,8 +567,21 @@
   endfunction
 
   function automatic void add_count(int counter, int amount);
-    counters[counter] += amount;
-    if (counters[counter] > COUNTER_LIMIT) counters[counter] = COUNTER_LIMIT;
+    counters[counter] = counter_after(counter, counters[counter], amount);
+  endfunction
+
+  function automatic int candidate_count_at(longint cycle);
+    for (int i = count_cycles.size() - 1; i >= 0; i--) if (count_cycles[i] <= cycle) return count_values[i];
+    return 0;
+  endfunction
+
+  // A value that the count held for one cycle alone can only be sampled at the edge that also
+  // counts the next word
+  function automatic bit held_one_cycle(int value);
+    foreach (count_values[i]) begin
+      if (count_values[i] == value) return i + 1 < count_values.size() && count_cycles[i + 1] == count_cycles[i] + 1;
+    end
+    return 0;
   endfunction
 
   function automatic void model_reset(longint cycle);
@@ -571,6 +601,8 @@
     realign_armed = 0;
     compute_config = reset_config();
     for (int i = 0; i < COUNTERS; i++) counters[i] = 0;
+    count_cycles.delete();
+    count_values.delete();
     current = null;
     previous = null;
   endfunction
@@ -644,6 +676,13 @@
       model_reset(cycle);
       return;
     end
+
+    // CANDIDATE_COUNT takes every word that the model expects on the result lane
+    if (expected.exists(cycle) && expected[cycle].valid) begin
+      add_count(COUNTER_CANDIDATE_COUNT, 1);
+      count_cycles.push_back(cycle);
+      count_values.push_back(counters[COUNTER_CANDIDATE_COUNT]);
+    end
     since_release++;
     marker = (since_release >= 3) && lanes.bx;
     started = 0;
@@ -1137,27 +1176,27 @@
 
   // Counters, read where nothing has moved them for several windows
   task automatic check_counters();
+    while (consumed < edge_count - 2) @(negedge clk);
+    for (int i = 0; i < COUNTERS; i++) read_counter(i);
+  endtask
+
+  task automatic read_counter(int i);
     bit [31:0] value;
+    bit [11:0] address;
     longint asked;
-    int order[$];
+    address = ADDR_DROP_CLUSTERS + 12'(4 * i);
+    asked = edge_count;
+    apb_read(address, value);
     while (consumed < edge_count - 2) @(negedge clk);
-    for (int i = 0; i < COUNTERS; i++) order.push_back(i);
-    foreach (order[i]) begin
-      bit [11:0] address;
-      address = ADDR_DROP_CLUSTERS + 12'(4 * i);
-      asked = edge_count;
-      apb_read(address, value);
-      while (consumed < edge_count - 2) @(negedge clk);
-      if (i == COUNTER_WINDOW_COUNT) begin
-        int low;
-        int high;
-        low = window_count_near(asked - 40);
-        high = window_count_near(edge_count);
-        if (!in_wrapped_range(int'(value[15:0]), low, high))
-          fail($sformatf("WINDOW_COUNT reads %0d, expected %0d to %0d", value[15:0], low, high));
-      end else if (value[15:0] != 16'(counters[i]) || value[31:16] != 16'h0) begin
-        fail($sformatf("counter at %03h reads %0d, expected %0d", address, value, counters[i]));
-      end
+    if (i == COUNTER_WINDOW_COUNT) begin
+      int low;
+      int high;
+      low = window_count_near(asked - 40);
+      high = window_count_near(edge_count);
+      if (!in_wrapped_range(int'(value[15:0]), low, high))
+        fail($sformatf("WINDOW_COUNT reads %0d, expected %0d to %0d", value[15:0], low, high));
+    end else if (value[15:0] != 16'(counters[i]) || value[31:16] != 16'h0) begin
+      fail($sformatf("counter at %03h reads %0d, expected %0d", address, value, counters[i]));
     end
   endtask
 
@@ -1484,8 +1523,8 @@
     if (value != 0) fail($sformatf("CTRL reads %08h", value));
 
     // Error cases, each leaving the image as it was
-    bad_addresses = '{12'h001, 12'h006, 12'h011, 12'h012, 12'h013, 12'h02A, 12'h041, 12'h083, 12'h096,
-                      12'h008, 12'h00C, 12'h02C, 12'h030, 12'h03C, 12'h098, 12'h09C, 12'h0FC, 12'h100, 12'h7F0, 12'hFFC};
+    bad_addresses = '{12'h001, 12'h006, 12'h011, 12'h012, 12'h013, 12'h02A, 12'h041, 12'h083, 12'h096, 12'h09A,
+                      12'h008, 12'h00C, 12'h02C, 12'h030, 12'h03C, 12'h09C, 12'h0A0, 12'h0FC, 12'h100, 12'h7F0, 12'hFFC};
     foreach (bad_addresses[i]) begin
       apb_check(0, bad_addresses[i], 0, 1, value);
       apb_check(1, bad_addresses[i], 32'h1, 1, value);
@@ -2162,6 +2201,145 @@
     drain_and_finish();
   endtask
 
+  // CANDIDATE_COUNT: reads against the result lane, each reset alone, writes and the read order
+
+  // The count that a read returns lies between the model's counts when it was asked for and
+  // when it completed. Returns 1 when the read sampled the count at an edge with a word.
+  function automatic bit judge_candidates(bit [31:0] value, longint asked, longint done);
+    int low;
+    int high;
+    low = candidate_count_at(asked - 1);
+    high = candidate_count_at(done);
+    if (value[31:16] != 16'h0 || !in_wrapped_range(int'(value[15:0]), low, high)) begin
+      fail($sformatf("CANDIDATE_COUNT reads %0d, expected %0d to %0d", value, low, high));
+      return 0;
+    end
+    return held_one_cycle(int'(value[15:0]));
+  endfunction
+
+  task automatic read_candidates(output bit met);
+    bit [31:0] value;
+    longint asked;
+    longint done;
+    asked = edge_count - 1;
+    apb_read(ADDR_CANDIDATE_COUNT, value);
+    done = edge_count - 1;
+    while (consumed <= done) @(negedge clk);
+    met = judge_candidates(value, asked, done);
+  endtask
+
+  task automatic preset_during_read();
+    bit [31:0] value;
+    bit error;
+    bit aborted;
+    longint asked;
+    longint done;
+    int ticket;
+
+    // The transfer process takes the read while this one starts the reset under it
+    asked = edge_count - 1;
+    ticket = apb_served + 1;
+    apb_requests.push_back('{write: 0, address: ADDR_CANDIDATE_COUNT, data: 0, hold: 0});
+    wait_pclk(pick(1, 3));
+    apb_reset_begin();
+    wait (apb_served == ticket);
+    value = apb_response.rdata;
+    error = apb_response.error;
+    aborted = apb_response.aborted;
+    done = edge_count - 1;
+    minimum_length();
+    apb_reset_end();
+    while (consumed <= done) @(negedge clk);
+    if (!aborted && error) fail("a read of CANDIDATE_COUNT cut by presetn completes with slverr");
+    if (!aborted && !error) void'(judge_candidates(value, asked, done));
+  endtask
+
+  task automatic run_candidates();
+    bit [31:0] value;
+    bit [1:0] status;
+    bit error;
+    int access;
+    bit aborted;
+    bit met;
+    int reads_met;
+    longint asked;
+    longint done;
+    bit [31:0] written[4];
+    bit [11:0] config_addresses[$];
+
+    start_up();
+    links(PROFILE_BURST);
+    run_windows(5);
+
+    // Reads in traffic. The two clocks drift, so some reads sample the count at the edge that
+    // counts a word.
+    reads_met = 0;
+    for (int n = 0; n < 16; n++) begin
+      read_candidates(met);
+      if (met) reads_met++;
+      wait_pclk(pick(0, 3));
+    end
+    $display("candidates: %0d of 16 reads sampled the count at an edge with a word", reads_met);
+    if (reads_met < 2) fail($sformatf("only %0d reads of CANDIDATE_COUNT met a word in their sample cycle", reads_met));
+
+    // presetn alone in traffic, with a read of CANDIDATE_COUNT open: the count goes on
+    preset_during_read();
+    wait_pclk(4);
+    read_candidates(met);
+    run_windows(2);
+    read_candidates(met);
+
+    // rst_n alone in traffic. A read while the compute side is in reset fails with zero data,
+    // and one just after it returns zero, with or without slverr.
+    wait_clk(pick(0, 24));
+    compute_reset_begin();
+    flush_links();
+    do read_status(status); while (status != 2'b10);
+    apb_check(0, ADDR_CANDIDATE_COUNT, 0, 1, value);
+    if (value != 0) fail($sformatf("failed read of CANDIDATE_COUNT returns %08h", value));
+    minimum_length();
+    compute_reset_end();
+    asked = edge_count - 1;
+    apb_transfer(0, ADDR_CANDIDATE_COUNT, 0, value, error, access, aborted);
+    done = edge_count - 1;
+    if (error && value != 0) fail($sformatf("failed read of CANDIDATE_COUNT just after rst_n returns %08h", value));
+    settle_commits();
+    while (consumed <= done) @(negedge clk);
+    if (!error) void'(judge_candidates(value, asked, done));
+    read_candidates(met);
+    run_windows(6);
+
+    // Writes fail and change nothing
+    quiesce();
+    check_counters();
+    for (int s = 0; s < SECTORS; s++) config_addresses.push_back(ADDR_DEAD_MASK + 12'(4 * s));
+    for (int a = 0; a < 7; a++) config_addresses.push_back(ADDR_R2_JET + 12'(4 * a));
+    written = '{32'h0, 32'hFFFF, 32'h0, 32'h1_0000};
+    written[2] = random32() & 32'hFFFF;
+    foreach (written[i]) apb_check(1, ADDR_CANDIDATE_COUNT, written[i], 1, value);
+    read_status(status);
+    if (status != 2'b00) fail($sformatf("STATUS reads %0d after writes to CANDIDATE_COUNT", status));
+    foreach (config_addresses[i]) begin
+      apb_read(config_addresses[i], value);
+      if (value != image_read(apb_image, config_addresses[i])) fail($sformatf("register %03h changed by a write to CANDIDATE_COUNT: %08h", config_addresses[i], value));
+    end
+    read_counter(COUNTER_CANDIDATE_COUNT);
+
+    // Every other counter, read straight after CANDIDATE_COUNT, returns its own value
+    for (int i = 0; i < COUNTER_CANDIDATE_COUNT; i++) begin
+      read_counter(COUNTER_CANDIDATE_COUNT);
+      read_counter(i);
+    end
+    read_counter(COUNTER_CANDIDATE_COUNT);
+    for (int i = 0; i < COUNTER_CANDIDATE_COUNT; i++) begin
+      int apart;
+      apart = counters[i] - counters[COUNTER_CANDIDATE_COUNT];
+      if (apart < 0) apart = -apart;
+      if (apart < (i == COUNTER_WINDOW_COUNT ? 8 : 1)) fail($sformatf("counter %0d lies too near CANDIDATE_COUNT to tell the two apart", i));
+    end
+    drain_and_finish();
+  endtask
+
   initial begin
     int seed;
     int self_failures;
@@ -2250,6 +2428,12 @@
     report();
   end
 
+  initial begin
+    wait (selected == RUN_CANDIDATES);
+    run_candidates();
+    report();
+  end
+
   // Watchdog
   initial begin
     #(400_000.0 * period_ns);
