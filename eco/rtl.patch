--- a/rtl/hje.sv
+++ b/rtl/hje.sv
@@ -60,6 +60,8 @@
   logic                                  inject_taken;
   logic                                  count_op;
   logic                                  count_result;
+  logic                                  count_miss;
+  logic                                  egress_idle;
   logic                                  count_hazard;
   logic                                  count_full;
   logic [1:0]                            count_parity;
@@ -214,7 +216,8 @@
     .count_result(count_result),
     .count_hazard(count_hazard),
     .count_full(count_full),
-    .count_parity(count_parity)
+    .count_parity(count_parity),
+    .count_miss(count_miss)
   );
 
   // table initialization
@@ -225,6 +228,7 @@
     .rst_n(core_rst_sync_n),
     .init_start(init_start),
     .quiet(quiet),
+    .drained(egress_idle),
     .seed_load(seed_load),
     .clear_heads(clear_heads),
     .load_list(load_list),
@@ -437,7 +441,9 @@
     .res_tready(res_tready),
     .res_tdata(res_tdata),
     .res_tlast(res_tlast),
-    .count_result(count_result)
+    .count_result(count_result),
+    .count_miss(count_miss),
+    .idle(egress_idle)
   );
 
 endmodule
--- a/rtl/hje_egress.sv
+++ b/rtl/hje_egress.sv
@@ -14,7 +14,9 @@
   input  logic                           res_tready,
   output logic [127:0]                   res_tdata,
   output logic                           res_tlast,
-  output logic                           count_result
+  output logic                           count_result,
+  output logic                           count_miss,
+  output logic                           idle
 );
 
   localparam int DEPTH = 4;
@@ -69,8 +71,10 @@
       mask <= '0;
       out_valid <= 1'b0;
       count_result <= 1'b0;
+      count_miss <= 1'b0;
     end else begin
       count_result <= out_valid & res_tready;
+      count_miss <= out_valid & res_tready & (out_beat[123:120] == STATUS_MISS);
       if (queue_write) begin
         write_pointer <= write_pointer + 1'b1;
       end
@@ -128,6 +132,7 @@
   end
 
   assign res_tvalid = out_valid & rst_n;
+  assign idle = ~out_valid & (count == 0);
   assign res_tdata = out_beat[127:0];
   assign res_tlast = out_beat[128];
 
--- a/rtl/hje_init.sv
+++ b/rtl/hje_init.sv
@@ -3,6 +3,7 @@
   input  logic       rst_n,
   input  logic       init_start,
   input  logic       quiet,
+  input  logic       drained,
   output logic       seed_load,
   output logic       clear_heads,
   output logic       load_list,
@@ -37,11 +38,16 @@
             phase <= DRAIN;
           end
         end
+        // The seed and the address load on every quiet cycle of the drain, and
+        // the clear waits until the result egress is empty too. No operation is
+        // accepted while the drain lasts, so the earlier seed loads are not seen.
         DRAIN: begin
           if (quiet) begin
-            phase <= CLEAR;
             address <= '0;
           end
+          if (quiet & drained) begin
+            phase <= CLEAR;
+          end
         end
         default: begin
           address <= address + 1'b1;
--- a/rtl/hje_regs.sv
+++ b/rtl/hje_regs.sv
@@ -24,10 +24,11 @@
   input  logic        count_result,
   input  logic        count_hazard,
   input  logic        count_full,
-  input  logic [1:0]  count_parity
+  input  logic [1:0]  count_parity,
+  input  logic        count_miss
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h484A4501;
+  localparam logic [31:0] BLOCK_ID = 32'h484A4502;
 
   localparam logic [7:0] ADDR_ID           = 8'h00;
   localparam logic [7:0] ADDR_CONTROL      = 8'h01;
@@ -39,6 +40,7 @@
   localparam logic [7:0] ADDR_HAZARD_COUNT = 8'h12;
   localparam logic [7:0] ADDR_FULL_COUNT   = 8'h13;
   localparam logic [7:0] ADDR_PARITY_COUNT = 8'h14;
+  localparam logic [7:0] ADDR_MISS_COUNT   = 8'h15;
 
   localparam int NUM_COUNTERS = 5;
 
@@ -50,6 +52,9 @@
   logic        writable;
   logic        access_error;
   logic        write_ok;
+  logic        miss_increment;
+  logic        miss_clk;
+  logic [31:0] miss_count;
 
   // event counters
   assign event_count[0] = {1'b0, count_op};
@@ -89,6 +94,29 @@
     assign counter[i] = value;
   end
 
+  // The miss counter stands outside the counter array, so that every release 1.0 register
+  // keeps its name in the netlist.
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      miss_increment <= 1'b0;
+    else
+      miss_increment <= count_miss;
+  end
+
+  hje_clock_gate miss_gate (
+    .clk         (clk),
+    .enable      (!rst_n || miss_increment),
+    .test_enable (scan_en),
+    .gated_clk   (miss_clk)
+  );
+
+  always_ff @(posedge miss_clk) begin
+    if (!rst_n)
+      miss_count <= 32'd0;
+    else
+      miss_count <= miss_count + 32'd1;
+  end
+
   // address decode
   always_comb begin
     read_data = 32'd0;
@@ -121,6 +149,8 @@
         read_data = counter[3];
       ADDR_PARITY_COUNT:
         read_data = counter[4];
+      ADDR_MISS_COUNT:
+        read_data = miss_count;
       default:
         known = 1'b0;
     endcase
