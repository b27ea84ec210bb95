// Gaussian fetch: emitted Gaussian ranges and the reads that feed the projection.
// The range being read sits in a service register of its own, and the eight queue
// entries hold only ranges that wait, so a credit counts a waiting entry. Each
// Gaussian of the range in service takes one of two read slots, at most one every
// GAUSS_INTERVAL cycles. The older slot is offered to the projection once its data
// sits in the bank's read register, which holds it until that bank is read again,
// so the younger slot never reads the older slot's bank.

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

    // Range in service
    logic        service_valid;
    logic [1:0]  service_ctx;
    logic        service_half;
    logic [8:0]  service_first;
    logic [6:0]  service_count;
    logic [65:0] service_center;
    logic [6:0]  offset;

    // Waiting ranges, entry 0 is the oldest
    logic [7:0]  queue_valid;
    logic [1:0]  queue_ctx    [8];
    logic        queue_half   [8];
    logic [8:0]  queue_first  [8];
    logic [6:0]  queue_count  [8];
    logic [65:0] queue_center [8];
    logic [3:0]  queue_used;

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

    // Next Gaussian of the range in service
    logic [8:0]  next_index;
    logic [1:0]  next_bank;
    logic        range_last;
    logic        fill;
    logic        accept;
    logic        fill_older;

    assign next_index = service_first + 9'(offset);
    assign next_bank  = next_index[1:0];
    assign range_last = (offset + 7'd1) == service_count;

    assign fill = service_valid
                & (pace == '0)
                & ~slot_valid[1]
                & ~(slot_valid[0] & (slot_bank[0] == next_bank));

    assign accept     = g_valid & g_ready;
    assign fill_older = accept | ~slot_valid[0];

    // Service register loads in the cycle its range takes its last read, so the
    // read pace carries on into the next range without a gap. An emit goes straight
    // into service when nothing waits.
    logic       service_open;
    logic       take_waiting;
    logic       take_emit;
    logic       queue_push;
    logic [2:0] write_slot;
    logic [3:0] queue_used_next;

    assign service_open    = ~service_valid | (fill & range_last);
    assign take_waiting    = service_open & queue_valid[0];
    assign take_emit       = service_open & ~queue_valid[0] & emit_valid;
    assign queue_push      = emit_valid & ~take_emit;
    assign write_slot      = 3'(queue_used - 4'(take_waiting));
    assign queue_used_next = queue_used + 4'(queue_push) - 4'(take_waiting);

    always_ff @(posedge clk) begin
        if (rst) begin
            service_valid <= 1'b0;
            queue_valid   <= 8'd0;
            queue_used    <= 4'd0;
            gq_free       <= 4'd8;
            offset        <= 7'd0;
        end else begin
            if (service_open) begin
                service_valid <= take_waiting | take_emit;
            end
            if (take_waiting) begin
                queue_valid <= {1'b0, queue_valid[7:1]};
            end
            if (queue_push) begin
                queue_valid[write_slot] <= 1'b1;
            end
            queue_used <= queue_used_next;
            gq_free    <= 4'd8 - queue_used_next;
            if (fill & range_last) begin
                offset <= 7'd0;
            end else if (fill) begin
                offset <= offset + 7'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (take_waiting) begin
            service_ctx    <= queue_ctx[0];
            service_half   <= queue_half[0];
            service_first  <= queue_first[0];
            service_count  <= queue_count[0];
            service_center <= queue_center[0];
        end else if (take_emit) begin
            service_ctx    <= emit_ctx;
            service_half   <= emit_half;
            service_first  <= emit_first;
            service_count  <= emit_count;
            service_center <= emit_center;
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < 8; i++) begin
            if (queue_push & (write_slot == i[2:0])) begin
                queue_ctx[i]    <= emit_ctx;
                queue_half[i]   <= emit_half;
                queue_first[i]  <= emit_first;
                queue_count[i]  <= emit_count;
                queue_center[i] <= emit_center;
            end else if (take_waiting & (i < 7)) begin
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
            slot_addr[0]   <= {service_half, next_index[8:2]};
            slot_ctx[0]    <= service_ctx;
            slot_index[0]  <= next_index;
            slot_center[0] <= service_center;
        end else if (accept) begin
            slot_bank[0]   <= slot_bank[1];
            slot_addr[0]   <= slot_addr[1];
            slot_ctx[0]    <= slot_ctx[1];
            slot_index[0]  <= slot_index[1];
            slot_center[0] <= slot_center[1];
        end
        if (fill & ~fill_older) begin
            slot_bank[1]   <= next_bank;
            slot_addr[1]   <= {service_half, next_index[8:2]};
            slot_ctx[1]    <= service_ctx;
            slot_index[1]  <= next_index;
            slot_center[1] <= service_center;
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
                           | (slot_valid[1] & (slot_ctx[1] == c[1:0]))
                           | (service_valid & (service_ctx == c[1:0]));
            for (int i = 0; i < 8; i++) begin
                gq_ctx_busy[c] = gq_ctx_busy[c] | (queue_valid[i] & (queue_ctx[i] == c[1:0]));
            end
        end
    end

    // Checks
    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (!(queue_push & ~take_waiting & (queue_used == 4'd8)))
                else $error("Gaussian queue overflow");
            assert (!(queue_valid[0] & ~service_valid))
                else $error("range waiting with none in service");
            assert (!(slot_valid == 2'b11 && slot_bank[0] == slot_bank[1]))
                else $error("read slots share a bank");
            assert (!(emit_valid & (emit_count == 7'd0)))
                else $error("empty range queued");
            assert (queue_valid == 8'((16'd1 << queue_used) - 16'd1))
                else $error("queue count mismatch");
        end
    end

endmodule
