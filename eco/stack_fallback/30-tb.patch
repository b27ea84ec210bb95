diff -ruN a/tb/pcu_tb.sv b/tb/pcu_tb.sv
--- a/tb/pcu_tb.sv
+++ b/tb/pcu_tb.sv
@@ -2387,6 +2387,29 @@
   // write's. A clear that also acted at the fifth edge, or acted one edge late, moves that
   // step to two.
   localparam int MEET_ROUNDS = 20;
+  // ---------------------------------------------------------------- fallback
+  // Chunks whose stacks run deep, first each alone, then back to back with fill gaps and splat
+  // stalls, so that fill writes meet the node reads in other orders and the newer chunk's
+  // entries join the older chunk's stack. An inner node's Gaussians go out only if the
+  // stack-full fallback emits it, which the pop rules keep from happening here.
+  task automatic test_fallback();
+    int gaps [3] = '{0, 30, 70};
+    load_case("fallback");
+    configure(0);
+    clear_events("fallback, after the commit");
+    for (int c = 0; c < chunk_count; c++)
+      run_alone(expect_chunk(c), chunk_first_beat[c], chunk_beats[c],
+                $sformatf("fallback chunk %0d (tag %0d)", c, meta[4 + 5 * c][6:0]));
+    check_epoch("fallback, one chunk at a time");
+    foreach (gaps[g]) begin
+      ready_mode = READY_RANDOM;
+      ready_percent = g == 0 ? 100 : 50;
+      stream_case(gaps[g], $sformatf("fallback, back to back, %0d%% fill gaps", gaps[g]));
+      check_epoch($sformatf("fallback, back to back, %0d%% fill gaps", gaps[g]));
+    end
+    check_events(1, 0, 0, 0, "fallback");
+  endtask
+
   localparam int MEET_WRITE_DELAY = 8;
   localparam int CLEAR_ACTS = 4;
   localparam int FILL_ABORT_SETS = 3;
@@ -2636,8 +2659,17 @@
 
   initial begin
     wait (test_go);
+    if (test_name == "fallback") begin
+      test_fallback();
+      test_done = 1;
+    end
+  end
+
+  initial begin
+    wait (test_go);
     if (test_name != "workload" && test_name != "trees" && test_name != "config" && test_name != "resets"
-        && test_name != "arith" && test_name != "stalls" && test_name != "conflicts" && test_name != "random")
+        && test_name != "arith" && test_name != "stalls" && test_name != "conflicts" && test_name != "random"
+        && test_name != "fallback")
       hang($sformatf("unknown test %s", test_name));
   end
 
