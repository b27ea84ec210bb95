diff -ruN a/rtl/pcu.sv b/rtl/pcu.sv
--- a/rtl/pcu.sv
+++ b/rtl/pcu.sv
@@ -123,6 +123,7 @@
     logic [3:0]   dec_count;
     logic [3:0]   dec_level;
     logic         dec_drop;
+    logic         stack_near_full;
 
     // Emitted ranges and Gaussians
     logic         emit_valid;
@@ -317,6 +318,7 @@
         .dec_level       (dec_level),
         .dec_drop        (dec_drop),
         .ctx_aborted     (ctx_aborted),
+        .stack_near_full (stack_near_full),
         .gq_free         (gq_free)
     );
 
@@ -353,6 +355,7 @@
         .cfg_far_fx  (cfg_far_fx),
         .cfg_lod     (cfg_lod),
         .ctx_aborted (ctx_aborted),
+        .stack_near_full (stack_near_full),
         .dec_valid   (dec_valid),
         .dec_ctx     (dec_ctx),
         .dec_kind    (dec_kind),
diff -ruN a/rtl/pcu_ntest.sv b/rtl/pcu_ntest.sv
--- a/rtl/pcu_ntest.sv
+++ b/rtl/pcu_ntest.sv
@@ -25,6 +25,7 @@
     input  logic [23:0]  cfg_lod,
 
     input  logic [3:0]   ctx_aborted,
+    input  logic         stack_near_full,
 
     output logic         dec_valid,
     output logic [1:0]   dec_ctx,
@@ -324,18 +325,21 @@
         end
     end
 
-    // Decision. Nodes of a chunk that has aborted are dropped uncounted.
+    // Decision. Nodes of a chunk that has aborted are dropped uncounted. A node that
+    // would descend while the stack is near full is emitted at its own level.
     logic drop;
+    logic fallback;
     logic emit;
     logic descend;
     logic abort;
     logic cull;
 
-    assign drop    = ctx_aborted[node_ctx];
-    assign cull    = wants_cull & ~drop;
-    assign emit    = wants_emit & ~drop;
-    assign descend = wants_descend & ~drop;
-    assign abort   = wants_abort & ~drop;
+    assign drop     = ctx_aborted[node_ctx];
+    assign fallback = wants_descend & stack_near_full;
+    assign cull     = wants_cull & ~drop;
+    assign emit     = (wants_emit | fallback) & ~drop;
+    assign descend  = wants_descend & ~stack_near_full & ~drop;
+    assign abort    = wants_abort & ~drop;
 
     assign dec_valid = outcome_valid;
     assign dec_ctx   = node_ctx;
diff -ruN a/rtl/pcu_trav.sv b/rtl/pcu_trav.sv
--- a/rtl/pcu_trav.sv
+++ b/rtl/pcu_trav.sv
@@ -61,6 +61,7 @@
     input  logic [3:0]  dec_level,
     input  logic        dec_drop,
     output logic [3:0]  ctx_aborted,
+    output logic        stack_near_full,
 
     input  logic [3:0]  gq_free
 );
@@ -184,6 +185,10 @@
     assign dec_half   = stack_live[1] & (stack_ctx[1] == dec_ctx);
     assign push_entry = {dec_first, dec_count, dec_level};
 
+    // Stack-full fallback: with 30 or more of the 32 entries in use, the node test
+    // emits a node that would descend
+    assign stack_near_full = stack_used >= 6'd30;
+
     always_comb begin
         for (int h = 0; h < 2; h++) begin
             decided[h]     = dec_valid & (dec_half == h[0]);
