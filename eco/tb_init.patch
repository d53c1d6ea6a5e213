--- a/tb/hje_tb.sv
+++ b/tb/hje_tb.sv
@@ -1641,6 +1641,82 @@
     if (last_cycle_inserts == 0) fail("no insert was accepted in the last cycle before the initialize command lowered op_tready");
   endtask
 
+  // initialize command with held results
+  // The egress holds up to five beats after their contexts have retired. With five or fewer
+  // beats held, only the egress keeps the command waiting.
+  task automatic init_with_held_results(int held, bit one_probe);
+    bit [63:0] key = fresh_key();
+    bit [63:0] other = fresh_key();
+    bit [63:0] probed[$];
+    bit [31:0] control, status;
+    int first_seq, last_seq, rises;
+
+    // duplicates of one key and a row beside them
+    wait_idle();
+    for (int count = 0; count < held; count++) void'(issue(OP_INSERT, key, 48'(random64())));
+    void'(issue(OP_INSERT, other, 48'(random64())));
+    wait_idle();
+    if (held % 2 == 1) write_reg(REG_SEED, random32());
+
+    // probes whose beats wait on res_*
+    ready_forced = 1;
+    ready_force_value = 0;
+    first_seq = ops.size();
+    if (one_probe) probed.push_back(key);
+    else repeat (held) probed.push_back(fresh_key());
+    foreach (probed[index]) last_seq = issue(OP_PROBE, probed[index], 48'h0);
+    wait_accepted(last_seq);
+    settle(100);
+    read_reg(REG_STATUS, status);
+    if (res_tvalid !== 1'b1 || status[1:0] != 2'b01)
+      fail($sformatf("STATUS reads %08h with %0d result beats held", status, held));
+    $display("init_drain: %0d beats of %0d probes held, %0d busy contexts", held, probed.size(), status[15:8]);
+
+    // command while the beats wait
+    rises = ready_rises;
+    write_reg(REG_CONTROL, 32'h1);
+    for (int count = 0; count < 3; count++) begin
+      read_reg(REG_CONTROL, control);
+      read_reg(REG_STATUS, status);
+      if (ready_rises != rises || op_tready !== 1'b0)
+        fail($sformatf("op_tready rose with %0d result beats of earlier operations held", held));
+      if (control != 32'h1 || status[1:0] != 2'b10)
+        fail($sformatf("CONTROL reads %08h and STATUS %08h with %0d result beats held", control, status, held));
+      if (pending.size() != probed.size()) fail("result beats transferred with res_tready at 0");
+    end
+
+    // the held beats leave ahead of op_tready
+    ready_forced = 0;
+    for (int count = 0; count < 2000 && op_tready !== 1'b1; count++) @(negedge core_clk);
+    if (op_tready !== 1'b1) fail("op_tready did not rise after the held result beats left");
+    for (int seq = first_seq; seq <= last_seq; seq++)
+      if (!ops[seq].done || ops[seq].last_cycle >= core_cycle)
+        fail($sformatf("op_tready rose before the result of %s left", op_text(ops[seq].op)));
+    if (one_probe && ops[last_seq].beats != held)
+      fail($sformatf("the held probe answered %0d beats, expected %0d", ops[last_seq].beats, held));
+    wait_idle();
+    model.initialize();
+    epoch_seq = ops.size();
+    check_reg(REG_CONTROL);
+    check_reg(REG_STATUS);
+    check_reg(REG_SEED);
+
+    // every row gone
+    expect_op(OP_PROBE, key, 48'h0, ST_MISS);
+    expect_op(OP_PROBE, other, 48'h0, ST_MISS);
+    expect_op(OP_INSERT, key, 48'h7, ST_INSERTED);
+    expect_op(OP_PROBE, key, 48'h0, ST_MATCH);
+  endtask
+
+  task automatic test_init_drain();
+    ready_percent = 100;
+    for (int held = 1; held <= 5; held++) begin
+      init_with_held_results(held, 0);
+      init_with_held_results(held, 1);
+    end
+    check_idle_registers();
+  endtask
+
   // ring
   task automatic test_ring();
     frame_t reply;
@@ -2470,6 +2546,13 @@
     end
   end
 
+  always @(test_start) begin
+    if (test_name == "init_drain") begin
+      test_init_drain();
+      -> test_done;
+    end
+  end
+
   // run
   string test_list[$];
 
@@ -2498,7 +2581,7 @@
     watchdog_limit = 0;
     foreach (test_list[index]) begin
       if (!(test_list[index] inside {"smoke", "latency", "workload", "hazard", "delete", "full", "backpressure", "ring",
-                                     "reset_core", "reset_ring", "reset_both", "parity", "reset_scan"}))
+                                     "reset_core", "reset_ring", "reset_both", "parity", "reset_scan", "init_drain"}))
         fail($sformatf("unknown test %s", test_list[index]));
       case (test_list[index])
         "workload": watchdog_limit += 60000;
