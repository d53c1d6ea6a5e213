--- a/rtl/hje.sv
+++ b/rtl/hje.sv
@@ -60,6 +60,7 @@
   logic                                  inject_taken;
   logic                                  count_op;
   logic                                  count_result;
+  logic                                  count_miss;
   logic                                  count_hazard;
   logic                                  count_full;
   logic [1:0]                            count_parity;
@@ -214,7 +215,8 @@
     .count_result(count_result),
     .count_hazard(count_hazard),
     .count_full(count_full),
-    .count_parity(count_parity)
+    .count_parity(count_parity),
+    .count_miss(count_miss)
   );
 
   // table initialization
@@ -437,7 +439,8 @@
     .res_tready(res_tready),
     .res_tdata(res_tdata),
     .res_tlast(res_tlast),
-    .count_result(count_result)
+    .count_result(count_result),
+    .count_miss(count_miss)
   );
 
 endmodule
--- a/rtl/hje_egress.sv
+++ b/rtl/hje_egress.sv
@@ -14,7 +14,8 @@
   input  logic                           res_tready,
   output logic [127:0]                   res_tdata,
   output logic                           res_tlast,
-  output logic                           count_result
+  output logic                           count_result,
+  output logic                           count_miss
 );
 
   localparam int DEPTH = 4;
@@ -69,8 +70,10 @@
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
@@ -39,8 +40,9 @@
   localparam logic [7:0] ADDR_HAZARD_COUNT = 8'h12;
   localparam logic [7:0] ADDR_FULL_COUNT   = 8'h13;
   localparam logic [7:0] ADDR_PARITY_COUNT = 8'h14;
+  localparam logic [7:0] ADDR_MISS_COUNT   = 8'h15;
 
-  localparam int NUM_COUNTERS = 5;
+  localparam int NUM_COUNTERS = 6;
 
   logic [1:0]  event_count [NUM_COUNTERS];
   logic [1:0]  increment [NUM_COUNTERS];
@@ -57,6 +59,7 @@
   assign event_count[2] = {1'b0, count_hazard};
   assign event_count[3] = {1'b0, count_full};
   assign event_count[4] = count_parity;
+  assign event_count[5] = {1'b0, count_miss};
 
   // events are registered first to keep their sources off the counter gates
   always_ff @(posedge clk) begin
@@ -121,6 +124,8 @@
         read_data = counter[3];
       ADDR_PARITY_COUNT:
         read_data = counter[4];
+      ADDR_MISS_COUNT:
+        read_data = counter[5];
       default:
         known = 1'b0;
     endcase
