// Stack bound of the traversal engine, with the invariants that close it
//
// The engine's inputs are free apart from reset and the rules checked by
// pcu_tb_stack_rules, which the proof script turns into assumptions.
module pcu_trav_stack (
    input  logic        clk,
    input  logic        rst,
    input  logic [5:0]  stack_used,
    input  logic [5:0]  used_next,
    input  logic [5:0]  depth       [2],
    input  logic [3:0]  in_flight   [2],
    input  logic [3:0]  in_flight_total,
    input  logic [1:0]  push_stack,
    input  logic [1:0]  start_stack,
    input  logic [1:0]  stack_live,
    input  logic [1:0]  stack_ctx   [2],
    input  logic [3:0]  top_level   [2],
    input  logic [3:0]  top_count   [2],
    input  logic [8:0]  top_first   [2],
    input  logic [16:0] stack_mem   [31],
    input  logic        older,
    input  logic        root_turn,
    input  logic [1:0]  pop_stack,
    input  logic [1:0]  at_limit,
    input  logic        stack_near_full
);

    // Reset in the first cycle
    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    always_comb begin
        if (!started) begin
            assume (rst);
        end
    end

    // Pops since the chunk's start, held at 2. The traversal's own pop count
    // wraps when a chunk's node count moves, which no rule here forbids.
    logic [1:0] pops [2];

    always_ff @(posedge clk) begin
        for (int h = 0; h < 2; h++) begin
            if (start_stack[h]) begin
                pops[h] <= 2'd0;
            end else if (pop_stack[h] && pops[h] < 2'd2) begin
                pops[h] <= pops[h] + 2'd1;
            end
        end
    end

    // Entry levels, bottom first. Half 0 keeps entry i at index i and half 1 at
    // index 30 - i, and each stack's top entry sits in its register.
    logic [3:0] level [2][32];

    always_comb begin
        for (int i = 0; i < 32; i++) begin
            level[0][i] = stack_mem[i < 31 ? i : 0][3:0];
            level[1][i] = stack_mem[i < 31 ? 30 - i : 0][3:0];
            for (int h = 0; h < 2; h++) begin
                if (6'(i) == depth[h] - 6'd1) begin
                    level[h][i] = top_level[h];
                end
            end
        end
    end

    // Nodes in flight, from the rules' record of pops
    logic [4:0]  pending_count;
    logic [3:0]  pending_head;
    logic [1:0]  pending_ctx   [16];
    logic [3:0]  pending_level [16];
    logic [3:0]  pending_age   [16];
    logic [15:0] pending_valid;
    logic [1:0]  pending_half  [16];
    logic [4:0]  pending_of    [2];
    logic [3:0]  head_level;

    assign pending_count = u_stack_rules.pending_count;
    assign pending_head  = u_stack_rules.pending_head;
    assign head_level    = u_stack_rules.head_level;

    always_comb begin
        pending_of[0] = 5'd0;
        pending_of[1] = 5'd0;
        for (int s = 0; s < 16; s++) begin
            pending_ctx[s]   = u_stack_rules.pending_ctx[s];
            pending_level[s] = u_stack_rules.pending_level[s];
            pending_age[s]   = 4'(s) - pending_head;
            pending_valid[s] = 5'(pending_age[s]) < pending_count;
            for (int h = 0; h < 2; h++) begin
                pending_half[s][h] = pending_valid[s] && stack_live[h] && pending_ctx[s] == stack_ctx[h];
                pending_of[h]      = pending_of[h] + 5'(pending_half[s][h]);
            end
        end
    end

    // Main and other stack. The main stack is the older chunk's while it has a
    // range or a node in flight. While the newer chunk has popped at most its
    // root, its one entry or node is the root term of the bound (credit), and
    // the main stack's zone starts at its own 17th entry. Otherwise the other
    // stack's entries come first.
    logic [1:0] active;
    logic       main;
    logic       other;
    logic       credit;
    logic [5:0] offset;
    logic [5:0] load;
    logic [5:0] excess;
    logic [3:0] slope;
    logic       head_main;

    always_comb begin
        for (int h = 0; h < 2; h++) begin
            active[h] = depth[h] != 6'd0 || in_flight[h] != 4'd0;
        end
    end

    assign main      = active[older] ? older : ~older;
    assign other     = ~main;
    assign credit    = active[other] & (pops[other] < 2'd2);
    assign offset    = credit ? 6'd0 : depth[other];
    assign load      = stack_used + 6'(in_flight_total);
    assign slope     = (offset <= 6'd14) ? 4'd13 : 4'd14;
    assign excess    = load - (credit ? depth[other] + 6'(in_flight[other]) : 6'd0);
    assign head_main = stack_live[main] && u_stack_rules.head_ctx == stack_ctx[main];

    logic descend;

    assign descend = push_stack != 2'b00;

    // Properties. The input rules are sampled at the clock edge, so the
    // properties that read inputs are sampled there too, and both fall in the
    // same step of the proof.
    always_ff @(posedge clk) begin
        if (started && !rst) begin
            assert (!((push_stack != 2'b00 || start_stack != 2'b00) && stack_used >= 6'd32));
            assert (used_next <= 6'd32);
`ifdef STACK_FALLBACK
            assert (!(descend && stack_near_full));
`else
            assert (!(descend && stack_used >= 6'd30));
`endif

            // Reach under the rules: a serial descend, and two chunks in traversal
            // with several nodes in flight
            cover (descend && in_flight_total == 4'd1 && stack_used >= 6'd2);
            cover (descend && stack_live == 2'b11 && in_flight_total >= 4'd2);
        end
    end

    // Invariants
    always_comb begin
        if (started && !rst) begin

            // Counts agree with the record of pops
            assert (5'(in_flight_total) == pending_count);
            assert (pending_count <= 5'd15);
            assert (u_stack_rules.pending_tail == pending_head + pending_count[3:0]);
            assert (in_flight_total == in_flight[0] + in_flight[1]);
            assert (5'(in_flight[0]) == pending_of[0]);
            assert (5'(in_flight[1]) == pending_of[1]);
            assert (7'(stack_used) == 7'(depth[0]) + 7'(depth[1]));
            assert (stack_used <= 6'd32);

            // Idle stacks are empty, live ones hold distinct contexts
            for (int h = 0; h < 2; h++) begin
                if (!stack_live[h]) begin
                    assert (depth[h] == 6'd0 && in_flight[h] == 4'd0);
                end
            end
            if (stack_live == 2'b11) begin
                assert (stack_ctx[0] != stack_ctx[1]);
            end

            // Pop count held at 2
            for (int h = 0; h < 2; h++) begin
                if (stack_live[h]) begin
                    assert (pops[h] != 2'd3);
                end
            end

            // Root phase. Before its first pop a chunk holds only its root range,
            // and after it only the root in flight or the root's child range.
            for (int h = 0; h < 2; h++) begin
                if (stack_live[h] && pops[h] == 2'd0) begin
                    assert (depth[h] == 6'd1 && in_flight[h] == 4'd0);
                    assert (top_first[h] == 9'd0 && top_count[h] == 4'd1 && top_level[h] == 4'd0);
                    assert (!at_limit[h]);
                end
                if (stack_live[h] && pops[h] == 2'd1) begin
                    assert (depth[h] + 6'(in_flight[h]) <= 6'd1);
                    assert (depth[h] == 6'd0 || top_level[h] == 4'd1);
                end
            end
            if (root_turn) begin
                assert (stack_live[~older] && pops[~older] == 2'd0);
            end

            // Levels. Only the root is level 0 and only the root's child range
            // level 1, so every entry above the bottom one is level 2 or deeper.
            for (int h = 0; h < 2; h++) begin
                for (int i = 0; i < 32; i++) begin
                    if (6'(i) < depth[h]) begin
                        if (i == 0) begin
                            assert (level[h][i] != 4'd0 || pops[h] == 2'd0);
                        end else begin
                            assert (level[h][i] >= 4'd2);
                        end
                    end
                end
            end
            for (int s = 0; s < 16; s++) begin
                for (int h = 0; h < 2; h++) begin
                    if (pending_half[s][h]) begin
                        assert ((pending_level[s] == 4'd0) == (pops[h] == 2'd1));
                    end
                end
            end

            // Several nodes in flight keep used plus in flight within 16 and the
            // root credit. Beyond that the main stack descends alone, with at
            // most one node in flight, its own or the newer chunk's root.
            if (in_flight_total >= 4'd2) begin
                assert (load <= 6'd16 + 6'(credit));
            end
            if (excess > 6'd16) begin
                assert (in_flight_total <= 4'd1);
                assert (in_flight_total == 4'd0 || head_main || head_level == 4'd0);
            end

            // The newer chunk's entries stay within the zone
            if (active[other]) begin
                assert (depth[other] + 6'(in_flight[other]) <= 6'd15);
            end

            // Serial descent. Counting the other stack's entries first, an entry
            // of the main stack at position p of 16 or more is at level p - 13 or
            // deeper (p - 14 when position 15 is the main stack's bottom, which
            // may be level 1). Each serial push lands one level below the range
            // that its node came from, and the one node in flight is deep enough
            // for its child range to keep the bound.
            for (int i = 0; i < 32; i++) begin
                if (6'(i) < depth[main] && 7'(i) + 7'(offset) >= 7'd16) begin
                    assert (7'(level[main][i]) + 7'(slope) >= 7'(i) + 7'(offset));
                end
            end
            if (in_flight[main] != 4'd0 && 7'(depth[main]) + 7'(offset) >= 7'd16) begin
                assert (in_flight_total == 4'd1 && head_main);
                assert (7'(head_level) + 7'(slope) + 7'd1 >= 7'(depth[main]) + 7'(offset));
            end
        end
    end

endmodule

bind pcu_trav pcu_trav_stack u_stack_proof (
    .clk             (clk),
    .rst             (rst),
    .stack_used      (stack_used),
    .used_next       (used_next),
    .depth           (depth),
    .in_flight       (in_flight),
    .in_flight_total (in_flight_total),
    .push_stack      (push_stack),
    .start_stack     (start_stack),
    .stack_live      (stack_live),
    .stack_ctx       (stack_ctx),
    .top_level       (top_level),
    .top_count       (top_count),
    .top_first       (top_first),
    .stack_mem       (stack_mem),
    .older           (older),
    .root_turn       (root_turn),
    .pop_stack       (pop_stack),
    .at_limit        (at_limit),
`ifdef STACK_FALLBACK
    .stack_near_full (stack_near_full)
`else
    .stack_near_full (1'b0)
`endif
);
