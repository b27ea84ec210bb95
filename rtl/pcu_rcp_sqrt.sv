// FP32 reciprocal and square root, correctly rounded to nearest even, one operation per clock.
// Both run the same radix-2 restoring recurrence for 25 result bits, doubling the remainder in
// every step. The divider subtracts the significand, and the root starts from x / 2 and subtracts
// twice its partial root plus the weight of the next bit. The final remainder gives the sticky
// bit, and the last stage rounds and picks the special results.

module pcu_rcp_sqrt #(
    parameter int LATENCY = 10
) (
    input  logic        clk,
    input  logic        op_sqrt,
    input  logic [31:0] x,
    output logic [31:0] result
);

    // The first stage takes one step, leaving room for the operand mux in front of the unit
    localparam int BITS = 25;
    localparam int STEPS_PER_STAGE = 3;
    localparam int STAGES = 1 + (BITS - 1 + STEPS_PER_STAGE - 1) / STEPS_PER_STAGE;

    // The schedule in the projection pipeline counts on this depth
    if (LATENCY != STAGES + 1) begin : g_latency_check
        $fatal(1, "pcu_rcp_sqrt latency does not match its stages");
    end

    // Result kinds
    localparam logic [1:0] KIND_NUMBER = 2'd0;
    localparam logic [1:0] KIND_ZERO = 2'd1;
    localparam logic [1:0] KIND_INF = 2'd2;
    localparam logic [1:0] KIND_NAN = 2'd3;

    // Unpack
    logic [7:0]  x_exp;
    logic        x_zero;
    logic        x_inf;
    logic        x_nan;
    logic [1:0]  kind;
    logic [9:0]  base_exp;

    assign x_exp  = x[30:23];
    assign x_zero = (x_exp == 8'd0);
    assign x_inf  = (x_exp == 8'hFF) && (x[22:0] == 23'd0);
    assign x_nan  = (x_exp == 8'hFF) && (x[22:0] != 23'd0);

    always_comb begin
        if (x_nan) begin
            kind = KIND_NAN;
        end else if (op_sqrt) begin
            if (x_zero) begin
                kind = KIND_ZERO;
            end else if (x[31]) begin
                kind = KIND_NAN;
            end else if (x_inf) begin
                kind = KIND_INF;
            end else begin
                kind = KIND_NUMBER;
            end
        end else begin
            if (x_zero) begin
                kind = KIND_INF;
            end else if (x_inf) begin
                kind = KIND_ZERO;
            end else begin
                kind = KIND_NUMBER;
            end
        end
    end

    // Biased exponent before the rounding carry, 253 - e for 1/x and floor((e + 127) / 2) for the root
    assign base_exp = op_sqrt ? 10'(({2'b00, x_exp} + 10'd127) >> 1) : 10'd253 - {2'b00, x_exp};

    // Recurrence state per stage boundary, with a copy of the mode for each step to spread its load
    logic [STEPS_PER_STAGE-1:0] mode [STAGES+1];
    logic [23:0] divisor [STAGES+1];
    logic [27:0] remainder [STAGES+1];
    logic [24:0] quotient [STAGES+1];
    logic [1:0]  result_kind [STAGES+1];
    logic        sign [STAGES+1];
    logic [9:0]  exponent [STAGES+1];

    // The root starts from x / 2, doubled for an odd power of two (even biased exponent)
    assign mode[0]        = {STEPS_PER_STAGE{op_sqrt}};
    assign divisor[0]     = {1'b1, x[22:0]};
    assign remainder[0]   = op_sqrt ? (x_exp[0] ? {3'b000, 1'b1, x[22:0], 1'b0} : {2'b00, 1'b1, x[22:0], 2'b00}) : 28'h080_0000;
    assign quotient[0]    = 25'd0;
    assign result_kind[0] = kind;
    assign sign[0]        = x[31];
    assign exponent[0]    = base_exp;

    for (genvar s = 0; s < STAGES; s++) begin : g_stage
        localparam int FIRST = (s == 0) ? 0 : 1 + (s - 1) * STEPS_PER_STAGE;
        localparam int LAST = (s == 0) ? 1 : ((FIRST + STEPS_PER_STAGE > BITS) ? BITS : FIRST + STEPS_PER_STAGE);

        logic [27:0] next_remainder;
        logic [24:0] next_quotient;

        always_comb begin
            next_remainder = remainder[s];
            next_quotient = quotient[s];
            for (int i = FIRST; i < LAST; i++) begin
                {next_remainder, next_quotient} = step(mode[s][i-FIRST], divisor[s], i, next_remainder, next_quotient);
            end
        end

        always_ff @(posedge clk) begin
            mode[s+1]        <= mode[s];
            divisor[s+1]     <= divisor[s];
            remainder[s+1]   <= next_remainder;
            quotient[s+1]    <= next_quotient;
            result_kind[s+1] <= result_kind[s];
            sign[s+1]        <= sign[s];
            exponent[s+1]    <= exponent[s];
        end
    end

    // Round
    logic               round_up;
    logic [23:0]        rounded;
    logic signed [9:0]  rounded_exp;
    logic               result_sign;
    logic [31:0]        final_result;

    assign round_up    = quotient[STAGES][0] && (remainder[STAGES] != 28'd0 || quotient[STAGES][1]);
    assign rounded     = {1'b0, quotient[STAGES][23:1]} + {23'd0, round_up};
    assign rounded_exp = $signed(exponent[STAGES]) + $signed({9'd0, rounded[23]});
    assign result_sign = sign[STAGES] && !mode[STAGES][0];

    always_comb begin
        case (result_kind[STAGES])
            KIND_NAN: begin
                final_result = 32'h7FC0_0000;
            end
            KIND_INF: begin
                final_result = {result_sign, 8'hFF, 23'd0};
            end
            KIND_ZERO: begin
                final_result = {sign[STAGES], 31'd0};
            end
            default: begin
                if (rounded_exp <= 10'sd0) begin
                    final_result = {result_sign, 31'd0};
                end else begin
                    final_result = {result_sign, rounded_exp[7:0], rounded[22:0]};
                end
            end
        endcase
    end

    always_ff @(posedge clk) begin
        result <= final_result;
    end

    // One restoring step for result bit 24 - i, in units of 2^-23 for 1/x and 2^-25 for the root
    function automatic logic [52:0] step(
        input logic        is_sqrt,
        input logic [23:0] value,
        input int          i,
        input logic [27:0] partial,
        input logic [24:0] bits
    );
        logic [28:0] shifted;
        logic [28:0] trial;
        logic [28:0] difference;
        logic [27:0] kept;
        logic [24:0] grown;

        shifted = {partial, 1'b0};
        if (is_sqrt) begin
            trial = 29'((({4'd0, bits} << 2) | 29'd1) << (25 - i));
        end else begin
            trial = {5'd0, value};
        end
        // The difference lies within 2^28 either way, so bit 28 is its sign
        difference = shifted - trial;
        if (difference[28]) begin
            kept = shifted[27:0];
            grown = {bits[23:0], 1'b0};
        end else begin
            kept = difference[27:0];
            grown = {bits[23:0], 1'b1};
        end
        step = {kept, grown};
    endfunction

endmodule
