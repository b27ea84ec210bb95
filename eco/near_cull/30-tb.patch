diff -uN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -68,7 +68,8 @@
       "+test=stalls",
       "+test=conflicts",
       "+test=random +seed=1",
-      "+test=fallback"
+      "+test=fallback",
+      "+test=near"
     ]
   },
   "spec": "doc/specification.rst",
diff -uN a/tb/pcu_tb.sv b/tb/pcu_tb.sv
--- a/tb/pcu_tb.sv
+++ b/tb/pcu_tb.sv
@@ -796,6 +796,7 @@
     aborts = line[31];
     fill_aborts = line[30];
     entry = new(chunk, line[6:0], aborts, fill_aborts, sb.epoch);
+    entry.near_drop = line[29];
     for (int i = 0; i < meta[5 + 5 * chunk]; i++)
       entry.expect_splat(0, splat_lines[chunk_first_splat[chunk] + i]);
     entry.tested[0] = meta[6 + 5 * chunk];
@@ -893,7 +894,8 @@
   endtask
 
   // Events: each expectation is 1, 0, or -1 for either
-  task automatic check_events(input int done, input int error, input int taken, input int aborted, input string what);
+  task automatic check_events(input int done, input int error, input int taken, input int aborted, input string what,
+                              input int near = -1);
     logic [31:0] status;
     logic [31:0] events;
     logic [31:0] enable;
@@ -910,6 +912,8 @@
       fail($sformatf("%s: IRQ_STATUS.COMMIT_TAKEN is %b, expected %0d", what, events[IRQ_COMMIT_TAKEN], taken));
     if (aborted >= 0 && status[STATUS_ABORTED] !== aborted[0])
       fail($sformatf("%s: STATUS.ABORTED is %b, expected %0d", what, status[STATUS_ABORTED], aborted));
+    if (near >= 0 && status[STATUS_NEAR_DROP] !== near[0])
+      fail($sformatf("%s: STATUS.NEAR_DROP is %b, expected %0d", what, status[STATUS_NEAR_DROP], near));
     axi_tick();
     axi_tick();
     if (irq !== |(events[2:0] & enable[2:0]))
