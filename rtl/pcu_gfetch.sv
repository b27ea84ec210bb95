// Gaussian fetch: a queue of emitted Gaussian ranges and the reads that feed the
// projection. Each Gaussian of the head range takes one of two read slots, at most
// one every GAUSS_INTERVAL cycles. The older slot is offered to the projection once
// its data sits in the bank's read register, which holds it until that bank is read
// again, so the younger slot never reads the older slot's bank.

module pcu_gfetch #(
    parameter int GAUSS_INTERVAL = 8
) (
    input  logic         clk,
    input  logic         rst,

    input  logic         emit_valid,
    input  logic [1:0]   emit_ctx,
    input  logic         emit_half,
    input  logic [8:0]   emit_first,
    input  logic [6:0]   emit_count,
    input  logic [65:0]  emit_center,
    output logic [3:0]   gq_free,

    output logic [3:0]   grd_req,
    output logic [31:0]  grd_addr,
    input  logic [3:0]   grd_gnt,
    input  logic [3:0]   grd_rvalid,
    input  logic [639:0] grd_rdata,

    input  logic [27:0]  ctx_tag,

    output logic         g_valid,
    input  logic         g_ready,
    output logic [1:0]   g_ctx,
    output logic [6:0]   g_tag,
    output logic [8:0]   g_index,
    output logic [65:0]  g_center,
    output logic [159:0] g_record,

    output logic         g_issued,
    output logic [1:0]   g_issued_ctx,
    output logic [3:0]   gq_ctx_busy
);

    localparam int PACE_WIDTH = $clog2(GAUSS_INTERVAL + 1);

    // Range queue, entry 0 is the head
    logic [7:0]  queue_valid;
    logic [1:0]  queue_ctx    [8];
    logic        queue_half   [8];
    logic [8:0]  queue_first  [8];
    logic [6:0]  queue_count  [8];
    logic [65:0] queue_center [8];
    logic [3:0]  queue_used;
    logic [6:0]  offset;

    // Read slots, 0 is the older
    logic [1:0]  slot_valid;
    logic [1:0]  slot_granted;
    logic [1:0]  slot_arrived;
    logic [1:0]  slot_bank   [2];
    logic [7:0]  slot_addr   [2];
    logic [1:0]  slot_ctx    [2];
    logic [8:0]  slot_index  [2];
    logic [65:0] slot_center [2];

    logic [PACE_WIDTH-1:0] pace;

    // Next Gaussian of the head range
    logic [8:0]  next_index;
    logic [1:0]  next_bank;
    logic        range_last;
    logic        fill;
    logic        accept;
    logic        fill_older;

    assign next_index = queue_first[0] + 9'(offset);
    assign next_bank  = next_index[1:0];
    assign range_last = (offset + 7'd1) == queue_count[0];

    assign fill = queue_valid[0]
                & (pace == '0)
                & ~slot_valid[1]
                & ~(slot_valid[0] & (slot_bank[0] == next_bank));

    assign accept     = g_valid & g_ready;
    assign fill_older = accept | ~slot_valid[0];

    // Queue
    logic       queue_pop;
    logic [2:0] write_slot;

    assign queue_pop  = fill & range_last;
    assign write_slot = 3'(queue_used - 4'(queue_pop));

    always_ff @(posedge clk) begin
        if (rst) begin
            queue_valid <= 8'd0;
            queue_used  <= 4'd0;
            gq_free     <= 4'd8;
            offset      <= 7'd0;
        end else begin
            if (queue_pop) begin
                queue_valid <= {1'b0, queue_valid[7:1]};
            end
            if (emit_valid) begin
                queue_valid[write_slot] <= 1'b1;
            end
            queue_used <= queue_used + 4'(emit_valid) - 4'(queue_pop);
            gq_free    <= 4'd8 - (queue_used + 4'(emit_valid) - 4'(queue_pop));
            if (queue_pop) begin
                offset <= 7'd0;
            end else if (fill) begin
                offset <= offset + 7'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < 8; i++) begin
            if (emit_valid & (write_slot == i[2:0])) begin
                queue_ctx[i]    <= emit_ctx;
                queue_half[i]   <= emit_half;
                queue_first[i]  <= emit_first;
                queue_count[i]  <= emit_count;
                queue_center[i] <= emit_center;
            end else if (queue_pop & (i < 7)) begin
                queue_ctx[i]    <= queue_ctx[(i + 1) % 8];
                queue_half[i]   <= queue_half[(i + 1) % 8];
                queue_first[i]  <= queue_first[(i + 1) % 8];
                queue_count[i]  <= queue_count[(i + 1) % 8];
                queue_center[i] <= queue_center[(i + 1) % 8];
            end
        end
    end

    // Read pacing
    always_ff @(posedge clk) begin
        if (rst) begin
            pace <= '0;
        end else if (fill) begin
            pace <= PACE_WIDTH'(GAUSS_INTERVAL - 1);
        end else if (pace != '0) begin
            pace <= pace - 1'b1;
        end
    end

    // Slot state after this cycle's grants and returns
    logic [1:0] granted_now;
    logic [1:0] arrived_now;

    always_comb begin
        for (int s = 0; s < 2; s++) begin
            granted_now[s] = slot_granted[s] | grd_gnt[slot_bank[s]];
            arrived_now[s] = slot_arrived[s] | (slot_granted[s] & grd_rvalid[slot_bank[s]]);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            slot_valid   <= 2'b00;
            slot_granted <= 2'b00;
            slot_arrived <= 2'b00;
        end else begin
            if (accept) begin
                slot_valid[0]   <= slot_valid[1];
                slot_granted[0] <= granted_now[1];
                slot_arrived[0] <= arrived_now[1];
                slot_valid[1]   <= 1'b0;
            end else begin
                slot_granted <= granted_now;
                slot_arrived <= arrived_now;
            end
            if (fill & fill_older) begin
                slot_valid[0]   <= 1'b1;
                slot_granted[0] <= 1'b0;
                slot_arrived[0] <= 1'b0;
            end else if (fill) begin
                slot_valid[1]   <= 1'b1;
                slot_granted[1] <= 1'b0;
                slot_arrived[1] <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (fill & fill_older) begin
            slot_bank[0]   <= next_bank;
            slot_addr[0]   <= {queue_half[0], next_index[8:2]};
            slot_ctx[0]    <= queue_ctx[0];
            slot_index[0]  <= next_index;
            slot_center[0] <= queue_center[0];
        end else if (accept) begin
            slot_bank[0]   <= slot_bank[1];
            slot_addr[0]   <= slot_addr[1];
            slot_ctx[0]    <= slot_ctx[1];
            slot_index[0]  <= slot_index[1];
            slot_center[0] <= slot_center[1];
        end
        if (fill & ~fill_older) begin
            slot_bank[1]   <= next_bank;
            slot_addr[1]   <= {queue_half[0], next_index[8:2]};
            slot_ctx[1]    <= queue_ctx[0];
            slot_index[1]  <= next_index;
            slot_center[1] <= queue_center[0];
        end
    end

    // Bank requests; the two slots never share a bank
    logic [1:0] requesting;

    assign requesting = slot_valid & ~slot_granted;

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            grd_req[b] = (requesting[0] & (slot_bank[0] == b[1:0]))
                       | (requesting[1] & (slot_bank[1] == b[1:0]));
            grd_addr[8*b +: 8] = (requesting[0] & (slot_bank[0] == b[1:0])) ? slot_addr[0] : slot_addr[1];
        end
    end

    // Projection side
    assign g_valid      = slot_valid[0] & slot_arrived[0];
    assign g_ctx        = slot_ctx[0];
    assign g_tag        = ctx_tag[7*slot_ctx[0] +: 7];
    assign g_index      = slot_index[0];
    assign g_center     = slot_center[0];
    assign g_record     = grd_rdata[160*slot_bank[0] +: 160];
    assign g_issued     = accept;
    assign g_issued_ctx = slot_ctx[0];

    // Work held per context
    always_comb begin
        for (int c = 0; c < 4; c++) begin
            gq_ctx_busy[c] = (slot_valid[0] & (slot_ctx[0] == c[1:0]))
                           | (slot_valid[1] & (slot_ctx[1] == c[1:0]));
            for (int i = 0; i < 8; i++) begin
                gq_ctx_busy[c] = gq_ctx_busy[c] | (queue_valid[i] & (queue_ctx[i] == c[1:0]));
            end
        end
    end

    // Checks
    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (!(emit_valid & ~queue_pop & (queue_used == 4'd8)))
                else $error("Gaussian queue overflow");
            assert (!(slot_valid == 2'b11 && slot_bank[0] == slot_bank[1]))
                else $error("read slots share a bank");
            assert (!(emit_valid & (emit_count == 7'd0)))
                else $error("empty range queued");
            assert (queue_valid == 8'((16'd1 << queue_used) - 16'd1))
                else $error("queue count mismatch");
        end
    end

endmodule
