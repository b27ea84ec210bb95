// Splat output buffer: two entries, a head that drives the port and a skid entry.
// splat_ready only enables the head load and the valid and sent flops in the cycle
// it is sampled. The stall to the projection is registered, so it is raised as soon
// as the buffer could fill without counting on a transfer at the port.

module pcu_out (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    input  logic         p_valid,
    input  logic [1:0]   p_ctx,
    input  logic [191:0] p_splat,
    output logic         out_stall,

    output logic         splat_valid,
    input  logic         splat_ready,
    output logic [191:0] splat_data,

    output logic         sent,
    output logic [1:0]   sent_ctx,
    output logic         cnt_splat
);

    logic         head_valid;
    logic [1:0]   head_ctx;
    logic         skid_valid;
    logic [1:0]   skid_ctx;
    logic [191:0] skid_data;

    logic taken;
    logic head_load;
    logic skid_load;

    assign splat_valid = head_valid & ~rst;
    assign taken       = splat_valid & splat_ready;
    assign head_load   = (~head_valid | taken) & (skid_valid | p_valid);
    assign skid_load   = p_valid & (head_valid | skid_valid);

    // Entry state
    always_ff @(posedge clk) begin
        if (rst) begin
            head_valid <= 1'b0;
            skid_valid <= 1'b0;
            out_stall  <= 1'b0;
            sent       <= 1'b0;
        end else begin
            if (~head_valid | taken) begin
                head_valid <= skid_valid | p_valid;
                skid_valid <= skid_valid & p_valid;
            end else begin
                skid_valid <= skid_valid | p_valid;
            end
            out_stall <= (head_valid & skid_valid) | (p_valid & (head_valid | skid_valid));
            sent      <= taken;
        end
    end

    always_ff @(posedge clk) begin
        sent_ctx <= head_ctx;
    end

    // Head entry, drives the port
    logic head_clk;

    pcu_icg u_head_icg (
        .clk     (clk),
        .en      (head_load),
        .test_en (scan_en),
        .gclk    (head_clk)
    );

    always_ff @(posedge head_clk) begin
        splat_data <= skid_valid ? skid_data : p_splat;
        head_ctx   <= skid_valid ? skid_ctx : p_ctx;
    end

    // Skid entry
    logic skid_clk;

    pcu_icg u_skid_icg (
        .clk     (clk),
        .en      (skid_load),
        .test_en (scan_en),
        .gclk    (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
        skid_data <= p_splat;
        skid_ctx  <= p_ctx;
    end

    assign cnt_splat = sent;

    // Port and buffer checks
    property hold_until_taken;
        @(posedge clk) disable iff (rst !== 1'b0)
        splat_valid && !splat_ready |=> splat_valid && $stable(splat_data);
    endproperty

    assert property (hold_until_taken)
        else $error("splat dropped or changed before it was taken");

    assert property (@(posedge clk) disable iff (rst !== 1'b0) p_valid |-> !out_stall)
        else $error("projection result offered while the output buffer stalls");

    assert property (@(posedge clk) disable iff (rst !== 1'b0) p_valid && skid_valid |-> taken)
        else $error("output buffer overflow");

endmodule
