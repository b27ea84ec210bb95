// Unit testbench of the fill unit with its four banks
`timescale 1ns / 1ps

module fill_tb;

    localparam int MAX_CHUNKS = 24;

    // Abort kinds of a generated chunk
    localparam int GOOD          = 0;
    localparam int ZERO_NODES    = 1;
    localparam int MANY_NODES    = 2;
    localparam int MANY_GAUSSES  = 3;
    localparam int HEADER_LAST   = 4;
    localparam int EARLY_NODES   = 5;
    localparam int EARLY_GAUSS   = 6;
    localparam int MISSING_LAST  = 7;
    localparam int BAD_LAST      = 8;

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #0.625 clk = ~clk;

    // Port and unit signals
    logic         fill_valid = 1'b0;
    logic         fill_ready;
    logic [127:0] fill_data = '0;
    logic         fill_last = 1'b0;

    logic [3:0]   node_we;
    logic [7:0]   node_waddr;
    logic [127:0] node_wdata;
    logic [3:0]   gauss_we;
    logic [7:0]   gauss_waddr;
    logic [159:0] gauss_wdata;

    logic         chunk_valid;
    logic         chunk_ready = 1'b0;
    logic [1:0]   chunk_ctx;
    logic         chunk_half;
    logic [39:0]  ctx_nodes;
    logic [39:0]  ctx_gausses;
    logic [27:0]  ctx_tag;
    logic [3:0]   ctx_half;
    logic [3:0]   ctx_live;

    logic         trav_done = 1'b0;
    logic [1:0]   trav_done_ctx = 2'd0;
    logic         trav_done_abort = 1'b0;
    logic [3:0]   gq_ctx_busy = 4'd0;
    logic         g_issued = 1'b0;
    logic [1:0]   g_issued_ctx = 2'd0;
    logic         sent = 1'b0;
    logic [1:0]   sent_ctx = 2'd0;

    logic         ev_done;
    logic         ev_error;
    logic         abort_set;
    logic         busy;

    logic [3:0]         nrd_req = 4'd0;
    logic [3:0][7:0]    nrd_addr = '0;
    logic [3:0]         nrd_gnt;
    logic [3:0]         nrd_rvalid;
    logic [3:0][2:0]    nrd_rtag;
    logic [3:0][127:0]  nrd_rdata;
    logic [3:0]         grd_req = 4'd0;
    logic [3:0][7:0]    grd_addr = '0;
    logic [3:0]         grd_gnt;
    logic [3:0]         grd_rvalid;
    logic [3:0][159:0]  grd_rdata;

    pcu_fill dut (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (1'b0),
        .fill_valid      (fill_valid),
        .fill_ready      (fill_ready),
        .fill_data       (fill_data),
        .fill_last       (fill_last),
        .node_we         (node_we),
        .node_waddr      (node_waddr),
        .node_wdata      (node_wdata),
        .gauss_we        (gauss_we),
        .gauss_waddr     (gauss_waddr),
        .gauss_wdata     (gauss_wdata),
        .chunk_valid     (chunk_valid),
        .chunk_ready     (chunk_ready),
        .chunk_ctx       (chunk_ctx),
        .chunk_half      (chunk_half),
        .ctx_nodes       (ctx_nodes),
        .ctx_gausses     (ctx_gausses),
        .ctx_tag         (ctx_tag),
        .ctx_half        (ctx_half),
        .ctx_live        (ctx_live),
        .trav_done       (trav_done),
        .trav_done_ctx   (trav_done_ctx),
        .trav_done_abort (trav_done_abort),
        .gq_ctx_busy     (gq_ctx_busy),
        .g_issued        (g_issued),
        .g_issued_ctx    (g_issued_ctx),
        .sent            (sent),
        .sent_ctx        (sent_ctx),
        .ev_done         (ev_done),
        .ev_error        (ev_error),
        .abort_set       (abort_set),
        .busy            (busy)
    );

    for (genvar b = 0; b < 4; b++) begin : g_bank
        pcu_bank u_bank (
            .clk         (clk),
            .rst         (rst),
            .scan_en     (1'b0),
            .node_we     (node_we[b]),
            .node_waddr  (node_waddr),
            .node_wdata  (node_wdata),
            .gauss_we    (gauss_we[b]),
            .gauss_waddr (gauss_waddr),
            .gauss_wdata (gauss_wdata),
            .nrd_req     (nrd_req[b]),
            .nrd_addr    (nrd_addr[b]),
            .nrd_tag     (3'(b)),
            .nrd_gnt     (nrd_gnt[b]),
            .nrd_rvalid  (nrd_rvalid[b]),
            .nrd_rtag    (nrd_rtag[b]),
            .nrd_rdata   (nrd_rdata[b]),
            .grd_req     (grd_req[b]),
            .grd_addr    (grd_addr[b]),
            .grd_gnt     (grd_gnt[b]),
            .grd_rvalid  (grd_rvalid[b]),
            .grd_rdata   (grd_rdata[b])
        );
    end

    // Bookkeeping
    int errors = 0;

    task automatic fail(input string text);
        errors++;
        if (errors <= 20) begin
            $display("fill_tb: %0t ns: %s", $time, text);
        end
    endtask

    // Generated chunks
    logic [127:0] exp_node  [MAX_CHUNKS][512];
    logic [159:0] exp_gauss [MAX_CHUNKS][512];
    int           chunk_nodes [MAX_CHUNKS];
    int           chunk_gausses [MAX_CHUNKS];
    int           chunk_kind [MAX_CHUNKS];
    int           chunk_count = 0;
    logic [128:0] beats [$];
    int           expected_node_writes = 0;
    int           expected_gauss_writes = 0;

    function automatic logic [127:0] random_word();
        return {$urandom, $urandom, $urandom, $urandom};
    endfunction

    // Builds the beats of chunk seq; the tag is seq, so a tag names its chunk
    task automatic make_chunk(input int nodes, input int gausses, input int kind);
        int           seq;
        int           header_nodes;
        int           header_gausses;
        int           region_beats;
        int           total;
        int           cut;
        logic [128:0] body [$];
        logic [127:0] header;
        logic [127:0] word;

        seq = chunk_count;
        chunk_count++;
        chunk_nodes[seq]   = nodes;
        chunk_gausses[seq] = gausses;
        chunk_kind[seq]    = kind;

        for (int i = 0; i < nodes; i++) begin
            exp_node[seq][i] = random_word();
        end
        for (int g = 0; g < gausses; g++) begin
            exp_gauss[seq][g] = {$urandom, random_word()};
        end

        header_nodes   = nodes;
        header_gausses = gausses;
        if (kind == ZERO_NODES || kind == BAD_LAST) begin
            header_nodes = 0;
        end else if (kind == MANY_NODES) begin
            header_nodes = 513 + ($urandom % 511);
        end else if (kind == MANY_GAUSSES) begin
            header_gausses = 513 + ($urandom % 511);
        end
        header = random_word();
        header[9:0]   = 10'(header_nodes);
        header[25:16] = 10'(header_gausses);
        header[38:32] = 7'(seq);

        for (int i = 0; i < nodes; i++) begin
            body.push_back({1'b0, exp_node[seq][i]});
        end
        region_beats = (160 * gausses + 127) / 128;
        for (int k = 0; k < region_beats; k++) begin
            word = random_word();
            for (int bit_index = 0; bit_index < 128; bit_index++) begin
                int region_bit;
                region_bit = 128 * k + bit_index;
                if (region_bit < 160 * gausses) begin
                    word[bit_index] = exp_gauss[seq][region_bit / 160][region_bit % 160];
                end
            end
            body.push_back({1'b0, word});
        end
        total = body.size();

        // Writes happen for every beat before the one that aborts the chunk
        case (kind)
            HEADER_LAST, BAD_LAST: begin
                beats.push_back({1'b1, header});
                return;
            end
            EARLY_NODES: begin
                cut = $urandom % ((gausses == 0) ? nodes - 1 : nodes);
                body[cut][128] = 1'b1;
                total = cut + 1;
                expected_node_writes += cut;
            end
            EARLY_GAUSS: begin
                cut = nodes + ($urandom % (region_beats - 1));
                body[cut][128] = 1'b1;
                total = cut + 1;
                expected_node_writes  += nodes;
                expected_gauss_writes += (128 * (cut - nodes)) / 160;
            end
            MISSING_LAST: begin
                int extra;
                expected_node_writes  += (gausses == 0) ? nodes - 1 : nodes;
                expected_gauss_writes += (gausses == 0) ? 0 : gausses - 1;
                extra = 1 + ($urandom % 3);
                for (int k = 0; k < extra; k++) begin
                    body.push_back({k == extra - 1, random_word()});
                end
                total = body.size();
            end
            GOOD: begin
                body[total - 1][128] = 1'b1;
                expected_node_writes  += nodes;
                expected_gauss_writes += gausses;
            end
            default: begin
                int extra;
                extra = $urandom % 4;
                for (int k = 0; k < extra; k++) begin
                    body.push_back({1'b0, random_word()});
                end
                body.push_back({1'b1, random_word()});
                total = body.size();
            end
        endcase

        beats.push_back({1'b0, header});
        for (int k = 0; k < total; k++) begin
            beats.push_back(body[k]);
        end
    endtask

    // Fill port driver
    int  valid_rate = 80;
    int  beats_sent = 0;
    int  first_take = -1;
    int  last_take = 0;
    int  cycle = 0;

    always @(posedge clk) begin
        cycle++;
        if (fill_valid && fill_ready && !rst) begin
            void'(beats.pop_front());
            beats_sent++;
            if (first_take < 0) begin
                first_take = cycle;
            end
            last_take = cycle;
        end
    end

    always @(negedge clk) begin
        if (!rst && beats.size() != 0 && ($urandom % 100) < valid_rate) begin
            fill_valid <= 1'b1;
            fill_data  <= beats[0][127:0];
            fill_last  <= beats[0][128];
        end else if (!(fill_valid && !fill_ready)) begin
            fill_valid <= 1'b0;
            fill_data  <= random_word();
            fill_last  <= $urandom % 2 == 0;
        end
    end

    // A beat once offered stays until taken
    always @(posedge clk) begin
        if (!rst && fill_valid && !fill_ready && beats.size() == 0) begin
            fail("offered beat vanished");
        end
    end

    // Half holders as seen from the traversal and fetch models
    int node_writes = 0;
    int gauss_writes = 0;
    int node_busy  [2] = '{0, 0};
    int gauss_busy [2] = '{0, 0};
    int overlap_writes = 0;

    always @(posedge clk) begin
        if (!rst) begin
            if (node_we != 4'd0 && node_busy[node_waddr[7]] != 0) begin
                fail($sformatf("node write into half %0d while it is traversed", node_waddr[7]));
            end
            if (gauss_we != 4'd0 && gauss_busy[gauss_waddr[7]] != 0) begin
                fail($sformatf("Gaussian write into half %0d while it is fetched", gauss_waddr[7]));
            end
            node_writes  += int'(node_we != 4'd0);
            gauss_writes += int'(gauss_we != 4'd0);
            if (node_we != 4'd0 && gauss_busy[node_waddr[7]] != 0) begin
                overlap_writes++;
            end
            if (node_we != 4'd0 && !$onehot(node_we)) begin
                fail("node write enables not one-hot");
            end
            if (gauss_we != 4'd0 && !$onehot(gauss_we)) begin
                fail("Gaussian write enables not one-hot");
            end
        end
    end

    // Read checks: each bank returns in grant order, and read data is held
    logic [127:0] node_pending  [4][$];
    logic [159:0] gauss_pending [4][$];
    logic [127:0] node_last  [4];
    logic [159:0] gauss_last [4];
    logic [3:0]   node_seen  = 4'd0;
    logic [3:0]   gauss_seen = 4'd0;
    int           node_reads = 0;
    int           gauss_reads = 0;

    always @(posedge clk) begin
        for (int b = 0; b < 4; b++) begin
            if (nrd_rvalid[b]) begin
                if (node_pending[b].size() == 0) begin
                    fail($sformatf("unexpected node read data in bank %0d", b));
                end else begin
                    if (nrd_rdata[b] !== node_pending[b][0]) begin
                        fail($sformatf("bank %0d node data %h, expected %h", b, nrd_rdata[b],
                                       node_pending[b][0]));
                    end
                    if (nrd_rtag[b] !== 3'(b)) begin
                        fail("node read tag lost");
                    end
                    void'(node_pending[b].pop_front());
                end
                node_last[b] = nrd_rdata[b];
                node_seen[b] = 1'b1;
                node_reads++;
            end else if (node_seen[b] && nrd_rdata[b] !== node_last[b]) begin
                fail($sformatf("bank %0d node read data not held", b));
            end
            if (grd_rvalid[b]) begin
                if (gauss_pending[b].size() == 0) begin
                    fail($sformatf("unexpected Gaussian read data in bank %0d", b));
                end else begin
                    if (grd_rdata[b] !== gauss_pending[b][0]) begin
                        fail($sformatf("bank %0d Gaussian data %h, expected %h", b, grd_rdata[b],
                                       gauss_pending[b][0]));
                    end
                    void'(gauss_pending[b].pop_front());
                end
                gauss_last[b] = grd_rdata[b];
                gauss_seen[b] = 1'b1;
                gauss_reads++;
            end else if (gauss_seen[b] && grd_rdata[b] !== gauss_last[b]) begin
                fail($sformatf("bank %0d Gaussian read data not held", b));
            end
        end
    end

    task automatic read_node(input int bank, input logic [7:0] addr, input logic [127:0] expected);
        @(negedge clk);
        nrd_req[bank]  = 1'b1;
        nrd_addr[bank] = addr;
        do begin
            @(posedge clk);
        end while (!nrd_gnt[bank]);
        node_pending[bank].push_back(expected);
        @(negedge clk);
        nrd_req[bank] = 1'b0;
    endtask

    task automatic read_gauss(input int bank, input logic [7:0] addr, input logic [159:0] expected);
        @(negedge clk);
        grd_req[bank]  = 1'b1;
        grd_addr[bank] = addr;
        do begin
            @(posedge clk);
        end while (!grd_gnt[bank]);
        gauss_pending[bank].push_back(expected);
        @(negedge clk);
        grd_req[bank] = 1'b0;
    endtask

    // Traversal model: takes ready chunks in order and reads back every node
    int  headers_seen = 0;
    int  next_good = 0;
    int  taken_count = 0;
    int  trav_abort_count = 0;
    int  take_delay = 20;
    int  trav_delay = 10;
    int  fetch_delay = 10;
    int  sent_delay = 4;
    int  gauss_queue [$];
    int  gauss_queue_ctx [$];
    int  sent_queue [$];

    function automatic int expected_half(input int seq);
        return seq % 2;
    endfunction

    task automatic traverse();
        forever begin
            int seq;
            int ctx;
            int half;
            int abort;
            do begin
                @(posedge clk);
            end while (!chunk_valid);
            repeat ($urandom % (take_delay + 1)) @(posedge clk);
            @(negedge clk);
            chunk_ready = 1'b1;
            @(posedge clk);
            ctx  = chunk_ctx;
            half = chunk_half;
            seq  = ctx_tag[7 * ctx +: 7];
            @(negedge clk);
            chunk_ready = 1'b0;

            while (next_good < chunk_count && chunk_kind[next_good] != GOOD) begin
                next_good++;
            end
            if (seq != next_good) begin
                fail($sformatf("chunk %0d handed to traversal, expected %0d", seq, next_good));
            end
            next_good = seq + 1;
            if (half != expected_half(seq) || ctx_half[ctx] != 1'(half)) begin
                fail($sformatf("chunk %0d in half %0d", seq, half));
            end
            if (ctx_nodes[10 * ctx +: 10] != 10'(chunk_nodes[seq])
                || ctx_gausses[10 * ctx +: 10] != 10'(chunk_gausses[seq])) begin
                fail($sformatf("chunk %0d counts wrong in the context table", seq));
            end
            if (!ctx_live[ctx]) begin
                fail($sformatf("context %0d not live after the take", ctx));
            end
            taken_count++;
            node_busy[half]++;
            if (chunk_gausses[seq] != 0) begin
                gauss_busy[half]++;
                gq_ctx_busy[ctx] = 1'b1;
            end

            for (int i = 0; i < chunk_nodes[seq]; i++) begin
                read_node(i % 4, {1'(half), 7'(i / 4)}, exp_node[seq][i]);
            end
            repeat ($urandom % (trav_delay + 1)) @(posedge clk);
            abort = ($urandom % 8) == 0;
            trav_abort_count += abort;
            @(negedge clk);
            trav_done       = 1'b1;
            trav_done_ctx   = 2'(ctx);
            trav_done_abort = 1'(abort);
            node_busy[half]--;
            @(negedge clk);
            trav_done = 1'b0;
            gauss_queue.push_back(seq);
            gauss_queue_ctx.push_back(ctx);
        end
    endtask

    // Fetch model: reads every Gaussian of a chunk and issues it to projection
    task automatic fetch();
        forever begin
            int seq;
            int ctx;
            int half;
            while (gauss_queue.size() == 0) begin
                @(posedge clk);
            end
            seq  = gauss_queue.pop_front();
            ctx  = gauss_queue_ctx.pop_front();
            half = expected_half(seq);
            for (int g = 0; g < chunk_gausses[seq]; g++) begin
                read_gauss(g % 4, {1'(half), 7'(g / 4)}, exp_gauss[seq][g]);
                repeat ($urandom % (fetch_delay + 1)) @(posedge clk);
                @(negedge clk);
                g_issued     = 1'b1;
                g_issued_ctx = 2'(ctx);
                sent_queue.push_back(ctx);
                @(negedge clk);
                g_issued = 1'b0;
            end
            if (chunk_gausses[seq] != 0) begin
                gq_ctx_busy[ctx] = 1'b0;
                gauss_busy[half]--;
            end
        end
    endtask

    // Splat port model: Gaussians leave after a random delay
    task automatic send();
        forever begin
            int ctx;
            while (sent_queue.size() == 0) begin
                @(posedge clk);
            end
            repeat ($urandom % (sent_delay + 1)) @(posedge clk);
            ctx = sent_queue.pop_front();
            @(negedge clk);
            sent     = 1'b1;
            sent_ctx = 2'(ctx);
            @(negedge clk);
            sent = 1'b0;
        end
    endtask

    // Events
    int done_count = 0;
    int error_count = 0;
    int abort_count = 0;

    always @(posedge clk) begin
        if (!rst) begin
            done_count  += int'(ev_done);
            error_count += int'(ev_error);
            abort_count += int'(abort_set);
            if (ev_error && !ev_done) begin
                fail("chunk error without chunk done");
            end
        end
    end

    task automatic wait_idle(input int limit);
        int cycles = 0;
        while ((beats.size() != 0 || busy || taken_count < expected_taken()) && cycles < limit) begin
            @(posedge clk);
            cycles++;
        end
        repeat (20) @(posedge clk);
        if (cycles >= limit) begin
            fail($sformatf("not idle after %0d cycles: %0d beats left, busy %0b", limit, beats.size(), busy));
        end
    endtask

    function automatic int expected_taken();
        int count = 0;
        for (int seq = 0; seq < chunk_count; seq++) begin
            count += int'(chunk_kind[seq] == GOOD);
        end
        return count;
    endfunction

    task automatic check_totals();
        int bad = 0;
        for (int seq = 0; seq < chunk_count; seq++) begin
            bad += int'(chunk_kind[seq] != GOOD);
        end
        if (taken_count != expected_taken()) begin
            fail($sformatf("%0d chunks traversed, expected %0d", taken_count, expected_taken()));
        end
        if (done_count != chunk_count) begin
            fail($sformatf("%0d chunk done events for %0d chunks", done_count, chunk_count));
        end
        if (error_count != bad + trav_abort_count || abort_count != bad + trav_abort_count) begin
            fail($sformatf("%0d error and %0d abort events, expected %0d", error_count, abort_count,
                           bad + trav_abort_count));
        end
        if (node_writes != expected_node_writes || gauss_writes != expected_gauss_writes) begin
            fail($sformatf("%0d node and %0d Gaussian writes, expected %0d and %0d", node_writes, gauss_writes,
                           expected_node_writes, expected_gauss_writes));
        end
        if (ctx_live != 4'd0 || chunk_valid) begin
            fail("contexts left live at the end");
        end
        for (int b = 0; b < 4; b++) begin
            if (node_pending[b].size() != 0 || gauss_pending[b].size() != 0) begin
                fail($sformatf("bank %0d has reads that never returned", b));
            end
        end
    endtask

    // Sizes that hit every packing phase, the limits and the empty region
    int sizes [12][2] = '{'{1, 0}, '{512, 512}, '{3, 1}, '{7, 2}, '{2, 3}, '{9, 4}, '{4, 5},
                          '{1, 511}, '{512, 0}, '{33, 17}, '{100, 250}, '{5, 6}};

    task automatic run_stream();
        for (int k = 0; k < 12; k++) begin
            make_chunk(sizes[k][0], sizes[k][1], GOOD);
        end
    endtask

    task automatic run_framing();
        int kinds [14] = '{GOOD, ZERO_NODES, GOOD, MANY_NODES, MANY_GAUSSES, GOOD, HEADER_LAST,
                           EARLY_NODES, GOOD, EARLY_GAUSS, MISSING_LAST, GOOD, BAD_LAST, GOOD};
        for (int k = 0; k < 14; k++) begin
            make_chunk(1 + ($urandom % 40), 1 + ($urandom % 30), kinds[k]);
        end
        make_chunk(1 + ($urandom % 40), 0, MISSING_LAST);
        make_chunk(1 + ($urandom % 40), 0, GOOD);
        make_chunk(2 + ($urandom % 40), 0, EARLY_NODES);
        make_chunk(1 + ($urandom % 40), 1 + ($urandom % 30), GOOD);
    endtask

    task automatic run_contexts();
        // Small chunks and a slow splat port keep every context live
        sent_delay = 60;
        take_delay = 2;
        for (int k = 0; k < 16; k++) begin
            make_chunk(1 + ($urandom % 12), 1 + ($urandom % 12), GOOD);
        end
    endtask

    int   max_live = 0;
    logic [3:0] ctx_used = 4'd0;

    always @(posedge clk) begin
        if (!rst) begin
            if ($countones(ctx_live) > max_live) begin
                max_live = $countones(ctx_live);
            end
            if (chunk_valid && chunk_ready) begin
                ctx_used[chunk_ctx] = 1'b1;
            end
        end
    end

    // Reset in the middle of a chunk, then a clean start in half 0
    task automatic run_reset();
        make_chunk(40, 20, GOOD);
        while (beats_sent < 15) begin
            @(posedge clk);
        end
        @(negedge clk);
        rst = 1'b1;
        beats.delete();
        fill_valid = 1'b0;
        chunk_count = 0;
        expected_node_writes = 0;
        expected_gauss_writes = 0;
        #0.1;
        if (fill_ready) begin
            fail("fill_ready high in the cycle the reset takes hold");
        end
        repeat (16) @(posedge clk);
        node_writes = 0;
        gauss_writes = 0;
        if (busy || chunk_valid || ctx_live != 4'd0 || node_we != 4'd0 || gauss_we != 4'd0) begin
            fail("fill state not cleared by reset");
        end
        @(negedge clk);
        rst = 1'b0;
        #0.1;
        if (!fill_ready) begin
            fail("fill_ready low in the first cycle after reset");
        end
        make_chunk(6, 9, GOOD);
        make_chunk(5, 4, GOOD);
        make_chunk(8, 1, GOOD);
    endtask

    // Protocol faults from the neighbours, each of which the unit's checks must flag
    task automatic inject_fault(input int kind);
        @(negedge clk);
        case (kind)
            1: sent = 1'b1;
            2: trav_done = 1'b1;
            default: g_issued = 1'b1;
        endcase
        @(negedge clk);
        sent      = 1'b0;
        trav_done = 1'b0;
        g_issued  = 1'b0;
    endtask

    string test_name = "stream";
    int    inject = 0;

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("valid_rate=%d", valid_rate));
        void'($value$plusargs("inject=%d", inject));

        repeat (4) @(posedge clk);
        @(negedge clk);
        rst = 1'b0;

        if (inject != 0) begin
            inject_fault(inject);
        end

        if (test_name == "reset") begin
            run_reset();
        end

        fork
            traverse();
            fetch();
            send();
        join_none

        case (test_name)
            "stream":   run_stream();
            "framing":  run_framing();
            "contexts": run_contexts();
            "reset":    ;
            "rate": begin
                valid_rate = 100;
                make_chunk(512, 512, GOOD);
            end
            default:    fail({"unknown test ", test_name});
        endcase

        wait_idle(60000);
        check_totals();

        if (test_name == "stream" && (node_reads != 1189 || gauss_reads != 1311)) begin
            fail($sformatf("%0d node and %0d Gaussian reads", node_reads, gauss_reads));
        end
        if (test_name == "rate" && last_take - first_take != beats_sent - 1) begin
            fail($sformatf("%0d beats took %0d cycles at full rate", beats_sent, last_take - first_take + 1));
        end
        if (test_name == "contexts") begin
            if (max_live < 4 || ctx_used != 4'hf) begin
                fail($sformatf("contexts not all in use: peak %0d, used %b", max_live, ctx_used));
            end
            if (overlap_writes == 0) begin
                fail("node part never refilled while its Gaussians drained");
            end
        end

        $display("fill_tb: %s: %0d chunks, %0d beats, %0d node and %0d Gaussian reads, %0d done, %0d with errors",
                 test_name, chunk_count, beats_sent, node_reads, gauss_reads, done_count, error_count);
        $display("fill_tb: peak live contexts %0d, node writes beside draining Gaussians %0d",
                 max_live, overlap_writes);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    initial begin
        #200000;
        $display("fill_tb: watchdog expired");
        $display("BENCH FAIL");
        $finish;
    end

endmodule
