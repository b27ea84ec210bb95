// Node write spacing of the fill unit
//
// read_slang rejects the implications in the fill unit's own checks, so the
// proof reads the design with every assertion ignored. This module therefore
// gives its rules as plain signals, and the proof script makes an assumption,
// an assertion or a cover of each.
module pcu_fill_write_rules (
    input  logic       clk,
    input  logic       rst,
    input  logic [3:0] node_we
);

    logic       started    = 1'b0;
    logic       reset_seen = 1'b0;
    logic [3:0] previous_we;
    logic [3:0] earlier_we;

    always_ff @(posedge clk) begin
        started     <= 1'b1;
        previous_we <= node_we;
        earlier_we  <= previous_we;
        if (rst) begin
            reset_seen <= 1'b1;
        end
    end

    // Reset in the first cycle
    logic start_in_reset;

    assign start_in_reset = started | rst;

    // No bank written in two consecutive cycles. The bad-input variant asks the
    // same of writes two cycles apart, which a one-node chunk followed by
    // another breaks.
    logic spacing_kept;

`ifdef WRITE_GAP_TWO
    assign spacing_kept = !reset_seen || (node_we & earlier_we) == 4'd0;
`else
    assign spacing_kept = !reset_seen || (node_we & previous_we) == 4'd0;
`endif

    // Reach: writes in consecutive cycles, to two banks
    logic back_to_back;

    assign back_to_back = reset_seen && node_we != 4'd0 && previous_we != 4'd0;

endmodule

bind pcu_fill pcu_fill_write_rules u_write_rules (
    .clk     (clk),
    .rst     (rst),
    .node_we (node_we)
);
