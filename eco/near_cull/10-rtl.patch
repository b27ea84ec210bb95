diff -uN a/rtl/pcu.sv b/rtl/pcu.sv
--- a/rtl/pcu.sv
+++ b/rtl/pcu.sv
@@ -151,6 +151,7 @@
     logic         out_stall;
     logic         sent;
     logic [1:0]   sent_ctx;
+    logic         near_drop;
 
     // Registers, events and counters
     logic         cnt_tested;
@@ -206,6 +207,7 @@
         .ev_done       (ev_done),
         .ev_error      (ev_error),
         .abort_set     (abort_set),
+        .near_drop     (near_drop),
         .busy          (busy),
         .cfg_take      (cfg_take),
         .cfg_pending   (cfg_pending),
@@ -432,13 +434,15 @@
         .p_valid     (p_valid),
         .p_ctx       (p_ctx),
         .p_splat     (p_splat),
+        .cfg_near    (cfg_near),
         .out_stall   (out_stall),
         .splat_valid (splat_valid),
         .splat_ready (splat_ready),
         .splat_data  (splat_data),
         .sent        (sent),
         .sent_ctx    (sent_ctx),
-        .cnt_splat   (cnt_splat)
+        .cnt_splat   (cnt_splat),
+        .near_drop   (near_drop)
     );
 
 endmodule
diff -uN a/rtl/pcu_out.sv b/rtl/pcu_out.sv
--- a/rtl/pcu_out.sv
+++ b/rtl/pcu_out.sv
@@ -2,6 +2,8 @@
 // splat_ready only enables the head load and the valid and sent flops in the cycle
 // it is sampled. The stall to the projection is registered, so it is raised as soon
 // as the buffer could fill without counting on a transfer at the port.
+// A record whose depth is below NEAR never becomes valid in the buffer. It retires
+// through sent in the first cycle without a transfer at the port.
 
 module pcu_out (
     input  logic         clk,
@@ -11,6 +13,7 @@
     input  logic         p_valid,
     input  logic [1:0]   p_ctx,
     input  logic [191:0] p_splat,
+    input  logic [31:0]  cfg_near,
     output logic         out_stall,
 
     output logic         splat_valid,
@@ -19,7 +22,8 @@
 
     output logic         sent,
     output logic [1:0]   sent_ctx,
-    output logic         cnt_splat
+    output logic         cnt_splat,
+    output logic         near_drop
 );
 
     logic         head_valid;
@@ -32,6 +36,35 @@
     logic head_load;
     logic skid_load;
 
+    // Near-depth cull
+    logic [31:0] depth;
+    logic        depth_zero;
+    logic        near_zero;
+    logic        depth_negative;
+    logic        near_negative;
+    logic        unordered;
+    logic        below_near;
+    logic        keep;
+    logic        drop;
+    logic        drop_wait;
+
+    // Ordered compare, with subnormals read as zero of their sign
+    assign depth          = p_splat[127:96];
+    assign depth_zero     = depth[30:23] == 8'd0;
+    assign near_zero      = cfg_near[30:23] == 8'd0;
+    assign depth_negative = depth[31] & ~depth_zero;
+    assign near_negative  = cfg_near[31] & ~near_zero;
+    assign unordered      = ((depth[30:23] == 8'hFF) && (depth[22:0] != 23'd0))
+                            || ((cfg_near[30:23] == 8'hFF) && (cfg_near[22:0] != 23'd0));
+    assign below_near     = ~unordered
+                            & ((depth_negative & ~near_negative)
+                               | (~depth_negative & ~near_negative & ~near_zero & (depth[30:0] < cfg_near[30:0]))
+                               | (depth_negative & near_negative & (depth[30:0] > cfg_near[30:0])));
+    assign keep           = p_valid & ~below_near;
+    assign drop           = p_valid & below_near;
+
+    // The data entries still load on p_valid, which keeps the compare off the clock
+    // gate enables. A dropped record only lands in an entry that stays invalid.
     assign splat_valid = head_valid & ~rst;
     assign taken       = splat_valid & splat_ready;
     assign head_load   = (~head_valid | taken) & (skid_valid | p_valid);
@@ -44,20 +77,26 @@
             skid_valid <= 1'b0;
             out_stall  <= 1'b0;
             sent       <= 1'b0;
+            drop_wait  <= 1'b0;
+            near_drop  <= 1'b0;
         end else begin
             if (~head_valid | taken) begin
-                head_valid <= skid_valid | p_valid;
-                skid_valid <= skid_valid & p_valid;
+                head_valid <= skid_valid | keep;
+                skid_valid <= skid_valid & keep;
             end else begin
-                skid_valid <= skid_valid | p_valid;
+                skid_valid <= skid_valid | keep;
             end
             out_stall <= (head_valid & skid_valid) | (p_valid & (head_valid | skid_valid));
-            sent      <= taken;
+            sent      <= taken | drop | drop_wait;
+            drop_wait <= (drop | drop_wait) & taken;
+            near_drop <= (drop | drop_wait) & ~taken;
         end
     end
 
+    // A drop that meets a transfer waits. Its context stays on p_ctx until the next
+    // record, at least GAUSS_INTERVAL cycles later.
     always_ff @(posedge clk) begin
-        sent_ctx <= head_ctx;
+        sent_ctx <= taken ? head_ctx : p_ctx;
     end
 
     // Head entry, drives the port
@@ -90,7 +129,7 @@
         skid_ctx  <= p_ctx;
     end
 
-    assign cnt_splat = sent;
+    assign cnt_splat = sent & ~near_drop;
 
     // Port and buffer checks
     property hold_until_taken;
@@ -107,4 +146,7 @@
     assert property (@(posedge clk) disable iff (rst !== 1'b0) p_valid && skid_valid |-> taken)
         else $error("output buffer overflow");
 
+    assert property (@(posedge clk) disable iff (rst !== 1'b0) drop_wait |-> !p_valid && $stable(p_ctx))
+        else $error("dropped record not retired before the next record");
+
 endmodule
diff -uN a/rtl/pcu_regs.sv b/rtl/pcu_regs.sv
--- a/rtl/pcu_regs.sv
+++ b/rtl/pcu_regs.sv
@@ -40,6 +40,7 @@
   input  logic         ev_done,
   input  logic         ev_error,
   input  logic         abort_set,
+  input  logic         near_drop,
   input  logic         busy,
 
   // configuration handshake with traversal
@@ -77,7 +78,7 @@
   localparam int ROW_FIRST = 20;
 
   // STATUS bits from bit 3 up are sticky core flags cleared by writing 1.
-  localparam int STICKY_COUNT = 1;
+  localparam int STICKY_COUNT = 2;
   localparam int STICKY_FIRST = 3;
 
   localparam int COUNTERS = 5;
@@ -599,7 +600,7 @@
   // that cycle survives. The receiving flop also stays clear in the first cycle after a
   // core reset, so that the second half of a pulse that began during the reset does not
   // act as a fresh clear.
-  assign sticky_set = {abort_set};
+  assign sticky_set = {near_drop, abort_set};
 
   always_ff @(posedge core_clk) begin
     core_rst_delayed <= core_rst;
