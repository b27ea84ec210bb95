// Node radius as the mutant loads it, against the real register
//
// The mutant loads node_radius in every cycle except the last multiply phase.
// Its copy here loads the same way, and the check asks that both agree in every
// compare cycle, the only cycle in which node_radius is read (through outside,
// into the outcome registers that load on cmp_valid).
module pcu_ntest_radius_rules (
    input  logic        clk,
    input  logic        rst,
    input  logic        mac_last,
    input  logic        mac_valid,
    input  logic        cmp_valid,
    input  logic [21:0] mac_radius,
    input  logic [21:0] node_radius
);

    logic        started = 1'b0;
    logic [21:0] mutant_radius;

    always_ff @(posedge clk) begin
        started <= 1'b1;
`ifdef LOAD_WHEN_IDLE
        if (!mac_valid) begin
`else
        if (!mac_last) begin
`endif
            mutant_radius <= mac_radius;
        end
    end

    logic start_in_reset;
    logic radius_kept;
    logic compared;

    assign start_in_reset = started | rst;
    assign radius_kept    = !started || !cmp_valid || mutant_radius == node_radius;
    assign compared       = started && cmp_valid && mutant_radius != 22'd0;

endmodule

bind pcu_ntest pcu_ntest_radius_rules u_radius_rules (
    .clk         (clk),
    .rst         (rst),
    .mac_last    (mac_last),
    .mac_valid   (mac_valid),
    .cmp_valid   (cmp_valid),
    .mac_radius  (mac_radius),
    .node_radius (node_radius)
);