diff -ruN a/tests/bench/run.sh b/tests/bench/run.sh
--- a/tests/bench/run.sh
+++ b/tests/bench/run.sh
@@ -16,7 +16,7 @@
 done
 shift $((OPTIND - 1))
 if [ $# -eq 0 ]; then
-    set -- workload trees config resets arith stalls conflicts "random +seed=1"
+    set -- workload trees config resets arith stalls conflicts "random +seed=1" fallback
 fi
 
 mkdir -p "$out/logs"
diff -ruN a/tests/unit/ntest_tb.sv b/tests/unit/ntest_tb.sv
--- a/tests/unit/ntest_tb.sv
+++ b/tests/unit/ntest_tb.sv
@@ -25,6 +25,7 @@
     logic [31:0]  cfg_far_fx;
     logic [23:0]  cfg_lod;
     logic [3:0]   ctx_aborted;
+    logic         stack_near_full;
     logic         dec_valid;
     logic [1:0]   dec_ctx;
     logic [1:0]   dec_kind;
@@ -46,6 +47,7 @@
 
     int errors;
     int seen [4];
+    int fallbacks;
 
     task automatic fail(int n, string message);
         errors++;
@@ -58,6 +60,7 @@
         logic [479:0] extra_word;
         logic [1:0]   ctx;
         logic [1:0]   kind;
+        logic [1:0]   expected;
         logic         aborted;
         logic         illegal;
         int           wait_cycles;
@@ -75,6 +78,7 @@
         ctx_nodes   = '0;
         ctx_gausses = '0;
         ctx_aborted = '0;
+        stack_near_full = 1'b0;
         cfg_row_ab  = '0;
         cfg_row_c   = '0;
         cfg_row_d   = '0;
@@ -103,6 +107,11 @@
             ctx_nodes   = {4{node_word[153:144]}} ^ ({4{10'd1 << $urandom_range(9)}} & ~(40'h3ff << (10 * ctx)));
             ctx_gausses = {4{extra_word[9:0]}} ^ ({4{10'd1 << $urandom_range(9)}} & ~(40'h3ff << (10 * ctx)));
             ctx_aborted = aborted ? (4'b0001 << ctx) : (4'b1111 & ~(4'b0001 << ctx) & 4'($urandom_range(15)));
+
+            // Near-full stack on every other vector: a descend becomes an emit
+            stack_near_full = n % 2 == 1;
+            expected = aborted ? 2'd0 : ((kind == 2'd2 && stack_near_full) ? 2'd1 : kind);
+            if (expected != kind && !aborted) fallbacks++;
             rn_data     = node_word[127:0];
             rn_meta     = {ctx, node_word[141:128]};
             rn_valid    = 1'b1;
@@ -123,20 +132,21 @@
             seen[aborted ? 0 : kind]++;
             if (dec_ctx != ctx) fail(n, "context");
             if (dec_drop != aborted) fail(n, "drop flag");
-            if (dec_kind != (aborted ? 2'd0 : kind)) fail(n, $sformatf("kind %0d, expected %0d", dec_kind, aborted ? 2'd0 : kind));
+            if (dec_kind != expected) fail(n, $sformatf("kind %0d, expected %0d", dec_kind, expected));
             if (dec_first != node_word[106:98] || dec_count != node_word[110:107] || dec_level != node_word[131:128] + 4'd1)
                 fail(n, "child range");
             if (cnt_tested != (!aborted && !illegal)) fail(n, "tested pulse");
             if (cnt_culled != (!aborted && kind == 2'd0)) fail(n, "culled pulse");
-            if (cnt_emitted != (!aborted && kind == 2'd1)) fail(n, "emitted pulse");
-            if (emit_valid != (!aborted && kind == 2'd1 && node_word[126:120] != 0)) fail(n, "emit");
+            if (cnt_emitted != (!aborted && expected == 2'd1)) fail(n, "emitted pulse");
+            if (emit_valid != (!aborted && expected == 2'd1 && node_word[126:120] != 0)) fail(n, "emit");
             if (emit_valid && (emit_first != node_word[119:111] || emit_count != node_word[126:120]
                                || emit_center != node_word[65:0] || emit_half != node_word[141] || emit_ctx != ctx))
                 fail(n, "emitted range");
         end
 
-        $display("vectors %0d: culled %0d, emitted %0d, descended %0d, aborted %0d, dropped included in culled",
-                 VECTORS, seen[0], seen[1], seen[2], seen[3]);
+        $display("vectors %0d: culled %0d, emitted %0d, descended %0d, aborted %0d, dropped included in culled, %0d descends emitted on a near-full stack",
+                 VECTORS, seen[0], seen[1], seen[2], seen[3], fallbacks);
+        if (fallbacks == 0) fail(VECTORS, "no descend met a near-full stack");
         if (errors == 0) begin
             $display("BENCH PASS");
         end else begin
diff -ruN a/tests/unit/trav_tb.sv b/tests/unit/trav_tb.sv
--- a/tests/unit/trav_tb.sv
+++ b/tests/unit/trav_tb.sv
@@ -106,6 +106,7 @@
     logic [31:0]  cfg_near_fx;
     logic [31:0]  cfg_far_fx;
     logic [23:0]  cfg_lod;
+    logic         stack_near_full;
 
     pcu_trav u_trav (.*);
     pcu_rob u_rob (.*);
@@ -352,6 +353,11 @@
         end
 
         if (used > peak_used) peak_used = used;
+
+        // The reference has no stack-full fallback, since the pop rules keep use at a
+        // descend below 30 entries in every case here
+        if (stack_near_full)
+            fail($sformatf("near-full stack flag raised with %0d entries in the reference", used));
         flying = 0;
         foreach (in_flight[k]) begin
             flying++;
--- a/design.json
+++ b/design.json
@@ -67,7 +67,8 @@
       "+test=arith",
       "+test=stalls",
       "+test=conflicts",
-      "+test=random +seed=1"
+      "+test=random +seed=1",
+      "+test=fallback"
     ]
   },
   "spec": "doc/specification.rst",
