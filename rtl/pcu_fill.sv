// Fill unit: takes chunks from the fill port, writes node and Gaussian records into
// the free half of every bank, and keeps the four-entry context table. Beats go from
// the input flops into a three-entry buffer, because fill_ready is decided a cycle
// ahead. A chunk is handed to traversal once all its beats are written, and its
// context is freed when traversal, fetch and the splat port are all done with it.

module pcu_fill (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    input  logic         fill_valid,
    output logic         fill_ready,
    input  logic [127:0] fill_data,
    input  logic         fill_last,

    output logic [3:0]   node_we,
    output logic [7:0]   node_waddr,
    output logic [127:0] node_wdata,
    output logic [3:0]   gauss_we,
    output logic [7:0]   gauss_waddr,
    output logic [159:0] gauss_wdata,

    output logic         chunk_valid,
    input  logic         chunk_ready,
    output logic [1:0]   chunk_ctx,
    output logic         chunk_half,
    output logic [39:0]  ctx_nodes,
    output logic [39:0]  ctx_gausses,
    output logic [27:0]  ctx_tag,
    output logic [3:0]   ctx_half,
    output logic [3:0]   ctx_live,

    input  logic         trav_done,
    input  logic [1:0]   trav_done_ctx,
    input  logic         trav_done_abort,
    input  logic [3:0]   gq_ctx_busy,
    input  logic         g_issued,
    input  logic [1:0]   g_issued_ctx,
    input  logic         sent,
    input  logic [1:0]   sent_ctx,

    output logic         ev_done,
    output logic         ev_error,
    output logic         abort_set,
    output logic         busy
);

    localparam logic [1:0] ST_HEADER = 2'd0;
    localparam logic [1:0] ST_NODES  = 2'd1;
    localparam logic [1:0] ST_GAUSS  = 2'd2;
    localparam logic [1:0] ST_DROP   = 2'd3;

    // Input flops
    logic         ready_q;
    logic         in_valid;
    logic         in_taken;
    logic         in_last;
    logic [127:0] in_data;
    logic         in_clk;
    logic         beat;

    pcu_icg u_input_icg (
        .clk     (clk),
        .en      (ready_q),
        .test_en (scan_en),
        .gclk    (in_clk)
    );

    always_ff @(posedge clk) begin
        in_valid <= fill_valid;
    end

    always_ff @(posedge in_clk) begin
        in_last <= fill_last;
        in_data <= fill_data;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            in_taken <= 1'b0;
        end else begin
            in_taken <= ready_q;
        end
    end

    assign beat       = in_valid & in_taken;
    assign fill_ready = ready_q & ~rst;

    // Beat buffer
    logic [127:0]      fifo_data [3];
    logic              fifo_last [3];
    logic [2:0]        wr_sel;
    logic [2:0]        rd_sel;
    logic [1:0]        count;
    logic              pop;
    logic              head_valid;
    logic [127:0]      head_data;
    logic              head_last;

    for (genvar i = 0; i < 3; i++) begin : g_fifo
        logic         entry_clk;
        logic [127:0] entry_data;
        logic         entry_last;

        pcu_icg u_entry_icg (
            .clk     (clk),
            .en      (beat && wr_sel[i]),
            .test_en (scan_en),
            .gclk    (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry_data <= in_data;
            entry_last <= in_last;
        end

        assign fifo_data[i] = entry_data;
        assign fifo_last[i] = entry_last;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            wr_sel <= 3'b001;
            rd_sel <= 3'b001;
            count  <= 2'd0;
        end else begin
            if (beat) begin
                wr_sel <= {wr_sel[1:0], wr_sel[2]};
            end
            if (pop) begin
                rd_sel <= {rd_sel[1:0], rd_sel[2]};
            end
            count <= count + 2'(beat) - 2'(pop);
        end
    end

    assign head_valid = count != 2'd0;

    // One-hot read select keeps the wide head mux to one gate level
    always_comb begin
        head_data = '0;
        head_last = 1'b0;
        for (int i = 0; i < 3; i++) begin
            head_data = head_data | ({128{rd_sel[i]}} & fifo_data[i]);
            head_last = head_last | (rd_sel[i] & fifo_last[i]);
        end
    end

    // Ready is set a cycle ahead, so it leaves room for the beat in the input flops,
    // the beat that may be taken now and the one that may be taken next.
    always_ff @(posedge clk) begin
        if (rst) begin
            ready_q <= 1'b1;
        end else begin
            ready_q <= (3'(count) + 3'(beat) + 3'(ready_q)) <= (3'd2 + 3'(pop));
        end
    end

    // Context table
    logic [3:0]       live;
    logic [3:0]       filling;
    logic [3:0]       started;
    logic [3:0]       trav_finished;
    logic [3:0]       error_flag;
    logic [3:0]       node_claim;
    logic [3:0]       gauss_claim;
    logic [3:0]       half;
    logic [3:0][6:0]  tag;
    logic [3:0][9:0]  nodes;
    logic [3:0][9:0]  gausses;
    logic [3:0][9:0]  outstanding;

    logic [1:0] node_claimed;
    logic [1:0] gauss_claimed;
    logic       ctx_free;
    logic [1:0] free_ctx;

    always_comb begin
        node_claimed  = 2'b00;
        gauss_claimed = 2'b00;
        for (int c = 0; c < 4; c++) begin
            if (live[c] && node_claim[c]) begin
                node_claimed[half[c]] = 1'b1;
            end
            if (live[c] && gauss_claim[c]) begin
                gauss_claimed[half[c]] = 1'b1;
            end
        end
    end

    always_comb begin
        free_ctx = 2'd0;
        for (int c = 3; c >= 0; c--) begin
            if (!live[c]) begin
                free_ctx = 2'(c);
            end
        end
    end

    assign ctx_free = ~&live;

    // Chunk framing state
    logic [1:0] state;
    logic [1:0] cur_ctx;
    logic       cur_half;
    logic       next_half;
    logic [9:0] nodes_left;
    logic [9:0] chunk_gausses;
    logic       has_gauss;
    logic [9:0] gbeats_left;
    logic [8:0] node_index;
    logic [8:0] gauss_index;
    logic [2:0] phase;
    logic       gauss_owned;

    // Header fields
    logic [9:0]  head_nodes;
    logic [9:0]  head_gausses;
    logic [6:0]  head_tag;
    logic        header_good;

    assign head_nodes   = head_data[9:0];
    assign head_gausses = head_data[25:16];
    assign head_tag     = head_data[38:32];
    assign header_good  = head_nodes != 10'd0 && head_nodes <= 10'd512 && head_gausses <= 10'd512;

    // Beat decode
    logic pop_allowed;
    logic final_beat;
    logic take_header;
    logic take_body;
    logic early_last;
    logic missing_last;
    logic fill_abort;
    logic fill_complete;
    logic write_node;
    logic write_gauss;
    logic claim_gauss;

    always_comb begin
        case (state)
            ST_HEADER: pop_allowed = ctx_free && !node_claimed[next_half];
            ST_GAUSS:  pop_allowed = gauss_owned || !gauss_claimed[cur_half];
            default:   pop_allowed = 1'b1;
        endcase
    end

    assign pop = head_valid && pop_allowed;

    assign final_beat = (state == ST_NODES) ? (nodes_left == 10'd1 && !has_gauss)
                                            : (gbeats_left == 10'd1);

    assign take_header  = pop && state == ST_HEADER;
    assign take_body    = pop && (state == ST_NODES || state == ST_GAUSS);
    assign early_last   = take_body && head_last && !final_beat;
    assign missing_last = take_body && !head_last && final_beat;

    assign fill_abort    = (take_header && (!header_good || head_last)) || early_last || missing_last;
    assign fill_complete = take_body && head_last && final_beat;
    assign write_node    = take_body && state == ST_NODES && !early_last && !missing_last;
    assign write_gauss   = take_body && state == ST_GAUSS && !early_last && !missing_last && phase != 3'd0;
    assign claim_gauss   = take_body && state == ST_GAUSS && !gauss_owned && !early_last && !missing_last;

    logic [1:0] abort_ctx;

    assign abort_ctx = take_header ? free_ctx : cur_ctx;

    always_ff @(posedge clk) begin
        if (rst) begin
            state         <= ST_HEADER;
            cur_ctx       <= 2'd0;
            cur_half      <= 1'b0;
            next_half     <= 1'b0;
            nodes_left    <= 10'd0;
            chunk_gausses <= 10'd0;
            has_gauss     <= 1'b0;
            node_index    <= 9'd0;
            gauss_index   <= 9'd0;
            phase         <= 3'd0;
            gauss_owned   <= 1'b0;
        end else if (pop) begin
            case (state)
                ST_HEADER: begin
                    cur_ctx       <= free_ctx;
                    cur_half      <= next_half;
                    next_half     <= ~next_half;
                    nodes_left    <= head_nodes;
                    chunk_gausses <= head_gausses;
                    has_gauss     <= head_gausses != 10'd0;
                    node_index    <= 9'd0;
                    gauss_index   <= 9'd0;
                    phase         <= 3'd0;
                    gauss_owned   <= 1'b0;
                    if (!header_good && !head_last) begin
                        state <= ST_DROP;
                    end else if (header_good && !head_last) begin
                        state <= ST_NODES;
                    end
                end
                ST_NODES: begin
                    nodes_left <= nodes_left - 10'd1;
                    node_index <= node_index + 9'd1;
                    if (missing_last) begin
                        state <= ST_DROP;
                    end else if (head_last) begin
                        state <= ST_HEADER;
                    end else if (nodes_left == 10'd1) begin
                        state <= ST_GAUSS;
                    end
                end
                ST_GAUSS: begin
                    phase       <= (phase == 3'd4) ? 3'd0 : phase + 3'd1;
                    gauss_owned <= 1'b1;
                    if (phase != 3'd0) begin
                        gauss_index <= gauss_index + 9'd1;
                    end
                    if (missing_last) begin
                        state <= ST_DROP;
                    end else if (head_last) begin
                        state <= ST_HEADER;
                    end
                end
                default: begin
                    if (head_last) begin
                        state <= ST_HEADER;
                    end
                end
            endcase
        end
    end

    // Gaussian beat count, ceil(160 G / 128), formed while the node beats go by
    // because every chunk has at least one node beat
    always_ff @(posedge clk) begin
        if (rst) begin
            gbeats_left <= 10'd0;
        end else if (state == ST_NODES) begin
            gbeats_left <= 10'(({2'b00, chunk_gausses} + {chunk_gausses, 2'b00} + 12'd3) >> 2);
        end else if (pop && state == ST_GAUSS) begin
            gbeats_left <= gbeats_left - 10'd1;
        end
    end

    // Node writes
    logic node_data_clk;

    pcu_icg u_node_data_icg (
        .clk     (clk),
        .en      (write_node),
        .test_en (scan_en),
        .gclk    (node_data_clk)
    );

    always_ff @(posedge node_data_clk) begin
        node_wdata <= head_data;
        node_waddr <= {cur_half, node_index[8:2]};
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            node_we <= 4'd0;
        end else begin
            node_we <= write_node ? 4'd1 << node_index[1:0] : 4'd0;
        end
    end

    // Gaussian packing: five beats carry four 160-bit records, so a beat completes
    // at most one record. The packing register keeps the part of the beat that
    // belongs to the next record.
    logic [127:0] pack_data;
    logic [159:0] packed_record;
    logic         pack_load;
    logic         pack_clk;

    assign pack_load = take_body && state == ST_GAUSS && phase != 3'd4;

    always_comb begin
        case (phase)
            3'd1:    packed_record = {head_data[31:0], pack_data[127:0]};
            3'd2:    packed_record = {head_data[63:0], pack_data[95:0]};
            3'd3:    packed_record = {head_data[95:0], pack_data[63:0]};
            default: packed_record = {head_data[127:0], pack_data[31:0]};
        endcase
    end

    pcu_icg u_pack_icg (
        .clk     (clk),
        .en      (pack_load),
        .test_en (scan_en),
        .gclk    (pack_clk)
    );

    always_ff @(posedge pack_clk) begin
        pack_data <= head_data >> {phase[1:0], 5'd0};
    end

    // Gaussian writes
    logic gauss_data_clk;

    pcu_icg u_gauss_data_icg (
        .clk     (clk),
        .en      (write_gauss),
        .test_en (scan_en),
        .gclk    (gauss_data_clk)
    );

    always_ff @(posedge gauss_data_clk) begin
        gauss_wdata <= packed_record;
        gauss_waddr <= {cur_half, gauss_index[8:2]};
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            gauss_we <= 4'd0;
        end else begin
            gauss_we <= write_gauss ? 4'd1 << gauss_index[1:0] : 4'd0;
        end
    end

    // Ready chunks wait in order for traversal. At most two can wait, because
    // each holds the node part of its half until traversal has finished it.
    logic       complete_pending;
    logic [1:0] complete_ctx;
    logic [1:0] queue_valid;
    logic [1:0] queue_ctx0;
    logic [1:0] queue_ctx1;
    logic       chunk_take;

    assign chunk_valid = queue_valid[0];
    assign chunk_ctx   = queue_ctx0;
    assign chunk_half  = half[queue_ctx0];
    assign chunk_take  = chunk_valid && chunk_ready;

    // Push a complete chunk a cycle late, so its last write is done before it is seen
    always_ff @(posedge clk) begin
        if (rst) begin
            complete_pending <= 1'b0;
            complete_ctx     <= 2'd0;
        end else begin
            complete_pending <= fill_complete;
            complete_ctx     <= cur_ctx;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            queue_valid <= 2'b00;
            queue_ctx0  <= 2'd0;
            queue_ctx1  <= 2'd0;
        end else begin
            case ({chunk_take, complete_pending})
                2'b01: begin
                    if (!queue_valid[0]) begin
                        queue_valid[0] <= 1'b1;
                        queue_ctx0     <= complete_ctx;
                    end else begin
                        queue_valid[1] <= 1'b1;
                        queue_ctx1     <= complete_ctx;
                    end
                end
                2'b10: begin
                    queue_valid <= {1'b0, queue_valid[1]};
                    queue_ctx0  <= queue_ctx1;
                end
                2'b11: begin
                    if (queue_valid[1]) begin
                        queue_ctx0 <= queue_ctx1;
                        queue_ctx1 <= complete_ctx;
                    end else begin
                        queue_ctx0 <= complete_ctx;
                    end
                end
                default: begin
                end
            endcase
        end
    end

    // Events from traversal, fetch and the splat port, registered together so that
    // their order relative to each other is kept.
    logic       done_in;
    logic [1:0] done_in_ctx;
    logic       done_in_abort;
    logic [3:0] fetch_busy;
    logic       issued_in;
    logic [1:0] issued_in_ctx;
    logic       sent_in;
    logic [1:0] sent_in_ctx;

    always_ff @(posedge clk) begin
        if (rst) begin
            done_in    <= 1'b0;
            fetch_busy <= 4'd0;
            issued_in  <= 1'b0;
            sent_in    <= 1'b0;
        end else begin
            done_in    <= trav_done;
            fetch_busy <= gq_ctx_busy;
            issued_in  <= g_issued;
            sent_in    <= sent;
        end
    end

    always_ff @(posedge clk) begin
        done_in_ctx   <= trav_done_ctx;
        done_in_abort <= trav_done_abort;
        issued_in_ctx <= g_issued_ctx;
        sent_in_ctx   <= sent_ctx;
    end

    // Chunk done, one context a cycle
    logic [3:0] done_ready;
    logic [3:0] done_pick;

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            done_ready[c] = live[c] && !filling[c] && trav_finished[c] && !fetch_busy[c]
                            && outstanding[c] == 10'd0;
        end
        done_pick = done_ready & ~(done_ready - 4'd1);
    end

    // Context updates
    always_ff @(posedge clk) begin
        if (rst) begin
            live          <= 4'd0;
            filling       <= 4'd0;
            started       <= 4'd0;
            trav_finished <= 4'd0;
            error_flag    <= 4'd0;
            node_claim    <= 4'd0;
            gauss_claim   <= 4'd0;
            outstanding   <= '0;
        end else begin
            for (int c = 0; c < 4; c++) begin
                if (take_header && free_ctx == 2'(c)) begin
                    live[c]          <= 1'b1;
                    filling[c]       <= 1'b1;
                    started[c]       <= 1'b0;
                    trav_finished[c] <= 1'b0;
                    error_flag[c]    <= 1'b0;
                    node_claim[c]    <= 1'b1;
                    gauss_claim[c]   <= 1'b0;
                end

                if (claim_gauss && cur_ctx == 2'(c)) begin
                    gauss_claim[c] <= 1'b1;
                end

                if (fill_complete && cur_ctx == 2'(c)) begin
                    filling[c] <= 1'b0;
                end

                if (fill_abort && abort_ctx == 2'(c)) begin
                    filling[c]       <= 1'b0;
                    trav_finished[c] <= 1'b1;
                    error_flag[c]    <= 1'b1;
                    node_claim[c]    <= 1'b0;
                    gauss_claim[c]   <= 1'b0;
                end

                if (chunk_take && chunk_ctx == 2'(c)) begin
                    started[c] <= 1'b1;
                end

                if (done_in && done_in_ctx == 2'(c)) begin
                    trav_finished[c] <= 1'b1;
                    node_claim[c]    <= 1'b0;
                    if (done_in_abort) begin
                        error_flag[c] <= 1'b1;
                    end
                end

                if (gauss_claim[c] && trav_finished[c] && !fetch_busy[c]) begin
                    gauss_claim[c] <= 1'b0;
                end

                outstanding[c] <= outstanding[c]
                                  + 10'(issued_in && issued_in_ctx == 2'(c))
                                  - 10'(sent_in && sent_in_ctx == 2'(c));

                if (done_pick[c]) begin
                    live[c]          <= 1'b0;
                    started[c]       <= 1'b0;
                    trav_finished[c] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int c = 0; c < 4; c++) begin
            if (take_header && free_ctx == 2'(c)) begin
                half[c]    <= next_half;
                tag[c]     <= head_tag;
                nodes[c]   <= head_nodes;
                gausses[c] <= head_gausses;
            end
        end
    end

    // Events to the registers
    always_ff @(posedge clk) begin
        if (rst) begin
            ev_done   <= 1'b0;
            ev_error  <= 1'b0;
            abort_set <= 1'b0;
            busy      <= 1'b0;
        end else begin
            ev_done   <= |done_pick;
            ev_error  <= |(done_pick & error_flag);
            abort_set <= fill_abort || (done_in && done_in_abort);
            busy      <= |live || state != ST_HEADER || head_valid || beat;
        end
    end

    // Context view for traversal
    always_comb begin
        for (int c = 0; c < 4; c++) begin
            ctx_nodes[10*c +: 10]   = nodes[c];
            ctx_gausses[10*c +: 10] = gausses[c];
            ctx_tag[7*c +: 7]       = tag[c];
        end
    end

    assign ctx_half = half;
    assign ctx_live = live & started;

    // Context table checks
    for (genvar c = 0; c < 4; c++) begin : g_check
        assert property (@(posedge clk) disable iff (rst !== 1'b0)
            (filling[c] || started[c] || trav_finished[c] || node_claim[c] || gauss_claim[c]) |-> live[c])
            else $error("context %0d has state but is not live", c);

        assert property (@(posedge clk) disable iff (rst !== 1'b0) started[c] |-> !filling[c])
            else $error("context %0d started while filling", c);

        assert property (@(posedge clk) disable iff (rst !== 1'b0) !live[c] |-> outstanding[c] == 10'd0)
            else $error("free context %0d has Gaussians outstanding", c);

        assert property (@(posedge clk) disable iff (rst !== 1'b0)
            sent_in && sent_in_ctx == 2'(c) |-> outstanding[c] != 10'd0 || (issued_in && issued_in_ctx == 2'(c)))
            else $error("splat sent for context %0d with none outstanding", c);
    end

    assert property (@(posedge clk) disable iff (rst !== 1'b0)
        done_in |-> live[done_in_ctx] && started[done_in_ctx] && !trav_finished[done_in_ctx])
        else $error("traversal done for a context that is not in traversal");

    assert property (@(posedge clk) disable iff (rst !== 1'b0) issued_in |-> live[issued_in_ctx] && started[issued_in_ctx])
        else $error("Gaussian issued for a context that is not in traversal");

    assert property (@(posedge clk) disable iff (rst !== 1'b0)
        !(live[0] && live[1] && node_claim[0] && node_claim[1] && half[0] == half[1])
        && !(live[0] && live[2] && node_claim[0] && node_claim[2] && half[0] == half[2])
        && !(live[0] && live[3] && node_claim[0] && node_claim[3] && half[0] == half[3])
        && !(live[1] && live[2] && node_claim[1] && node_claim[2] && half[1] == half[2])
        && !(live[1] && live[3] && node_claim[1] && node_claim[3] && half[1] == half[3])
        && !(live[2] && live[3] && node_claim[2] && node_claim[3] && half[2] == half[3]))
        else $error("node part of a half claimed twice");

    assert property (@(posedge clk) disable iff (rst !== 1'b0)
        !(gauss_claim[0] && gauss_claim[1] && half[0] == half[1])
        && !(gauss_claim[0] && gauss_claim[2] && half[0] == half[2])
        && !(gauss_claim[0] && gauss_claim[3] && half[0] == half[3])
        && !(gauss_claim[1] && gauss_claim[2] && half[1] == half[2])
        && !(gauss_claim[1] && gauss_claim[3] && half[1] == half[3])
        && !(gauss_claim[2] && gauss_claim[3] && half[2] == half[3]))
        else $error("Gaussian part of a half claimed twice");

    assert property (@(posedge clk) disable iff (rst !== 1'b0) complete_pending |-> !(queue_valid[1] && !chunk_take))
        else $error("ready chunk queue overflow");

    // Writes only into a half that the filling context holds
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
        node_we != 4'd0 |-> live[cur_ctx] && node_claim[cur_ctx] && half[cur_ctx] == node_waddr[7])
        else $error("node write to a half that is not held");

    assert property (@(posedge clk) disable iff (rst !== 1'b0)
        gauss_we != 4'd0 |-> live[cur_ctx] && gauss_claim[cur_ctx] && half[cur_ctx] == gauss_waddr[7])
        else $error("Gaussian write to a half that is not held");

    assert property (@(posedge clk) disable iff (rst !== 1'b0) count != 2'd3 || !beat)
        else $error("beat buffer overflow");

endmodule
