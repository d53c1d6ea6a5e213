--- a/tb/hje_model.sv
+++ b/tb/hje_model.sv
@@ -26,8 +26,9 @@
   localparam bit [7:0] REG_HAZARD_COUNT = 8'h12;
   localparam bit [7:0] REG_FULL_COUNT   = 8'h13;
   localparam bit [7:0] REG_PARITY_COUNT = 8'h14;
+  localparam bit [7:0] REG_MISS_COUNT   = 8'h15;
 
-  localparam bit [31:0] ID_VALUE   = 32'h484A4501;
+  localparam bit [31:0] ID_VALUE   = 32'h484A4502;
   localparam bit [31:0] RESET_SEED = 32'hFFFFFFFF;
   localparam bit [31:0] CRC_POLY   = 32'h82F63B78;
 
@@ -96,6 +97,7 @@
     longint unsigned hazard_max;
     longint unsigned full_count;
     longint unsigned parity_count;
+    longint unsigned miss_count;
 
     function new();
       for (int value = 0; value < 256; value++) begin
@@ -211,6 +213,7 @@
       hazard_max = 0;
       full_count = 0;
       parity_count = 0;
+      miss_count = 0;
     endfunction
 
     function void initialize();
@@ -292,7 +295,8 @@
     // registers
     function bit reg_exists(bit [7:0] address);
       return address inside {REG_ID, REG_CONTROL, REG_SEED, REG_STATUS, REG_INJECT, REG_OP_COUNT,
-                             REG_RESULT_COUNT, REG_HAZARD_COUNT, REG_FULL_COUNT, REG_PARITY_COUNT};
+                             REG_RESULT_COUNT, REG_HAZARD_COUNT, REG_FULL_COUNT, REG_PARITY_COUNT,
+                             REG_MISS_COUNT};
     endfunction
 
     function bit reg_writable(bit [7:0] address);
@@ -301,7 +305,7 @@
 
     function bit reg_is_counter(bit [7:0] address);
       return address inside {REG_OP_COUNT, REG_RESULT_COUNT, REG_HAZARD_COUNT, REG_FULL_COUNT,
-                             REG_PARITY_COUNT};
+                             REG_PARITY_COUNT, REG_MISS_COUNT};
     endfunction
 
     // lower and upper value of a counter as seen now
@@ -312,6 +316,7 @@
         REG_HAZARD_COUNT: begin low = hazard_min;   high = hazard_max;   end
         REG_FULL_COUNT:   begin low = full_count;   high = full_count;   end
         REG_PARITY_COUNT: begin low = parity_count; high = parity_count; end
+        REG_MISS_COUNT:   begin low = miss_count;   high = miss_count;   end
         default:          begin low = 0;            high = 0;            end
       endcase
     endfunction
--- a/tb/hje_tb.sv
+++ b/tb/hje_tb.sv
@@ -269,6 +269,7 @@
 
   function automatic void on_beat(bit [127:0] beat, bit last);
     model.result_count++;
+    if (beat[123:120] == ST_MISS) model.miss_count++;
     if (!in_packet) begin
       int found = -1;
       foreach (pending[index]) begin
@@ -587,6 +588,7 @@
     check_reg(REG_HAZARD_COUNT, idle);
     check_reg(REG_FULL_COUNT, idle);
     check_reg(REG_PARITY_COUNT, idle);
+    check_reg(REG_MISS_COUNT, idle);
   endtask
 
   task automatic check_idle_registers();
@@ -968,6 +970,57 @@
     end
   endtask
 
+  // head writes of one word in consecutive cycles
+  // With res_tready at 0, five probes fill the result queue and its output register, and the
+  // held probes after them keep the lowest contexts. The pair on buckets b and b + 1024 is
+  // then taken by the next two contexts, and a head write that the other one undoes shows
+  // up as a wrong answer to a later operation.
+  task automatic held_pair(int held, bit [127:0] first, bit [127:0] second);
+    int last_seq;
+    wait_idle();
+    ready_forced = 1;
+    ready_force_value = 0;
+    repeat (5) void'(issue(OP_PROBE, fresh_key(), 48'h0));
+    settle(30);
+    repeat (held) void'(issue(OP_PROBE, fresh_key(), 48'h0));
+    op_queue.push_back(first);
+    op_queue.push_back(second);
+    last_seq = ops.size() + op_queue.size() - 1;
+    wait_accepted(last_seq);
+    settle(30);
+    ready_forced = 0;
+    wait_idle();
+  endtask
+
+  task automatic head_word_pair_case();
+    for (int held = 0; held <= NUM_CONTEXTS - 2; held++)
+      for (int bank = 0; bank < 4; bank++) begin
+        int low_bucket;
+        bit [63:0] low_keys[2], high_keys[2];
+        bit swap = (held + bank) % 2;
+        do low_bucket = 4 * random_below(NUM_BUCKETS / 8) + bank;
+        while (model.chain[low_bucket].size() > 0 || model.chain[low_bucket + 1024].size() > 0);
+        foreach (low_keys[index]) begin
+          low_keys[index] = key_in_bucket(low_bucket, model.active_seed);
+          high_keys[index] = key_in_bucket(low_bucket + 1024, model.active_seed);
+        end
+
+        // every mix of insert and delete, each a write of its bucket's head
+        held_pair(held, new_op(OP_INSERT, low_keys[0], 48'h1), new_op(OP_INSERT, high_keys[0], 48'h2));
+        held_pair(held, new_op(OP_INSERT, high_keys[1], 48'h3), new_op(OP_DELETE, low_keys[0], 48'h1));
+        held_pair(held, new_op(OP_DELETE, high_keys[1], 48'h3), new_op(OP_INSERT, low_keys[1], 48'h4));
+        if (swap) held_pair(held, new_op(OP_DELETE, high_keys[0], 48'h2), new_op(OP_DELETE, low_keys[1], 48'h4));
+        else held_pair(held, new_op(OP_DELETE, low_keys[1], 48'h4), new_op(OP_DELETE, high_keys[0], 48'h2));
+
+        // every row gone
+        foreach (low_keys[index]) begin
+          void'(issue(OP_PROBE, low_keys[index], 48'h0));
+          void'(issue(OP_PROBE, high_keys[index], 48'h0));
+        end
+        wait_idle();
+      end
+  endtask
+
   task automatic test_hazard();
     int bucket_index = random_below(NUM_BUCKETS);
     bit [63:0] key = key_in_bucket(bucket_index, model.active_seed);
