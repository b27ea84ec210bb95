// Traversal engine: child-range stack, node pops and per-bank node read queues.
// Two stacks share one storage, half 0 growing up from entry 0 and half 1 down from
// the last entry, each with its own count and top-of-stack register, so a push and a
// pop of the same stack complete in one cycle. Every stack holds the ranges of the one
// chunk traversing that half. A pop takes the next node of the older chunk's top range
// and queues its read at the node's bank; the newer chunk pops only when the older
// chunk's stack is empty, except for its root, which takes the first pop after it
// starts. A chunk pops at most as many nodes as its header counts: a
// chunk with a range left after that many pops shares children between parents, and
// it aborts instead of being traversed once per path.
//
// Traversal loop, counted from the pop cycle (no bank conflict):
//   0  pop, read queued at its bank, reorder-buffer slot allocated
//   1  queue head requests and is granted, macro access
//   2  macro read, bank data register loaded
//   3  bank data register, reorder-buffer slot written
//   4  reorder-buffer head into the node test (range checks, radius and error)
//   5  plane and depth terms in x, error times LOD_SCALE low byte
//   6  terms in y, next byte
//   7  terms in z, last byte
//   8  plane, near, far and error compares
//   9  decision and push
//  10  child range popped
// A child range is therefore ready to pop 10 cycles after its parent was popped.

