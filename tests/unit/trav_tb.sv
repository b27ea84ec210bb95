// Unit testbench of traversal, reorder buffer, node test and Gaussian fetch
`timescale 1ns/1ps

module trav_tb;

    localparam int CHUNK_BASE   = 2048;
    localparam int CHUNK_STRIDE = 2048;
    localparam int NODE_OFFSET  = 16;
    localparam int GAUSS_OFFSET = 528;
    localparam int KIND_OFFSET  = 1040;
    localparam int MAX_CHUNKS   = 4;
    localparam int WATCHDOG     = 100000;
    localparam int GAUSS_INTERVAL = 8;

    localparam int KIND_CULL      = 0;
    localparam int KIND_EMIT      = 1;
    localparam int KIND_DESCEND   = 2;
    localparam int KIND_ILLEGAL   = 3;
    localparam int KIND_DEPTH     = 4;
    localparam int KIND_UNREACHED = 7;

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #0.625 clk = ~clk;

    // Settings
    string case_name;
    int    conflict_percent;
    int    ready_percent;
    int    strict;
    int    commit;
    int    seed;
    int    rate;
    int    quiet_least;

    logic [159:0] case_mem [16384];

    // Wires between the units
    logic         chunk_valid;
    logic         chunk_ready;
    logic [1:0]   chunk_ctx;
    logic         chunk_half;
    logic [39:0]  ctx_nodes;
    logic [39:0]  ctx_gausses;
    logic [27:0]  ctx_tag;
    logic [3:0]   ctx_live;
    logic         cfg_valid;
    logic         cfg_pending;
    logic         cfg_take;
    logic         trav_done;
    logic [1:0]   trav_done_ctx;
    logic         trav_done_abort;
    logic [3:0]   nrd_req;
    logic [31:0]  nrd_addr;
    logic [11:0]  nrd_tag;
    logic [3:0]   nrd_gnt;
    logic [3:0]   nrd_rvalid;
    logic [11:0]  nrd_rtag;
    logic [511:0] nrd_rdata;
    logic         rob_alloc;
    logic [2:0]   rob_alloc_tag;
    logic [15:0]  rob_alloc_meta;
    logic         rob_free;
    logic [2:0]   rob_tail;
    logic         rn_valid;
    logic         rn_ready;
    logic [127:0] rn_data;
    logic [15:0]  rn_meta;
    logic         dec_valid;
    logic [1:0]   dec_ctx;
    logic [1:0]   dec_kind;
    logic [8:0]   dec_first;
    logic [3:0]   dec_count;
    logic [3:0]   dec_level;
    logic         dec_drop;
    logic [3:0]   ctx_aborted;
    logic         emit_valid;
    logic [1:0]   emit_ctx;
    logic         emit_half;
    logic [8:0]   emit_first;
    logic [6:0]   emit_count;
    logic [65:0]  emit_center;
    logic         cnt_tested;
    logic         cnt_culled;
    logic         cnt_emitted;
    logic [3:0]   gq_free;
    logic [3:0]   grd_req;
    logic [31:0]  grd_addr;
    logic [3:0]   grd_gnt;
    logic [3:0]   grd_rvalid;
    logic [639:0] grd_rdata;
    logic         g_valid;
    logic         g_ready;
    logic [1:0]   g_ctx;
    logic [6:0]   g_tag;
    logic [8:0]   g_index;
    logic [65:0]  g_center;
    logic [159:0] g_record;
    logic         g_issued;
    logic [1:0]   g_issued_ctx;
    logic [3:0]   gq_ctx_busy;
    logic [159:0] cfg_row_ab;
    logic [79:0]  cfg_row_c;
    logic [119:0] cfg_row_d;
    logic [31:0]  cfg_near_fx;
    logic [31:0]  cfg_far_fx;
    logic [23:0]  cfg_lod;

    pcu_trav u_trav (.*);
    pcu_rob u_rob (.*);
    pcu_ntest u_ntest (.*);
    pcu_gfetch #(.GAUSS_INTERVAL(GAUSS_INTERVAL)) u_gfetch (.*);

    // Bank stand-in: fill writes block the macro they hit at random
    logic [3:0] node_write;
    logic [3:0] gauss_write;
    logic [3:0] node_read;
    logic [3:0] gauss_read;
    logic [7:0] node_read_addr  [4];
    logic [2:0] node_read_tag   [4];
    logic [7:0] gauss_read_addr [4];
    int         node_owner  [2];
    int         gauss_owner [2];

    assign nrd_gnt = nrd_req & ~node_write;
    assign grd_gnt = grd_req & ~gauss_write;

    always_ff @(posedge clk) begin
        for (int b = 0; b < 4; b++) begin
            node_write[b]      <= $urandom_range(99) < conflict_percent;
            gauss_write[b]     <= $urandom_range(99) < conflict_percent;
            node_read[b]       <= nrd_gnt[b];
            node_read_addr[b]  <= nrd_addr[8*b +: 8];
            node_read_tag[b]   <= nrd_tag[3*b +: 3];
            gauss_read[b]      <= grd_gnt[b];
            gauss_read_addr[b] <= grd_addr[8*b +: 8];
            nrd_rvalid[b]      <= node_read[b];
            grd_rvalid[b]      <= gauss_read[b];
            if (node_read[b]) begin
                nrd_rtag[3*b +: 3]     <= node_read_tag[b];
                nrd_rdata[128*b +: 128] <= case_mem[CHUNK_BASE + CHUNK_STRIDE * node_owner[node_read_addr[b][7]]
                                                    + NODE_OFFSET + {node_read_addr[b][6:0], 2'(b)}][127:0];
            end
            if (gauss_read[b]) begin
                grd_rdata[160*b +: 160] <= case_mem[CHUNK_BASE + CHUNK_STRIDE * gauss_owner[gauss_read_addr[b][7]]
                                                    + GAUSS_OFFSET + {gauss_read_addr[b][6:0], 2'(b)}];
            end
        end
    end

    // Configuration
    assign cfg_row_ab  = case_mem[0];
    assign cfg_row_c   = case_mem[1][79:0];
    assign cfg_row_d   = case_mem[2][119:0];
    assign cfg_near_fx = case_mem[3][31:0];
    assign cfg_far_fx  = case_mem[3][63:32];
    assign cfg_lod     = case_mem[3][87:64];

    // Chunk table
    int          chunk_count;
    int          header_nodes   [MAX_CHUNKS];
    int          header_gausses [MAX_CHUNKS];
    int          header_tag     [MAX_CHUNKS];
    bit          expect_abort   [MAX_CHUNKS];
    bit          expect_bound   [MAX_CHUNKS];
    int          expect_tested  [MAX_CHUNKS];
    int          expect_culled  [MAX_CHUNKS];
    int          expect_emitted [MAX_CHUNKS];
    int          expect_splats  [MAX_CHUNKS];
    int          start_after    [MAX_CHUNKS];
    bit          seamless       [MAX_CHUNKS];
    int          kind     [MAX_CHUNKS][512];
    int          level_of [MAX_CHUNKS][512];
    int          splats_left [MAX_CHUNKS][512];
    logic [65:0] gauss_center [MAX_CHUNKS][512];

    function automatic logic [127:0] node_word(int c, int i);
        return case_mem[CHUNK_BASE + CHUNK_STRIDE * c + NODE_OFFSET + i][127:0];
    endfunction

    // Progress per chunk
    bit offered   [MAX_CHUNKS];
    bit started   [MAX_CHUNKS];
    bit travelled [MAX_CHUNKS];
    bit finished  [MAX_CHUNKS];
    bit aborted   [MAX_CHUNKS];
    bit bounded   [MAX_CHUNKS];
    int pops      [MAX_CHUNKS];
    longint start_cycle [MAX_CHUNKS];
    bit stalled   [MAX_CHUNKS];
    int decisions [MAX_CHUNKS];
    int tested    [MAX_CHUNKS];
    int culled    [MAX_CHUNKS];
    int emitted   [MAX_CHUNKS];
    int splats    [MAX_CHUNKS];
    int ctx_chunk [4];
    int offering;

    // Reference stack, one list of ranges per half, and start order
    typedef struct {
        int first;
        int count;
        int level;
    } range_t;

    range_t model_stack [2][$];
    int     start_order [$];

    typedef struct {
        longint cycle;
        int     chunk;
        int     index;
        int     level;
    } pop_t;

    pop_t   in_flight [$];

    // Emitted Gaussian ranges, oldest first
    typedef struct {
        int ctx;
        int first;
        int count;
        int issued;
    } gauss_range_t;

    gauss_range_t gauss_ranges [$];
    int     gauss_owed [4];
    int     gauss_unread;
    int     gauss_reads;
    longint last_read;
    bit     read_starved;

    longint cycle;
    longint last_pop;
    longint first_pop;
    longint second_pop;
    int     pop_total;
    int     lost_slots;
    int     boundary_lost;
    int     loop_max;
    int     peak_used;
    int     idle_no_work;
    int     idle_load;
    int     idle_credit;
    int     idle_rob;
    bit     credit_waited;
    int     quiet_pops;
    int     quiet_late;
    bit     last_pop_root;
    bit     started_any;
    int     overlapped_starts;
    int     need_overlap;
    int     errors;
    int     takes;

    task automatic fail(string message);
        errors++;
        $display("ERROR at cycle %0d: %s", cycle, message);
    endtask

    // Chunk source and context table
    always_comb begin
        ctx_live    = 4'b0000;
        ctx_nodes   = '0;
        ctx_gausses = '0;
        ctx_tag     = '0;
        for (int c = 0; c < chunk_count; c++) begin
            if (offered[c] & !finished[c]) begin
                ctx_live[c % 4] = 1'b1;
            end
            if (offered[c]) begin
                ctx_nodes[10*(c % 4) +: 10]  = 10'(header_nodes[c]);
                ctx_gausses[10*(c % 4) +: 10] = 10'(header_gausses[c]);
                ctx_tag[7*(c % 4) +: 7]       = 7'(header_tag[c]);
            end
        end
    end

    assign chunk_valid = offering >= 0;
    assign chunk_ctx   = 2'(offering % 4);
    assign chunk_half  = offering[0];

    // Projection stand-in
    always_ff @(posedge clk) begin
        g_ready <= $urandom_range(99) < ready_percent;
    end


    // The root of a chunk that started behind another goes first, every other range
    // waits for the older chunk's stack to run dry
    function automatic int expected_pop_half();
        for (int k = start_order.size() - 1; k > 0; k--) begin
            if (pops[start_order[k]] == 0 && model_stack[start_order[k] % 2].size() != 0) begin
                return start_order[k] % 2;
            end
        end
        foreach (start_order[k]) begin
            if (model_stack[start_order[k] % 2].size() != 0) begin
                return start_order[k] % 2;
            end
        end
        return -1;
    endfunction

    task automatic check_cycle();
        int used;
        int flying;
        int half;
        pop_t node;
        range_t top;
        logic [127:0] word;
        int want;
        int unstarted;

        // Gaussian fetch: a context stays busy while it is owed Gaussians, and the
        // queue entries in use are ranges that wait, so none of them has begun to issue.
        // Up to three unstarted ranges may sit outside the queue (service and two slots).
        for (int x = 0; x < 4; x++) begin
            if (gauss_owed[x] > 0 && !gq_ctx_busy[x])
                fail($sformatf("context %0d owed %0d Gaussians but not busy", x, gauss_owed[x]));
        end
        unstarted = 0;
        foreach (gauss_ranges[k]) begin
            if (gauss_ranges[k].issued == 0) unstarted++;
        end
        if (8 - int'(gq_free) > unstarted)
            fail($sformatf("%0d queue entries in use with %0d ranges not started", 8 - int'(gq_free), unstarted));
        if (8 - int'(gq_free) < unstarted - 3)
            fail($sformatf("%0d queue entries in use with %0d ranges not started", 8 - int'(gq_free), unstarted));

        // The abort state that the traversal shows lags the reference by one cycle
        for (int x = 0; x < 4; x++) begin
            int c;
            c = ctx_chunk[x];
            if (c % 4 == x && started[c] && !travelled[c] && !(trav_done && trav_done_ctx == 2'(x))
                && ctx_aborted[x] != aborted[c])
                fail($sformatf("context %0d aborted flag %0d, expected %0d", x, ctx_aborted[x], aborted[c]));
        end

        // Pop bound: a chunk with a range left after as many pops as it has nodes aborts.
        // Its entries still count against the pop rule in this cycle and are free in the
        // next, as after an illegal node.
        used = model_stack[0].size() + model_stack[1].size();
        for (int c = 0; c < chunk_count; c++) begin
            if (started[c] && !travelled[c] && !aborted[c] && pops[c] >= header_nodes[c]
                && model_stack[c % 2].size() != 0) begin
                aborted[c] = 1'b1;
                bounded[c] = 1'b1;
                model_stack[c % 2].delete();
            end
        end

        if (used > peak_used) peak_used = used;
        flying = 0;
        foreach (in_flight[k]) begin
            flying++;
        end

        // Why a pop slot went unused
        if (!rob_alloc && cycle - last_pop >= 3 && started_any) begin
            if (expected_pop_half() < 0) idle_no_work++;
            else if (!(used + flying <= 15 || flying == 0)) idle_load++;
            else if (!(gq_free > flying)) begin
                idle_credit++;
                credit_waited = 1'b1;
            end
            else if (!rob_free) idle_rob++;
        end
        if (!rob_alloc && cycle - last_pop >= 3 && start_order.size() != 0
            && !(rob_free && gq_free > flying && (used + flying <= 15 || flying == 0))) begin
            foreach (start_order[k]) begin
                stalled[start_order[k]] = 1'b1;
            end
        end

        // Chunk boundary: once the newer chunk has been started for 14 cycles with every
        // pop slot open, its root was popped at most 3 cycles after the start and its
        // children are back. A chunk whose case marks it seamless has enough children
        // near the root to fill every slot while the older chunk drains.
        if (!rob_alloc && cycle - last_pop >= 3 && start_order.size() > 1 && expected_pop_half() < 0
            && !stalled[start_order[$]] && cycle - start_cycle[start_order[$]] >= 14
            && rob_free && gq_free > flying && (used + flying <= 15 || flying == 0)) begin
            boundary_lost++;
            if (strict != 0 && seamless[start_order[$]]) fail("pop slot lost at a chunk boundary");
        end

        // A pop must take every slot that the pop rules leave open
        if (strict != 0 && !rob_alloc && expected_pop_half() >= 0 && cycle - last_pop >= 3
            && rob_free && gq_free > flying && (used + flying <= 15 || flying == 0)) begin
            lost_slots++;
            fail("pop slot lost while work was available");
        end

        // Pop
        if (rob_alloc) begin
            half = expected_pop_half();
            if (half < 0) begin
                fail("pop with an empty reference stack");
            end else begin
                top = model_stack[half][$];
                if (rob_alloc_meta[13] != half[0] || rob_alloc_meta[12:4] != top.first
                    || rob_alloc_meta[3:0] != top.level) begin
                    fail($sformatf("pop of half %0d node %0d level %0d, expected half %0d node %0d level %0d",
                                   rob_alloc_meta[13], rob_alloc_meta[12:4], rob_alloc_meta[3:0],
                                   half, top.first, top.level));
                end
                node.cycle = cycle;
                node.chunk = ctx_chunk[rob_alloc_meta[15:14]];
                node.index = top.first;
                node.level = top.level;
                in_flight.push_back(node);
                pops[node.chunk]++;
                pop_total++;
                if (pop_total == 1) first_pop = cycle;
                if (pop_total == 2) second_pop = cycle;
                // Gaps before the first credit wait, except the start latency after a root
                if (!credit_waited) begin
                    quiet_pops++;
                    if (quiet_pops > 1 && !last_pop_root) quiet_late += int'(cycle - last_pop) - 3;
                end
                last_pop = cycle;
                last_pop_root = top.first == 0 && top.level == 0;
                if (top.count == 1) begin
                    void'(model_stack[half].pop_back());
                end else begin
                    model_stack[half][$].first = top.first + 1;
                    model_stack[half][$].count = top.count - 1;
                end
            end
        end

        // Decision of the oldest node in flight
        if (dec_valid) begin
            if (in_flight.size() == 0) begin
                fail("decision with nothing in flight");
            end else begin
                node = in_flight.pop_front();
                decisions[node.chunk]++;
                half = node.chunk % 2;
                if (dec_ctx != 2'(node.chunk % 4)) fail("decision for the wrong context");
                if (dec_drop) begin
                    if (!aborted[node.chunk]) fail("node dropped in a live chunk");
                    if (cnt_tested | cnt_culled | cnt_emitted | emit_valid) fail("dropped node counted");
                end else begin
                    want = kind[node.chunk][node.index];
                    case (want)
                        KIND_CULL:    if (dec_kind != 2'd0) fail($sformatf("chunk %0d node %0d: kind %0d, expected cull", node.chunk, node.index, dec_kind));
                        KIND_EMIT:    if (dec_kind != 2'd1) fail($sformatf("chunk %0d node %0d: kind %0d, expected emit", node.chunk, node.index, dec_kind));
                        KIND_DESCEND: if (dec_kind != 2'd2) fail($sformatf("chunk %0d node %0d: kind %0d, expected descend", node.chunk, node.index, dec_kind));
                        KIND_ILLEGAL,
                        KIND_DEPTH:   if (dec_kind != 2'd3) fail($sformatf("chunk %0d node %0d: kind %0d, expected abort", node.chunk, node.index, dec_kind));
                        default:      fail($sformatf("chunk %0d node %0d decided but not reachable", node.chunk, node.index));
                    endcase
                    word = node_word(node.chunk, node.index);
                    if (dec_kind == 2'd2) begin
                        if (dec_first != word[106:98] || dec_count != word[110:107] || dec_level != 4'(node.level + 1))
                            fail("descend with the wrong child range");
                        // Traversal loop: the child range is ready to pop in the next cycle
                        loop_check: assert (strict == 0 || cycle + 1 - node.cycle <= 11)
                            else fail($sformatf("child range ready %0d cycles after the pop", cycle + 1 - node.cycle));
                        if (cycle + 1 - node.cycle > loop_max) loop_max = int'(cycle + 1 - node.cycle);
                        // A push in the cycle of a pop-bound abort is dropped
                        if (!aborted[node.chunk])
                            model_stack[half].push_back('{first: int'(dec_first), count: int'(dec_count), level: int'(dec_level)});
                    end
                    if (dec_kind == 2'd3) begin
                        aborted[node.chunk] = 1'b1;
                        model_stack[half].delete();
                    end
                    if (emit_valid != (dec_kind == 2'd1 && word[126:120] != 0)) fail("emit does not match the decision");
                    if (emit_valid && (emit_first != word[119:111] || emit_count != word[126:120]
                                       || emit_center != word[65:0] || emit_half != half[0] || emit_ctx != dec_ctx))
                        fail("emitted range differs from the node");
                    if (emit_valid) begin
                        gauss_ranges.push_back('{ctx: int'(emit_ctx), first: int'(emit_first),
                                                 count: int'(emit_count), issued: 0});
                        gauss_owed[emit_ctx] += int'(emit_count);
                        gauss_unread += int'(emit_count);
                    end
                    tested[node.chunk]  += int'(cnt_tested);
                    culled[node.chunk]  += int'(cnt_culled);
                    emitted[node.chunk] += int'(cnt_emitted);
                    if (cnt_tested != (want != KIND_ILLEGAL)) fail("tested count pulse");
                    if (cnt_culled != (dec_kind == 2'd0)) fail("culled count pulse");
                    if (cnt_emitted != (dec_kind == 2'd1)) fail("emitted count pulse");
                end
            end
        end else if (cnt_tested | cnt_culled | cnt_emitted | emit_valid) begin
            fail("count or emit pulse without a decision");
        end

        // Chunk start
        if (chunk_valid && chunk_ready) begin
            if (model_stack[offering % 2].size() != 0) fail("chunk started on a busy half");
            if (cfg_pending) fail("chunk started with a commit pending");
            if (model_stack[1 - offering % 2].size() != 0) overlapped_starts++;
            model_stack[offering % 2].push_back('{first: 0, count: 1, level: 0});
            start_order.push_back(offering);
            start_cycle[offering] = cycle;
            stalled[offering] = 1'b0;
            started[offering] = 1'b1;
            started_any = 1'b1;
        end

        // Traversal done
        if (trav_done) begin
            int c;
            c = ctx_chunk[trav_done_ctx];
            if (!started[c] || travelled[c]) fail("traversal done for a chunk not traversing");
            if (model_stack[c % 2].size() != 0) fail("traversal done with ranges left");
            if (pops[c] != decisions[c]) fail("traversal done with nodes in flight");
            if (trav_done_abort != aborted[c]) fail("traversal done with the wrong abort flag");
            travelled[c] = 1'b1;
            foreach (start_order[k]) begin
                if (start_order[k] == c) begin
                    start_order.delete(k);
                    break;
                end
            end
        end

        // Gaussians to the projection
        if (g_valid && g_ready) begin
            int c;
            c = ctx_chunk[g_ctx];
            if (splats_left[c][g_index] == 0) begin
                fail($sformatf("chunk %0d Gaussian %0d not expected", c, g_index));
            end else begin
                splats_left[c][g_index]--;
            end
            splats[c]++;
            if (g_tag != 7'(header_tag[c])) fail("wrong tag");
            if (g_center != gauss_center[c][g_index]) fail("wrong center");
            if (g_record != case_mem[CHUNK_BASE + CHUNK_STRIDE * c + GAUSS_OFFSET + int'(g_index)])
                fail($sformatf("chunk %0d Gaussian %0d: wrong record", c, g_index));
            if (!g_issued || g_issued_ctx != g_ctx) fail("issue pulse");
            // Ranges go out first in, first out, each in index order
            if (gauss_ranges.size() == 0) begin
                fail("Gaussian issued with no range emitted");
            end else begin
                if (int'(g_ctx) != gauss_ranges[0].ctx || int'(g_index) != gauss_ranges[0].first + gauss_ranges[0].issued)
                    fail($sformatf("context %0d Gaussian %0d issued, expected context %0d Gaussian %0d",
                                   g_ctx, g_index, gauss_ranges[0].ctx, gauss_ranges[0].first + gauss_ranges[0].issued));
                gauss_ranges[0].issued++;
                if (gauss_ranges[0].issued == gauss_ranges[0].count) void'(gauss_ranges.pop_front());
            end
            gauss_owed[g_ctx]--;
        end else if (g_issued) begin
            fail("issue pulse without a transfer");
        end

        // Gaussian reads: one every GAUSS_INTERVAL cycles while Gaussians wait, across
        // ranges and chunks. A blocked bank delays a grant but not the next read, and a
        // projection stall delays the next read, so each check skips those runs.
        if (|(grd_req & grd_gnt)) begin
            if ($countones(grd_req & grd_gnt) > 1 && conflict_percent == 0)
                fail("two Gaussian reads in one cycle");
            if (gauss_reads > 0 && conflict_percent == 0 && cycle - last_read < GAUSS_INTERVAL)
                fail($sformatf("Gaussian read %0d cycles after the one before", cycle - last_read));
            if (gauss_reads > 0 && !read_starved && conflict_percent == 0 && ready_percent == 100
                && cycle - last_read != GAUSS_INTERVAL)
                fail($sformatf("Gaussian read %0d cycles after the one before, with Gaussians waiting", cycle - last_read));
            gauss_reads += $countones(grd_req & grd_gnt);
            gauss_unread -= $countones(grd_req & grd_gnt);
            last_read = cycle;
            read_starved = gauss_unread == 0;
        end

        // Configuration take
        if (cfg_take) begin
            takes++;
            for (int c = 0; c < chunk_count; c++) begin
                if (offered[c] && !finished[c] && started[c]) fail("configuration taken with a chunk live");
            end
        end
    endtask

    // Checks, chunk offers and completion, cycle by cycle. Inputs of the units
    // change by nonblocking assignment only.
    always @(posedge clk) begin
        if (!rst) begin
            cycle <= cycle + 1;
            check_cycle();
            if (chunk_valid && chunk_ready) begin
                offering <= -1;
            end
            for (int c = 0; c < chunk_count; c++) begin
                if (travelled[c] && !finished[c] && !gq_ctx_busy[c % 4]) begin
                    finished[c] <= 1'b1;
                end
            end
            if (offering < 0 || (chunk_valid && chunk_ready)) begin
                for (int c = 0; c < chunk_count; c++) begin
                    if (!offered[c] && (c < 2 || finished[c - 2])
                        && (c == 0 || (started[c - 1] && (travelled[c - 1] || pops[c - 1] >= start_after[c])))) begin
                        offered[c]         <= 1'b1;
                        ctx_chunk[c % 4]   <= c;
                        node_owner[c % 2]  <= c;
                        gauss_owner[c % 2] <= c;
                        offering           <= c;
                        break;
                    end
                end
            end
        end
    end

    // Commit request while the first chunk runs
    always @(posedge clk) begin
        if (!rst && commit != 0) begin
            if (pop_total == 30 && !cfg_pending && takes == 0) cfg_pending <= 1'b1;
            if (cfg_take) cfg_pending <= 1'b0;
        end
    end

    initial begin
        logic [159:0] header;
        logic [127:0] word;
        int cycles;
        bit done;

        if (!$value$plusargs("case=%s", case_name)) case_name = "wide";
        if (!$value$plusargs("conflict=%d", conflict_percent)) conflict_percent = 0;
        if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 100;
        if (!$value$plusargs("strict=%d", strict)) strict = 0;
        if (!$value$plusargs("commit=%d", commit)) commit = 0;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("rate=%d", rate)) rate = 0;
        if (!$value$plusargs("quiet=%d", quiet_least)) quiet_least = 0;
        if (!$value$plusargs("overlap=%d", need_overlap)) need_overlap = 0;
        void'($urandom(seed));

        $readmemh({"tests/cases/unit/trav_", case_name, ".hex"}, case_mem);
        chunk_count = int'(case_mem[4][7:0]);
        if ($isunknown(case_mem[4]) || chunk_count == 0) fail({"no chunks read for case ", case_name});
        for (int c = 0; c < chunk_count; c++) begin
            header = case_mem[CHUNK_BASE + CHUNK_STRIDE * c];
            header_nodes[c]   = int'(header[9:0]);
            header_gausses[c] = int'(header[19:10]);
            header_tag[c]     = int'(header[26:20]);
            expect_abort[c]   = header[27];
            expect_bound[c]   = header[28];
            expect_tested[c]  = int'(header[47:32]);
            expect_culled[c]  = int'(header[63:48]);
            expect_emitted[c] = int'(header[79:64]);
            expect_splats[c]  = int'(header[95:80]);
            start_after[c]    = int'(header[111:96]);
            seamless[c]       = header[112];
            for (int i = 0; i < 512; i++) begin
                splats_left[c][i] = 0;
            end
            for (int i = 0; i < header_nodes[c]; i++) begin
                kind[c][i] = int'(case_mem[CHUNK_BASE + CHUNK_STRIDE * c + KIND_OFFSET + i][3:0]);
                word = node_word(c, i);
                for (int g = int'(word[119:111]); g < int'(word[119:111]) + int'(word[126:120]) && g < 512; g++) begin
                    gauss_center[c][g] = word[65:0];
                    // Nodes reached by several paths may be emitted once a path
                    if (kind[c][i] == KIND_EMIT)
                        splats_left[c][g] += 1 + int'(case_mem[CHUNK_BASE + CHUNK_STRIDE * c + KIND_OFFSET + i][31:16]);
                end
            end
        end

        offering    = -1;
        cfg_valid   = 1'b1;
        cfg_pending = 1'b0;
        cycle       = 0;
        last_pop    = -10;
        for (int x = 0; x < 4; x++) begin
            gauss_owed[x] = 0;
        end
        node_owner[0] = 0;
        node_owner[1] = 0;
        gauss_owner[0] = 0;
        gauss_owner[1] = 0;
        repeat (20) @(posedge clk);
        rst <= 1'b0;

        cycles = 0;
        done = 1'b0;
        while (!done && cycles < WATCHDOG) begin
            @(posedge clk);
            cycles++;
            done = 1'b1;
            for (int c = 0; c < chunk_count; c++) begin
                done &= finished[c];
            end
        end
        repeat (5) @(posedge clk);

        if (!done) fail("watchdog: not every chunk finished");
        for (int c = 0; c < chunk_count; c++) begin
            int missing;
            string outcome;
            missing = 0;
            for (int g = 0; g < 512; g++) begin
                missing += splats_left[c][g];
            end
            outcome = "";
            if (aborted[c]) outcome = bounded[c] ? ", aborted by the pop bound" : ", aborted";
            $display("chunk %0d: %0d pops, tested %0d/%0d, culled %0d/%0d, emitted %0d/%0d, Gaussians %0d/%0d%s",
                     c, pops[c], tested[c], expect_tested[c], culled[c], expect_culled[c],
                     emitted[c], expect_emitted[c], splats[c], expect_splats[c], outcome);
            if (aborted[c] != expect_abort[c]) fail($sformatf("chunk %0d abort %0d, expected %0d", c, aborted[c], expect_abort[c]));
            if (pops[c] > header_nodes[c]) fail($sformatf("chunk %0d: %0d pops, above its node count", c, pops[c]));
            if (bounded[c] != expect_bound[c])
                fail($sformatf("chunk %0d pop-bound abort %0d, expected %0d", c, bounded[c], expect_bound[c]));
            if (bounded[c] && pops[c] != header_nodes[c])
                fail($sformatf("chunk %0d aborted by the pop bound after %0d pops", c, pops[c]));
            if (!expect_abort[c]) begin
                if (missing != 0) fail($sformatf("chunk %0d: %0d Gaussians missing", c, missing));
                if (tested[c] != expect_tested[c] || culled[c] != expect_culled[c] || emitted[c] != expect_emitted[c])
                    fail($sformatf("chunk %0d: counters differ", c));
            end else if (tested[c] > expect_tested[c] || culled[c] > expect_culled[c] || emitted[c] > expect_emitted[c]) begin
                fail($sformatf("chunk %0d: counters above the legal completion", c));
            end
        end
        if (commit != 0 && takes != 1) fail($sformatf("%0d configuration takes", takes));
        $display("chunk starts while the older chunk had ranges left: %0d, cycles without a pop at a boundary: %0d",
                 overlapped_starts, boundary_lost);
        if (overlapped_starts < need_overlap) fail("no chunk started while the older one had ranges left");
        if (pop_total > 2) begin
            $display("pops %0d, cycles from the second pop to the last %0d, interval %0.3f, lost slots %0d, longest loop %0d, peak stack %0d",
                     pop_total, last_pop - second_pop, real'(last_pop - second_pop) / real'(pop_total - 2),
                     lost_slots, loop_max, peak_used);
        end
        // Node rate before the first pop that waits for a queue credit: one pop every
        // 3 cycles, except after a chunk's root, which waits for its children
        $display("pops before the first credit wait %0d, cycles lost between them %0d, Gaussian reads %0d",
                 quiet_pops, quiet_late, gauss_reads);
        if (rate != 0 && (quiet_pops < 3 || quiet_late != 0))
            fail($sformatf("%0d cycles lost between the %0d pops before the first credit wait", quiet_late, quiet_pops));
        if (quiet_pops < quiet_least)
            fail($sformatf("%0d pops before the first credit wait, expected at least %0d", quiet_pops, quiet_least));
        if (gauss_ranges.size() != 0) fail($sformatf("%0d Gaussian ranges never issued in full", gauss_ranges.size()));
        $display("unused pop slots: %0d without work, %0d by the stack reservation, %0d by queue credits, %0d by the reorder buffer",
                 idle_no_work, idle_load, idle_credit, idle_rob);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", errors);
        end
        $finish;
    end

endmodule