@@ -1028,6 +1081,9 @@
       if (hazards_last == hazards_first) fail("HAZARD_COUNT did not move over the retire and accept case");
     end
     check_counters();
+
+    head_word_pair_case();
+    check_counters();
   endtask
 
   // deletes
@@ -1312,6 +1368,19 @@
     end
   endtask
 
+  // a miss held by res_tready is counted once, when it transfers
+  task automatic held_miss_case();
+    wait_idle();
+    ready_forced = 1;
+    ready_force_value = 0;
+    void'(issue(OP_PROBE, fresh_key(), 48'h0));
+    while (res_tvalid !== 1'b1) @(negedge core_clk);
+    check_reg(REG_MISS_COUNT);
+    ready_forced = 0;
+    wait_idle();
+    check_reg(REG_MISS_COUNT);
+  endtask
+
   task automatic test_backpressure();
     bit [63:0] keys[12];
     bit [63:0] others[12];
@@ -1388,6 +1457,7 @@
       packet_end_cases(stalled);
       locked_egress_case(stalled);
     end
+    held_miss_case();
     check_counters();
   endtask
 
@@ -1578,9 +1648,9 @@
     bit [31:0] value;
     bit error;
     bit received;
-    bit [7:0] read_only[7] = '{REG_ID, REG_STATUS, REG_OP_COUNT, REG_RESULT_COUNT, REG_HAZARD_COUNT,
-                               REG_FULL_COUNT, REG_PARITY_COUNT};
-    bit [7:0] unknown[8] = '{8'h05, 8'h06, 8'h0F, 8'h15, 8'h20, 8'h7F, 8'h80, 8'hFF};
+    bit [7:0] read_only[8] = '{REG_ID, REG_STATUS, REG_OP_COUNT, REG_RESULT_COUNT, REG_HAZARD_COUNT,
+                               REG_FULL_COUNT, REG_PARITY_COUNT, REG_MISS_COUNT};
+    bit [7:0] unknown[8] = '{8'h05, 8'h06, 8'h0F, 8'h16, 8'h20, 8'h7F, 8'h80, 8'hFF};
 
     check_idle_registers();
 
@@ -1789,6 +1859,7 @@
     bit [31:0] value;
     bit error;
     bit received;
+    longint unsigned misses_cleared = 0;
     for (int episode = 0; episode < 5; episode++) begin
       int seq;
       bit [63:0] key;
@@ -1803,6 +1874,7 @@
           #(0.01 + 0.001 * random_below(500));
           traffic_stop = 1;
           key = op_queue[0][63:0];
+          misses_cleared += model.miss_count;
           assert_core_reset();
         end
       join
@@ -1857,6 +1929,30 @@
       wait_idle();
       check_idle_registers();
     end
+    if (misses_cleared == 0) fail("no MISS beat transferred ahead of a core reset under traffic");
+
+    // core reset right after a MISS beat transfers
+    // The reset is asserted 0.1 ns after the transfer edge, so the miss event is still
+    // on its way to the counter when the reset arrives.
+    begin
+      longint unsigned misses;
+      wait_idle();
+      ready_forced = 1;
+      ready_force_value = 0;
+      void'(issue(OP_PROBE, fresh_key(), 48'h0));
+      while (res_tvalid !== 1'b1) @(negedge core_clk);
+      misses = model.miss_count;
+      ready_force_value = 1;
+      do begin
+        @(posedge core_clk);
+        #0.1;
+      end while (model.miss_count == misses);
+      assert_core_reset();
+      ready_forced = 0;
+      release_core_reset(32);
+      wait_ready_after_reset();
+      check_counters();
+    end
     reads_around_core_release();
     reads_cut_by_core_reset();
   endtask