module pcu_trav (
    input  logic        clk,
    input  logic        rst,

    input  logic        chunk_valid,
    output logic        chunk_ready,
    input  logic [1:0]  chunk_ctx,
    input  logic        chunk_half,
    input  logic [3:0]  ctx_live,
    input  logic [39:0] ctx_nodes,

    input  logic        cfg_valid,
    input  logic        cfg_pending,
    output logic        cfg_take,

    output logic        trav_done,
    output logic [1:0]  trav_done_ctx,
    output logic        trav_done_abort,

    output logic [3:0]  nrd_req,
    output logic [31:0] nrd_addr,
    output logic [11:0] nrd_tag,
    input  logic [3:0]  nrd_gnt,

    output logic        rob_alloc,
    output logic [2:0]  rob_alloc_tag,
    output logic [15:0] rob_alloc_meta,
    input  logic        rob_free,
    input  logic [2:0]  rob_tail,

    input  logic        dec_valid,
    input  logic [1:0]  dec_ctx,
    input  logic [1:0]  dec_kind,
    input  logic [8:0]  dec_first,
    input  logic [3:0]  dec_count,
    input  logic [3:0]  dec_level,
    input  logic        dec_drop,
    output logic [3:0]  ctx_aborted,

    input  logic [3:0]  gq_free
);

    localparam logic [1:0] KIND_DESCEND = 2'd2;
    localparam logic [1:0] KIND_ABORT   = 2'd3;

    // A pop needs more than 16 entries free beyond those reserved by the nodes in
    // flight (used plus in flight at most 15), unless nothing is in flight.
    localparam int unsigned POP_LOAD_LIMIT = 15;

    // Stack state per half
    logic [5:0]  depth       [2];
    logic [8:0]  top_first   [2];
    logic [3:0]  top_count   [2];
    logic [3:0]  top_level   [2];
    logic [1:0]  stack_ctx   [2];
    logic [1:0]  stack_live;
    logic [1:0]  stack_abort;
    logic [3:0]  in_flight   [2];
    logic        older;
    logic        root_turn;

    // Totals over both stacks
    logic [5:0]  stack_used;
    logic [3:0]  in_flight_total;

    // Shared storage for the entries below each top. A stack's top entry lives in
    // its register, so 31 entries hold the 32 of a full stack.
    logic [16:0] stack_mem [31];

    // Pop spacing
    logic [1:0]  pop_wait;

    // Bank read queues, two entries each
    logic [1:0]  queue_valid [4];
    logic [7:0]  queue_addr  [4][2];
    logic [2:0]  queue_tag   [4][2];

    // Configuration take
    logic        take_sent;

    // Storage indices
    logic [4:0]  push_index  [2];
    logic [4:0]  below_index [2];
    logic [16:0] below_entry [2];

    assign push_index[0]  = 5'(depth[0] - 6'd1);
    assign below_index[0] = (depth[0] < 6'd2) ? 5'd0 : 5'(depth[0] - 6'd2);
    assign push_index[1]  = 5'(6'd31 - depth[1]);
    assign below_index[1] = (depth[1] < 6'd2) ? 5'd30 : 5'(6'd32 - depth[1]);

    always_comb begin
        for (int h = 0; h < 2; h++) begin
            below_entry[h] = '0;
            for (int e = 0; e < 31; e++) begin
                if (below_index[h] == e[4:0]) begin
                    below_entry[h] = stack_mem[e];
                end
            end
        end
    end

    // Pop bound per stack
    logic [9:0]  pop_count   [2];
    logic [9:0]  stack_nodes [2];
    logic [1:0]  at_limit;
    logic [1:0]  over_limit;

    // Pop choice
    logic [1:0]  has_range;
    logic [1:0]  poppable;
    logic        pop_half;
    logic [8:0]  pop_index;
    logic [1:0]  pop_bank;
    logic [1:0]  bank_room;
    logic [5:0]  load;
    logic        load_ok;
    logic        credit_ok;
    logic        pop;
    logic [1:0]  pop_stack;
    logic        pop_last;

    assign has_range[0] = depth[0] != 6'd0;
    assign has_range[1] = depth[1] != 6'd0;
    assign poppable     = has_range & ~at_limit;
    assign pop_half     = root_turn ? ~older : (poppable[older] ? older : ~older);
    assign pop_index    = top_first[pop_half];
    assign pop_bank     = pop_index[1:0];
    assign pop_last     = top_count[pop_half] == 4'd1;

    assign bank_room[0] = ~queue_valid[top_first[0][1:0]][1];
    assign bank_room[1] = ~queue_valid[top_first[1][1:0]][1];

    assign load      = stack_used + 6'(in_flight_total);
    assign load_ok   = (load <= 6'(POP_LOAD_LIMIT)) | (in_flight_total == 4'd0);
    assign credit_ok = gq_free > in_flight_total;

    assign pop = (pop_wait == 2'd0)
               & (poppable != 2'b00)
               & load_ok
               & rob_free
               & credit_ok
               & bank_room[pop_half];

    assign pop_stack[0] = pop & ~pop_half;
    assign pop_stack[1] = pop & pop_half;

    // Reorder-buffer allocation
    assign rob_alloc      = pop;
    assign rob_alloc_tag  = rob_tail;
    assign rob_alloc_meta = {stack_ctx[pop_half], pop_half, pop_index, top_level[pop_half]};

    // Decision
    logic        dec_half;
    logic [1:0]  push_stack;
    logic [1:0]  abort_stack;
    logic [1:0]  decided;
    logic [16:0] push_entry;

    assign dec_half   = stack_live[1] & (stack_ctx[1] == dec_ctx);
    assign push_entry = {dec_first, dec_count, dec_level};

    always_comb begin
        for (int h = 0; h < 2; h++) begin
            decided[h]     = dec_valid & (dec_half == h[0]);
            push_stack[h]  = decided[h] & ~dec_drop & (dec_kind == KIND_DESCEND);
            abort_stack[h] = (decided[h] & ~dec_drop & (dec_kind == KIND_ABORT)) | over_limit[h];
        end
    end

    // Chunk start
    logic [1:0]  start_stack;
    logic [3:0]  waiting_mask;
    logic        others_idle;

    assign chunk_ready    = ~stack_live[chunk_half] & cfg_valid & ~cfg_pending;
    assign start_stack[0] = chunk_valid & chunk_ready & ~chunk_half;
    assign start_stack[1] = chunk_valid & chunk_ready & chunk_half;

    assign waiting_mask = chunk_valid ? (4'b0001 << chunk_ctx) : 4'b0000;
    assign others_idle  = (ctx_live & ~waiting_mask) == 4'b0000;

    always_ff @(posedge clk) begin
        if (rst) begin
            cfg_take  <= 1'b0;
            take_sent <= 1'b0;
        end else begin
            cfg_take  <= cfg_pending & ~take_sent & ~cfg_take & others_idle;
            take_sent <= cfg_pending & (take_sent | cfg_take);
        end
    end

    // Pop count. A range left on a stack that has made its chunk's node count of pops
    // would be pop N+1, so the chunk aborts in its place and the slot stays free for the
    // other stack. The compare is registered as the count moves, which keeps it off the
    // pop path. A chunk that starts has at least one node, since the fill aborts a header
    // out of range.
    always_comb begin
        for (int h = 0; h < 2; h++) begin
            stack_nodes[h] = ctx_nodes[10*stack_ctx[h] +: 10];
            over_limit[h]  = at_limit[h] & has_range[h];
        end
    end

    always_ff @(posedge clk) begin
        for (int h = 0; h < 2; h++) begin
            if (start_stack[h]) begin
                pop_count[h] <= 10'd0;
            end else if (pop_stack[h]) begin
                pop_count[h] <= pop_count[h] + 10'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            at_limit <= 2'b00;
        end else begin
            for (int h = 0; h < 2; h++) begin
                if (start_stack[h]) begin
                    at_limit[h] <= 1'b0;
                end else if (pop_stack[h]) begin
                    at_limit[h] <= pop_count[h] + 10'd1 == stack_nodes[h];
                end
            end
        end
    end

    // Stack updates
    logic [1:0]  grow;
    logic [1:0]  shrink;
    logic [1:0]  spill;
    logic [16:0] top_entry   [2];
    logic [16:0] popped_top  [2];

    always_comb begin
        for (int h = 0; h < 2; h++) begin
            top_entry[h]  = {top_first[h], top_count[h], top_level[h]};
            popped_top[h] = {top_first[h] + 9'd1, top_count[h] - 4'd1, top_level[h]};
            grow[h]       = push_stack[h] & ~(pop_stack[h] & pop_last);
            shrink[h]     = pop_stack[h] & pop_last & ~push_stack[h];
            spill[h]      = grow[h] & has_range[h];
        end
    end

    always_ff @(posedge clk) begin
        for (int h = 0; h < 2; h++) begin
            if (start_stack[h]) begin
                top_first[h] <= 9'd0;
                top_count[h] <= 4'd1;
                top_level[h] <= 4'd0;
            end else if (push_stack[h]) begin
                {top_first[h], top_count[h], top_level[h]} <= push_entry;
            end else if (pop_stack[h]) begin
                if (pop_last) begin
                    {top_first[h], top_count[h], top_level[h]} <= below_entry[h];
                end else begin
                    {top_first[h], top_count[h], top_level[h]} <= popped_top[h];
                end
            end
        end
    end

    // The decision pushes at most one range per cycle, so one write port serves both
    // stacks.
    logic        mem_write;
    logic [4:0]  mem_index;
    logic [16:0] mem_data;

    assign mem_write = spill[0] | spill[1];
    assign mem_index = spill[1] ? push_index[1] : push_index[0];
    assign mem_data  = spill[1] ? (pop_stack[1] ? popped_top[1] : top_entry[1])
                                : (pop_stack[0] ? popped_top[0] : top_entry[0]);

    always_ff @(posedge clk) begin
        if (mem_write) begin
            stack_mem[mem_index] <= mem_data;
        end
    end

    // Counts
    logic [1:0]  done_stack;
    logic [5:0]  used_next;

    always_comb begin
        used_next = stack_used;
        for (int h = 0; h < 2; h++) begin
            if (abort_stack[h]) begin
                used_next = used_next - depth[h];
            end else if (start_stack[h]) begin
                used_next = used_next + 6'd1;
            end else begin
                used_next = used_next + 6'(grow[h]) - 6'(shrink[h]);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            stack_used      <= 6'd0;
            in_flight_total <= 4'd0;
            for (int h = 0; h < 2; h++) begin
                depth[h]     <= 6'd0;
                in_flight[h] <= 4'd0;
            end
        end else begin
            stack_used      <= used_next;
            in_flight_total <= in_flight_total + 4'(pop) - 4'(dec_valid);
            for (int h = 0; h < 2; h++) begin
                if (abort_stack[h]) begin
                    depth[h] <= 6'd0;
                end else if (start_stack[h]) begin
                    depth[h] <= 6'd1;
                end else begin
                    depth[h] <= depth[h] + 6'(grow[h]) - 6'(shrink[h]);
                end
                in_flight[h] <= in_flight[h] + 4'(pop_stack[h]) - 4'(decided[h]);
            end
        end
    end

    // Chunk state per half
    always_ff @(posedge clk) begin
        if (rst) begin
            stack_live  <= 2'b00;
            stack_abort <= 2'b00;
            older       <= 1'b0;
        end else begin
            for (int h = 0; h < 2; h++) begin
                if (start_stack[h]) begin
                    stack_live[h]  <= 1'b1;
                    stack_abort[h] <= 1'b0;
                end else if (done_stack[h]) begin
                    stack_live[h]  <= 1'b0;
                end
                if (abort_stack[h]) begin
                    stack_abort[h] <= 1'b1;
                end
            end
            if (start_stack[0]) begin
                older <= stack_live[1];
            end else if (start_stack[1]) begin
                older <= ~stack_live[0];
            end
        end
    end

    // Newer root first. A chunk that starts behind a live one has its root popped ahead
    // of the older chunk's ranges, so that the root's children wait on the newer stack
    // when the older chunk runs dry and no pop slot is lost at the boundary.
    always_ff @(posedge clk) begin
        if (rst) begin
            root_turn <= 1'b0;
        end else if (start_stack[0]) begin
            root_turn <= stack_live[1];
        end else if (start_stack[1]) begin
            root_turn <= stack_live[0];
        end else if (pop) begin
            root_turn <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        for (int h = 0; h < 2; h++) begin
            if (start_stack[h]) begin
                stack_ctx[h] <= chunk_ctx;
            end
        end
    end

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            ctx_aborted[c] = (stack_live[0] & stack_abort[0] & (stack_ctx[0] == c[1:0]))
                           | (stack_live[1] & stack_abort[1] & (stack_ctx[1] == c[1:0]));
        end
    end

    // Traversal done, one half per cycle
    logic [1:0]  finished;

    always_comb begin
        for (int h = 0; h < 2; h++) begin
            finished[h] = stack_live[h] & ~has_range[h] & (in_flight[h] == 4'd0);
        end
        done_stack[0] = finished[0];
        done_stack[1] = finished[1] & ~finished[0];
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            trav_done <= 1'b0;
        end else begin
            trav_done <= done_stack != 2'b00;
        end
    end

    always_ff @(posedge clk) begin
        trav_done_ctx   <= done_stack[1] ? stack_ctx[1] : stack_ctx[0];
        trav_done_abort <= done_stack[1] ? stack_abort[1] : stack_abort[0];
    end

    // Pop spacing
    always_ff @(posedge clk) begin
        if (rst) begin
            pop_wait <= 2'd0;
        end else if (pop) begin
            pop_wait <= 2'd2;
        end else if (pop_wait != 2'd0) begin
            pop_wait <= pop_wait - 2'd1;
        end
    end

    // Bank read queues
    logic [7:0]  pop_addr;

    assign pop_addr = {pop_half, pop_index[8:2]};

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            nrd_req[b]           = queue_valid[b][0];
            nrd_addr[8*b +: 8]   = queue_addr[b][0];
            nrd_tag[3*b +: 3]    = queue_tag[b][0];
        end
    end

    always_ff @(posedge clk) begin
        for (int b = 0; b < 4; b++) begin
            if (rst) begin
                queue_valid[b] <= 2'b00;
            end else begin
                if (nrd_gnt[b]) begin
                    queue_valid[b] <= {1'b0, queue_valid[b][1]};
                end
                if (pop & (pop_bank == b[1:0])) begin
                    if (nrd_gnt[b] | ~queue_valid[b][0]) begin
                        queue_valid[b][0] <= 1'b1;
                        queue_valid[b][1] <= nrd_gnt[b] & queue_valid[b][1];
                    end else begin
                        queue_valid[b][1] <= 1'b1;
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int b = 0; b < 4; b++) begin
            if (nrd_gnt[b]) begin
                queue_addr[b][0] <= queue_addr[b][1];
                queue_tag[b][0]  <= queue_tag[b][1];
            end
            if (pop & (pop_bank == b[1:0])) begin
                if (nrd_gnt[b] ? ~queue_valid[b][1] : ~queue_valid[b][0]) begin
                    queue_addr[b][0] <= pop_addr;
                    queue_tag[b][0]  <= rob_tail;
                end else begin
                    queue_addr[b][1] <= pop_addr;
                    queue_tag[b][1]  <= rob_tail;
                end
            end
        end
    end

    // Checks
    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (used_next <= 6'd32)
                else $error("stack overflow");
            assert (!(pop & ~has_range[pop_half]))
                else $error("stack underflow");
            assert (!(pop & at_limit[pop_half]))
                else $error("pop beyond the chunk's node count");
            assert (!(pop & root_turn & (top_first[pop_half] != 9'd0 | top_count[pop_half] != 4'd1
                                         | top_level[pop_half] != 4'd0 | depth[pop_half] != 6'd1)))
                else $error("newer chunk's turn without its root on top");
            assert (stack_used == depth[0] + depth[1])
                else $error("stack count mismatch");
            assert (in_flight_total == in_flight[0] + in_flight[1])
                else $error("in-flight count mismatch");
            assert (!(dec_valid & ~stack_live[dec_half]))
                else $error("decision for a chunk not in traversal");
            assert (!(decided[0] & (in_flight[0] == 4'd0)) && !(decided[1] & (in_flight[1] == 4'd0)))
                else $error("decision with nothing in flight");
            assert (!(start_stack[0] & (push_stack[0] | has_range[0] | in_flight[0] != 4'd0)))
                else $error("chunk start on a busy stack");
            assert (!(start_stack[1] & (push_stack[1] | has_range[1] | in_flight[1] != 4'd0)))
                else $error("chunk start on a busy stack");
            for (int b = 0; b < 4; b++) begin
                assert (!(pop & (pop_bank == b[1:0]) & queue_valid[b][1]))
                    else $error("bank read queue overflow");
            end
        end
    end

endmodule
