// Node read queue depth of the traversal engine
//
// The grants come from the banks' arbitration, in which a fill write takes the
// macro's cycle, and the fill writes no bank in two consecutive cycles (proved
// on the fill unit by mutant_fill.sby). Every other input is free.
module pcu_trav_queue_rules (
    input  logic       clk,
    input  logic       rst,
    input  logic [3:0] nrd_req,
    input  logic [3:0] nrd_gnt,
    input  logic [1:0] queue_valid [4],
    input  logic       pop,
    input  logic [1:0] pop_bank
);

    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    // Node writes of the fill, made a free input by the proof script
    logic [3:0] fill_we;
    logic [3:0] previous_we = 4'd0;

    always_ff @(posedge clk) begin
        previous_we <= fill_we;
    end

    // Reset, bank arbitration and write spacing. The bad-input variant lets the
    // fill write a bank in consecutive cycles.
    always_comb begin
        if (!started) begin
            assume (rst);
        end
        assume (nrd_gnt == (nrd_req & ~fill_we));
`ifndef FILL_BACK_TO_BACK
        assume ((fill_we & previous_we) == 4'd0);
`endif
    end

    // Entry 1 of every queue stays empty
    always_comb begin
        if (started) begin
            for (int b = 0; b < 4; b++) begin
                assert (!queue_valid[b][1]);
            end
        end
    end

    // Reach: a read held back by a fill write, and a pop to its bank in the
    // cycle after its late grant. Pops come at least three cycles apart, so
    // no pop can follow a held read more closely.
    logic [3:0] held;
    logic [3:0] granted_late;

    always_ff @(posedge clk) begin
        held         <= nrd_req & fill_we;
        granted_late <= nrd_gnt & held;
    end

    always_comb begin
        if (started && !rst) begin
            for (int b = 0; b < 4; b++) begin
                cover (nrd_req[b] && fill_we[b]);
                cover (pop && pop_bank == 2'(b) && granted_late[b]);
            end
        end
    end

endmodule

bind pcu_trav pcu_trav_queue_rules u_queue_rules (
    .clk         (clk),
    .rst         (rst),
    .nrd_req     (nrd_req),
    .nrd_gnt     (nrd_gnt),
    .queue_valid (queue_valid),
    .pop         (pop),
    .pop_bank    (pop_bank)
);