@@ -918,9 +922,9 @@
 
   task automatic clear_events(input string what);
     reg_write(REG_IRQ_STATUS, 32'h7);
-    reg_write(REG_STATUS, 32'h1 << STATUS_ABORTED);
+    reg_write(REG_STATUS, (32'h1 << STATUS_ABORTED) | (32'h1 << STATUS_NEAR_DROP));
     reg_expect(REG_IRQ_STATUS, 0, 32'hFFFF_FFFF, {what, ", after clearing"});
-    reg_expect(REG_STATUS, 0, 32'h1 << STATUS_ABORTED, {what, ", after clearing"});
+    reg_expect(REG_STATUS, 0, (32'h1 << STATUS_ABORTED) | (32'h1 << STATUS_NEAR_DROP), {what, ", after clearing"});
     axi_tick();
     axi_tick();
     if (irq !== 1'b0)
@@ -979,6 +983,20 @@
     return 0;
   endfunction
 
+  // STATUS.NEAR_DROP after the whole case: 1 when a legal chunk drops, either when only
+  // aborted chunks might
+  function automatic int near_drop_in_case();
+    int outcome;
+    outcome = 0;
+    for (int c = 0; c < chunk_count; c++)
+      if (meta[4 + 5 * c][29]) begin
+        if (!chunk_aborts(c))
+          return 1;
+        outcome = -1;
+      end
+    return outcome;
+  endfunction
+
   // a case from configuration to events, with the port timing chosen by the caller
   task automatic run_case(input string name, input int gap_percent);
     bit aborts;
@@ -991,7 +1009,7 @@
     axi_ready_random = 0;
     check_epoch(name);
     aborts = any_abort_in_case();
-    check_events(1, aborts, second_from >= 0, aborts, name);
+    check_events(1, aborts, second_from >= 0, aborts, name, near_drop_in_case());
     clear_events(name);
   endtask
 
@@ -1139,7 +1157,7 @@
     if (gaussian_interval > real'(limit))
       fail($sformatf("workload: Gaussian interval %0.3f cycles, the limit is %0d for %0d units", gaussian_interval,
                      limit, mac_units));
-    check_events(1, 0, 0, 0, "workload");
+    check_events(1, 0, 0, 0, "workload", 0);
     clear_events("workload");
   endtask
 
@@ -1186,7 +1204,7 @@
                      entry.received));
     if (counts_after[4] - counts_before[4] != 1)
       fail($sformatf("%s: CHUNKS_DONE grew by %0d", what, counts_after[4] - counts_before[4]));
-    check_events(1, entry.aborts, 0, entry.aborts, what);
+    check_events(1, entry.aborts, 0, entry.aborts, what, entry.aborts ? -1 : int'(entry.near_drop));
     clear_events(what);
     entry.closed = 1;
   endtask
@@ -1390,8 +1408,14 @@
     end
     entry = new(index, tag, aborts, fill_abort, sb.epoch);
     foreach (emitted_nodes[n])
-      for (int g = 0; g < own_nodes[emitted_nodes[n]].gauss_count; g++)
-        entry.expect_splat(0, own_splat(tag, own_nodes[emitted_nodes[n]].first_gauss + g));
+      for (int g = 0; g < own_nodes[emitted_nodes[n]].gauss_count; g++) begin
+        splat_t s;
+        s = own_splat(tag, own_nodes[emitted_nodes[n]].first_gauss + g);
+        if (near_dropped(s[127:96], own_near))
+          entry.near_drop = 1;
+        else
+          entry.expect_splat(0, s);
+      end
     entry.tested[0] = tested;
     entry.culled[0] = culled;
     entry.emitted[0] = emitted_nodes.size();
@@ -2588,6 +2612,191 @@
     clear_events("random");
   endtask
 
+  // ---------------------------------------------------------------- near
+  // Near-depth cull. Every case holds the same chunk of twelve depths around its own NEAR, and the
+  // main case (NEAR = 4.0) adds a tree whose Gaussians are all dropped and a chunk in which kept
+  // and dropped Gaussians take turns. Each chunk runs alone first, so that its splats, counters,
+  // events and STATUS.NEAR_DROP are checked on their own, then the main case runs back to back
+  // with splat_ready stalls, so that drops meet transfers at the port.
+  localparam int NEAR_MEET_ROUNDS = 24;
+  localparam int NEAR_MEET_WRITE_DELAY = 16;
+  localparam int NEAR_MEET_SETTLE = 40;
+  localparam int NEAR_RETIRE_ROUNDS = 16;
+
+  function automatic logic [31:0] case_near_value();
+    for (int i = 0; i < cfg_count; i++)
+      if (cfg_lines[i][43:32] == REG_NEAR)
+        return cfg_lines[i][31:0];
+    fail($sformatf("case %s writes no NEAR", case_name));
+    return 32'h0;
+  endfunction
+
+  // The model's splats against the rule, and the depths that the main case must keep
+  function automatic void near_case_check();
+    logic [31:0] near;
+    logic [31:0] wanted [4];
+    bit found [4];
+    near = case_near_value();
+    wanted = '{near, near + 32'd1, 32'h7F80_0000, FP32_NAN};
+    foreach (found[k])
+      found[k] = 0;
+    for (int i = 0; i < splat_count; i++) begin
+      if (near_dropped(splat_lines[i][127:96], near))
+        fail($sformatf("case %s expects a splat that NEAR %h drops: %s", case_name, near, splat_text(splat_lines[i])));
+      if (i < meta[5])
+        foreach (wanted[k])
+          if (splat_lines[i][127:96] === wanted[k])
+            found[k] = 1;
+    end
+    if (case_name == "near" && !(found[0] && found[1] && found[2] && found[3]))
+      fail($sformatf("case near: chunk 0 lacks a kept depth of NEAR, NEAR plus one unit, +infinity or NaN (%b%b%b%b)",
+                     found[0], found[1], found[2], found[3]));
+    if (case_name == "near" && (chunk_count < 2 || meta[10] != 0 || !meta[9][29] || meta[13] == 0))
+      fail("case near: chunk 1 is not an emitted tree whose every Gaussian is dropped");
+  endfunction
+
+  // The main case's last chunk is two kept Gaussians and a dropped one. With splat_ready low
+  // the two fill the output buffer and the pipeline holds the third. splat_ready then rises one
+  // core cycle later in each round against a W1C clear of STATUS.NEAR_DROP, so the drop falls
+  // before the clear, in each core cycle of it and after it. As for ABORTED, the outcome must
+  // follow one order: cleared while the drop comes before the clear, set from the first offset
+  // that keeps it on.
+  task automatic near_meet();
+    int offsets [$];
+    bit outcomes [$];
+    int step;
+    load_case("near_meet");
+    configure(0);
+    clear_events("near meet, after the commit");
+    for (int round = 0; round < NEAR_MEET_ROUNDS; round++) begin
+      string what;
+      chunk_expect entry;
+      longint unsigned write_cycle;
+      longint unsigned ready_cycle;
+      longint unsigned start;
+      logic [31:0] status;
+      int done_before;
+      bit interrupted;
+      done_before = sb.live_in_epoch();
+      entry = expect_chunk(0);
+      ready_mode = READY_LOW;
+      send_beats(chunk_first_beat[0], chunk_beats[0], 0, interrupted);
+      start = core_cycle;
+      while (splat_valid !== 1'b1 && core_cycle - start < DONE_TIMEOUT)
+        core_wait(1);
+      core_wait(NEAR_MEET_SETTLE);
+      reg_read(REG_STATUS, status);
+      if (status[STATUS_NEAR_DROP] !== 1'b0)
+        fail("near meet: STATUS.NEAR_DROP set while the output buffer held the pipeline");
+      axi_tick();
+      fork
+        begin
+          core_wait(NEAR_MEET_WRITE_DELAY);
+          reg_write(REG_STATUS, 32'h1 << STATUS_NEAR_DROP);
+        end
+        begin
+          @(posedge axi_clk iff (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1));
+          write_cycle = core_cycle;
+        end
+        begin
+          core_wait(round);
+          #(half_period / 2.0);
+          ready_mode = READY_HIGH;
+        end
+        begin
+          @(posedge core_clk iff (splat_valid === 1'b1 && splat_ready === 1'b1));
+          ready_cycle = core_cycle;
+        end
+      join
+      what = $sformatf("near meet, splat_ready up %0d core cycles after the NEAR_DROP clear's AW handshake",
+                       longint'(ready_cycle) - longint'(write_cycle));
+      wait_chunks_done(done_before + 1, what);
+      reg_read(REG_STATUS, status);
+      offsets.push_back(int'(longint'(ready_cycle) - longint'(write_cycle)));
+      outcomes.push_back(status[STATUS_NEAR_DROP]);
+      note($sformatf("%s: NEAR_DROP reads %b", what, status[STATUS_NEAR_DROP]));
+      if (!entry.complete())
+        fail($sformatf("%s: %0d of %0d splats", what, entry.received, entry.expected[0]));
+      check_events(1, 0, 0, 0, what);
+      clear_events(what);
+      entry.closed = 1;
+    end
+
+    // The second chunk's kept Gaussian waits at the port, and splat_ready rises one core cycle
+    // later in each round, so that the drop behind it falls before, with and after its transfer.
+    // The chunk must complete in every round.
+    for (int round = 0; round < NEAR_RETIRE_ROUNDS; round++) begin
+      string what;
+      chunk_expect entry;
+      longint unsigned start;
+      int done_before;
+      bit interrupted;
+      what = $sformatf("near meet, a drop behind a splat taken %0d core cycles after it is offered", round);
+      done_before = sb.live_in_epoch();
+      entry = expect_chunk(1);
+      ready_mode = READY_LOW;
+      send_beats(chunk_first_beat[1], chunk_beats[1], 0, interrupted);
+      start = core_cycle;
+      while (splat_valid !== 1'b1 && core_cycle - start < DONE_TIMEOUT)
+        core_wait(1);
+      core_wait(round);
+      #(half_period / 2.0);
+      ready_mode = READY_HIGH;
+      wait_chunks_done(done_before + 1, what);
+      if (!entry.complete())
+        fail($sformatf("%s: %0d of %0d splats", what, entry.received, entry.expected[0]));
+      check_events(1, 0, 0, 0, what, 1);
+      clear_events(what);
+      entry.closed = 1;
+    end
+
+    step = -1;
+    foreach (outcomes[i]) begin
+      if (i > 0 && offsets[i] != offsets[i - 1] + 1)
+        fail($sformatf("near meet: offsets %0d and %0d are not one core cycle apart", offsets[i - 1], offsets[i]));
+      if (outcomes[i] && step < 0)
+        step = i;
+      if (!outcomes[i] && step >= 0)
+        fail($sformatf("near meet: NEAR_DROP cleared at offset %0d, but set at offset %0d", offsets[i], offsets[step]));
+    end
+    if (step < 2 || step > NEAR_MEET_ROUNDS - 3)
+      fail($sformatf("near meet: the sweep does not cover the clear (first offset kept set: %0d)",
+                     step < 0 ? 999 : offsets[step]));
+    else
+      note($sformatf("near meet: splat_ready up %0d core cycles or later after the clear's AW handshake leaves NEAR_DROP set",
+                     offsets[step]));
+  endtask
+
+  task automatic test_near();
+    string names [$];
+    names = '{"near", "near_zero", "near_minus_zero", "near_negative", "near_nan", "near_minus_nan", "near_subnormal"};
+    foreach (names[n]) begin
+      load_case(names[n]);
+      near_case_check();
+      configure(0);
+      clear_events({names[n], ", after the commit"});
+      reg_write(REG_IRQ_ENABLE, 32'h7);
+      for (int c = 0; c < chunk_count; c++)
+        run_alone(expect_chunk(c), chunk_first_beat[c], chunk_beats[c],
+                  $sformatf("%s chunk %0d (tag %0d, NEAR %h)", names[n], c, meta[4 + 5 * c][6:0], case_near_value()));
+    end
+    check_epoch("near, one chunk at a time");
+
+    load_case("near");
+    configure(0);
+    clear_events("near, back to back, after the commit");
+    ready_mode = READY_RANDOM;
+    ready_percent = 40;
+    stream_case(0, "near, back to back");
+    ready_mode = READY_HIGH;
+    check_epoch("near, back to back");
+    check_events(1, 0, 0, 0, "near, back to back", 1);
+    clear_events("near, back to back");
+
+    near_meet();
+    check_epoch("near, drops meeting a clear");
+  endtask
+
   // One process per test keeps the code of each test in a function of its own
   bit test_go = 0;
   bit test_done = 0;
@@ -2666,9 +2875,17 @@
 
   initial begin
     wait (test_go);
+    if (test_name == "near") begin
+      test_near();
+      test_done = 1;
+    end
+  end
+
+  initial begin
+    wait (test_go);
     if (test_name != "workload" && test_name != "trees" && test_name != "config" && test_name != "resets"
         && test_name != "arith" && test_name != "stalls" && test_name != "conflicts" && test_name != "random"
-        && test_name != "fallback")
+        && test_name != "fallback" && test_name != "near")
       hang($sformatf("unknown test %s", test_name));
   end
 
diff -uN a/tb/pcu_tb_pkg.sv b/tb/pcu_tb_pkg.sv
--- a/tb/pcu_tb_pkg.sv
+++ b/tb/pcu_tb_pkg.sv
@@ -24,6 +24,7 @@
   localparam int STATUS_COMMIT_PENDING = 1;
   localparam int STATUS_BUSY           = 2;
   localparam int STATUS_ABORTED        = 3;
+  localparam int STATUS_NEAR_DROP      = 4;
 
   localparam int IRQ_CHUNK_DONE   = 0;
   localparam int IRQ_CHUNK_ERROR  = 1;
@@ -67,6 +68,26 @@
     return 0;
   endfunction
 
+  // Near-depth cull: w below NEAR as an ordered compare, with subnormals read as zero, so a
+  // NaN on either side drops nothing and the two zeros are equal.
+  function automatic bit near_dropped(logic [31:0] w, logic [31:0] near);
+    bit w_negative;
+    bit near_negative;
+    logic [30:0] w_magnitude;
+    logic [30:0] near_magnitude;
+    w_magnitude = w[30:23] == 8'h00 ? 31'd0 : w[30:0];
+    near_magnitude = near[30:23] == 8'h00 ? 31'd0 : near[30:0];
+    w_negative = w[31] && w_magnitude != 0;
+    near_negative = near[31] && near_magnitude != 0;
+    if ((w[30:23] == 8'hFF && w[22:0] != 0) || (near[30:23] == 8'hFF && near[22:0] != 0))
+      return 0;
+    if (w_negative != near_negative)
+      return w_negative;
+    if (w_negative)
+      return w_magnitude > near_magnitude;
+    return w_magnitude < near_magnitude;
+  endfunction
+
   function automatic string splat_text(splat_t s);
     return $sformatf("tag %0d gaussian %0d box x %0d..%0d y %0d..%0d pixel %h,%h depth %h conic %h,%h,%h opacity %h",
                      s[15:9], s[8:0], s[23:16], s[39:32], s[31:24], s[47:40], s[71:48], s[95:72],
@@ -79,6 +100,7 @@
     bit [6:0] tag;
     bit aborts;
     bit fill_abort;
+    bit near_drop;
     int settings;
     int choice;
     int epoch;
@@ -97,6 +119,7 @@
       tag = chunk_tag;
       aborts = chunk_aborts;
       fill_abort = chunk_fill_aborts;
+      near_drop = 0;
       epoch = chunk_epoch;
       settings = 1;
       choice = -1;
diff -uN a/tests/bench/run.sh b/tests/bench/run.sh
--- a/tests/bench/run.sh
+++ b/tests/bench/run.sh
@@ -16,7 +16,7 @@
 done
 shift $((OPTIND - 1))
 if [ $# -eq 0 ]; then
-    set -- workload trees config resets arith stalls conflicts "random +seed=1" fallback
+    set -- workload trees config resets arith stalls conflicts "random +seed=1" fallback near
 fi
 
 mkdir -p "$out/logs"
diff -uN a/tests/unit/out_tb.sv b/tests/unit/out_tb.sv
--- a/tests/unit/out_tb.sv
+++ b/tests/unit/out_tb.sv
@@ -15,6 +15,8 @@
     logic         sent;
     logic [1:0]   sent_ctx;
     logic         cnt_splat;
+    logic [31:0]  cfg_near = 32'h4080_0000;
+    logic         near_drop;
 
     always #0.625 clk = ~clk;
 
@@ -25,13 +27,15 @@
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
 
     // Scoreboard
@@ -48,6 +52,37 @@
     logic [191:0] last_data = '0;
     logic         taken_before = 1'b0;
     logic [1:0]   taken_ctx = 2'd0;
+    logic [1:0]   drop_ctx [$];
+    int           dropped = 0;
+    int           drop_retired = 0;
+    int           drop_wait_seen = 0;
+
+    // Near-depth cull: w below NEAR, ordered, with subnormals read as zero
+    function automatic bit near_dropped(logic [31:0] w, logic [31:0] near);
+        logic [30:0] w_magnitude;
+        logic [30:0] near_magnitude;
+        w_magnitude = w[30:23] == 8'h00 ? 31'd0 : w[30:0];
+        near_magnitude = near[30:23] == 8'h00 ? 31'd0 : near[30:0];
+        if ((w[30:23] == 8'hFF && w[22:0] != 23'd0) || (near[30:23] == 8'hFF && near[22:0] != 23'd0)) begin
+            return 1'b0;
+        end
+        if ((w[31] && w_magnitude != 0) != (near[31] && near_magnitude != 0)) begin
+            return w[31] && w_magnitude != 0;
+        end
+        return (w[31] && w_magnitude != 0) ? w_magnitude > near_magnitude : w_magnitude < near_magnitude;
+    endfunction
+
+    function automatic logic [31:0] random_depth();
+        case ($urandom % 7)
+            0: return $urandom;
+            1: return cfg_near + 32'($signed(3'($urandom)) );
+            2: return {$urandom % 2 == 0, 31'd0};
+            3: return {$urandom % 2 == 0, 31'h7F80_0000};
+            4: return {1'b0, 8'hFF, 23'($urandom | 1)};
+            5: return {1'b0, 8'($urandom % 256), 23'($urandom)};
+            default: return 32'h4100_0000 + ($urandom % 32'h0100_0000);
+        endcase
+    endfunction
 
     task automatic fail(input string text);
         errors++;
@@ -63,6 +98,7 @@
             end
             last_valid   <= 1'b0;
             taken_before <= 1'b0;
+            drop_ctx.delete();
         end else begin
             if (last_valid && !last_ready) begin
                 if (!splat_valid) begin
@@ -72,15 +108,30 @@
                 end
             end
 
-            if (sent !== taken_before) begin
-                fail("sent pulse does not follow the transfer");
-            end else if (sent && sent_ctx !== taken_ctx) begin
+            // A drop retires through sent in a cycle without a transfer's pulse
+            if (sent !== (taken_before || near_drop) || (taken_before && near_drop)) begin
+                fail("sent pulse does not follow the transfers and drops");
+            end else if (taken_before && sent_ctx !== taken_ctx) begin
                 fail("sent context wrong");
             end
-            if (cnt_splat !== sent) begin
-                fail("splat counter pulse differs from sent");
+            if (near_drop) begin
+                if (drop_ctx.size() == 0) begin
+                    fail("drop retired with none pending");
+                end else begin
+                    if (sent_ctx !== drop_ctx[0]) begin
+                        fail("dropped record retired with the wrong context");
+                    end
+                    void'(drop_ctx.pop_front());
+                end
+                drop_retired++;
+            end
+            if (drop_ctx.size() > 0 && taken_before) begin
+                drop_wait_seen++;
+            end
+            if (cnt_splat !== (taken_before && !near_drop)) begin
+                fail("splat counter pulse differs from the transfers");
             end
-            if (sent) begin
+            if (sent && !near_drop) begin
                 sent_count++;
             end
 
@@ -98,7 +149,11 @@
                 received++;
             end
 
-            if (p_valid) begin
+            if (p_valid && near_dropped(p_splat[127:96], cfg_near)) begin
+                drop_ctx.push_back(p_ctx);
+                dropped++;
+                offered++;
+            end else if (p_valid) begin
                 expected.push_back(p_splat);
                 expected_ctx.push_back(p_ctx);
                 offered++;
@@ -127,16 +182,24 @@
         taken_last <= splat_valid && splat_ready;
     end
 
-    // Source: a projection stage that respects the stall
+    // Source: a projection stage that respects the stall. Like the projection, whose records
+    // are at least GAUSS_INTERVAL - 1 cycles apart, it offers nothing in the four cycles after a
+    // record that is dropped, while the drop may still wait for its retire.
     int rate = 70;
+    int holdoff = 0;
+    bit kept_only = 1'b0;
 
     always @(negedge clk) begin
-        if (!rst && (!out_stall || inject != 0) && ($urandom % 100) < rate) begin
+        logic [31:0] depth;
+        depth = kept_only ? 32'h4100_0000 + ($urandom % 32'h0100_0000) : random_depth();
+        if (!rst && (!out_stall || inject != 0) && holdoff == 0 && ($urandom % 100) < rate) begin
             p_valid <= 1'b1;
             p_ctx   <= 2'($urandom);
-            p_splat <= {$urandom, $urandom, $urandom, $urandom, $urandom, 32'(offered + 1)};
+            p_splat <= {$urandom, $urandom, depth, $urandom, $urandom, 32'(offered + 1)};
+            holdoff <= near_dropped(depth, cfg_near) ? 4 : 0;
         end else begin
             p_valid <= 1'b0;
+            holdoff <= holdoff > 0 ? holdoff - 1 : 0;
         end
     end
 
@@ -152,8 +215,14 @@
         if (expected.size() != 0) begin
             fail($sformatf("%0d splats never left the buffer", expected.size()));
         end
+        if (drop_ctx.size() != 0) begin
+            fail($sformatf("%0d dropped records never retired", drop_ctx.size()));
+        end
     endtask
 
+    logic [31:0] nears [6] = '{32'h4080_0000, 32'h0000_0000, 32'h8000_0000, 32'hBF80_0000, 32'h7FC0_0000,
+                               32'h7F80_0000};
+
     initial begin
         int cycles_at_full;
         void'($value$plusargs("inject=%d", inject));
@@ -162,18 +231,25 @@
         @(negedge clk);
         rst = 1'b0;
 
-        // Random and adversarial ready patterns
+        // Random and adversarial ready patterns, each under every kind of NEAR
         for (int m = 0; m < 4; m++) begin
             mode = m;
-            rate = 70;
-            repeat (3000) @(posedge clk);
-            drain();
-            $display("out_tb: mode %0d offered %0d received %0d", m, offered, received);
+            foreach (nears[k]) begin
+                @(negedge clk);
+                cfg_near = nears[k];
+                rate = 70;
+                repeat (1000) @(posedge clk);
+                drain();
+            end
+            $display("out_tb: mode %0d offered %0d received %0d dropped %0d", m, offered, received, dropped);
         end
+        @(negedge clk);
+        cfg_near = 32'h4080_0000;
 
         // Full rate with ready held high: every other cycle at least
         mode = 3;
         rate = 100;
+        kept_only = 1'b1;
         cycles_at_full = offered;
         repeat (1000) @(posedge clk);
         cycles_at_full = offered - cycles_at_full;
@@ -181,6 +257,7 @@
         if (cycles_at_full < 490) begin
             fail($sformatf("only %0d splats in 1000 cycles with ready high", cycles_at_full));
         end
+        kept_only = 1'b0;
 
         // Reset in mid-traffic drops the buffer and the port valid at once
         mode = 2;
@@ -208,7 +285,11 @@
         if (sent_count != received) begin
             fail($sformatf("sent pulses %0d for %0d transfers", sent_count, received));
         end
-        $display("out_tb: %0d splats offered, %0d received, %0d errors", offered, received, errors);
+        if (drop_wait_seen == 0) begin
+            fail("no drop met a transfer");
+        end
+        $display("out_tb: %0d splats offered, %0d received, %0d dropped, %0d retired, %0d cycles a drop waited",
+                 offered, received, dropped, drop_retired, drop_wait_seen);
         if (errors == 0) begin
             $display("BENCH PASS");
         end else begin
diff -uN a/tests/unit/regs_tb.sv b/tests/unit/regs_tb.sv
--- a/tests/unit/regs_tb.sv
+++ b/tests/unit/regs_tb.sv
@@ -54,6 +54,7 @@
   logic         ev_done = 1'b0;
   logic         ev_error = 1'b0;
   logic         abort_set = 1'b0;
+  logic         near_drop = 1'b0;
   logic         busy = 1'b0;
   logic         cfg_take;
   logic         cfg_pending;
@@ -205,6 +206,7 @@
     end
     model_status[0] = 1'b0;
     model_status[3] = 1'b0;
+    model_status[4] = 1'b0;
   endtask
 
   initial begin
@@ -275,6 +277,9 @@
         if (strobe[0] && data[3]) begin
           model_status[3] = 1'b0;
         end
+        if (strobe[0] && data[4]) begin
+          model_status[4] = 1'b0;
+        end
       end
       10'h002: begin
         if (strobe[0]) begin
@@ -717,6 +722,16 @@
     abort_set <= 1'b0;
   endtask
 
+  longint near_time = 0;
+
+  task automatic pulse_near();
+    core_tick();
+    near_time = $time - 1;
+    near_drop <= 1'b1;
+    core_tick();
+    near_drop <= 1'b0;
+  endtask
+
   // Waits for the next core edge in the given phase (0: rising with axi_clk, 1: between).
   task automatic core_phase(input int phase);
     @(posedge core_clk);
@@ -1188,6 +1203,55 @@
     end
     volatile_status = 1'b0;
     model_status[3] = 1'b0;
+    read_expect(ADDR_STATUS, 32'd0, "STATUS after the abort race");
+
+    // NEAR_DROP: its own W1C bit beside ABORTED, through the same clear crossing
+    pulse_near();
+    core_idle(3);
+    model_status[4] = 1'b1;
+    read_expect(ADDR_STATUS, model_status, "STATUS.NEAR_DROP");
+    write(ADDR_STATUS, 32'h0000_0008);
+    read_expect(ADDR_STATUS, model_status, "NEAR_DROP kept by a clear of ABORTED");
+    pulse_abort();
+    core_idle(3);
+    model_status[3] = 1'b1;
+    write(ADDR_STATUS, 32'h0000_0010);
+    model_status[4] = 1'b0;
+    read_expect(ADDR_STATUS, model_status, "ABORTED kept by a clear of NEAR_DROP");
+    write(ADDR_STATUS, 32'h0000_0018);
+    model_status[3] = 1'b0;
+    read_expect(ADDR_STATUS, 32'd0, "both flags cleared");
+    volatile_status = 1'b1;
+    begin
+      bit seen_set;
+      bit seen_clear;
+      seen_set = 1'b0;
+      seen_clear = 1'b0;
+      for (int offset = 0; offset < 16; offset++) begin
+        fork
+          begin
+            axi_idle(4);
+            issue(1'b1, ADDR_STATUS, 32'h10, 4'h1, 1'b0, 12'd0, resp[0]);
+          end
+          begin
+            core_idle(offset);
+            pulse_near();
+          end
+        join
+        wait_responses();
+        core_idle(4);
+        read_word(ADDR_STATUS, data);
+        expect_equal(32'(data[4]), 32'(near_time >= status_write_time + 3750),
+                     $sformatf("near drop %0d ps from its clear", near_time - status_write_time));
+        seen_set |= data[4];
+        seen_clear |= !data[4];
+        write(ADDR_STATUS, 32'h10);
+      end
+      if (!seen_set || !seen_clear) begin
+        fail("near drop race did not reach both outcomes");
+      end
+    end
+    volatile_status = 1'b0;
     read_expect(ADDR_STATUS, 32'd0, "STATUS at the end");
   endtask
 
