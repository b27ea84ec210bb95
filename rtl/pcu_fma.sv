// FP32 fused multiply-add, a * b + c rounded once to nearest even, in three register stages.
// Stage one forms the product, stage two aligns c against it in a 75-bit window and adds or
// subtracts, and stage three normalizes, rounds and picks the special results.
// Subnormal inputs read as zero, the rounded result flushes to zero below 2^-126 and goes to
// infinity at 2^128, and every NaN comes out as the canonical 0x7FC00000.

module pcu_fma #(
    parameter int LATENCY = 3
) (
    input  logic        clk,
    input  logic [31:0] a,
    input  logic [31:0] b,
    input  logic [31:0] c,
    output logic [31:0] result
);

    // The schedule in the projection pipeline counts on this depth
    if (LATENCY != 3) begin : g_latency_check
        $fatal(1, "pcu_fma has three register stages");
    end

    // Unpack
    logic [7:0]  a_exp;
    logic [7:0]  b_exp;
    logic [7:0]  c_exp;
    logic        a_zero;
    logic        b_zero;
    logic        c_zero;
    logic        a_inf;
    logic        b_inf;
    logic        c_inf;
    logic        a_nan;
    logic        b_nan;
    logic        c_nan;
    logic [23:0] a_sig;
    logic [23:0] b_sig;
    logic [23:0] c_sig;
    logic        product_sign;
    logic        product_zero;

    assign a_exp        = a[30:23];
    assign b_exp        = b[30:23];
    assign c_exp        = c[30:23];
    assign a_zero       = (a_exp == 8'd0);
    assign b_zero       = (b_exp == 8'd0);
    assign c_zero       = (c_exp == 8'd0);
    assign a_inf        = (a_exp == 8'hFF) && (a[22:0] == 23'd0);
    assign b_inf        = (b_exp == 8'hFF) && (b[22:0] == 23'd0);
    assign c_inf        = (c_exp == 8'hFF) && (c[22:0] == 23'd0);
    assign a_nan        = (a_exp == 8'hFF) && (a[22:0] != 23'd0);
    assign b_nan        = (b_exp == 8'hFF) && (b[22:0] != 23'd0);
    assign c_nan        = (c_exp == 8'hFF) && (c[22:0] != 23'd0);
    assign a_sig        = a_zero ? 24'd0 : {1'b1, a[22:0]};
    assign b_sig        = b_zero ? 24'd0 : {1'b1, b[22:0]};
    assign c_sig        = c_zero ? 24'd0 : {1'b1, c[22:0]};
    assign product_sign = a[31] ^ b[31];
    assign product_zero = a_zero || b_zero;

    // Special results
    logic product_inf;
    logic special_nan;
    logic special_inf;
    logic special_inf_sign;

    assign product_inf      = a_inf || b_inf;
    assign special_nan      = a_nan || b_nan || c_nan
                              || (product_inf && product_zero)
                              || (product_inf && c_inf && (product_sign != c[31]));
    assign special_inf      = product_inf || c_inf;
    assign special_inf_sign = product_inf ? product_sign : c[31];

    // Alignment of c
    // The product occupies window positions 0 to 47 and c starts at 50 to 73. A shift below
    // zero means c lies more than two bits above the product, so the result is c itself. Then c
    // takes the window alone at shift 0, with an exponent base that gives back its own exponent.
    logic signed [10:0] shift_signed;
    logic [6:0]         shift;
    logic [4:0]         c_trailing;
    logic               c_sticky;
    logic               pass_c;

    assign shift_signed = $signed({3'b000, a_exp}) + $signed({3'b000, b_exp}) - $signed({3'b000, c_exp}) - 11'sd100;
    assign pass_c       = !c_zero && (product_zero || shift_signed < 11'sd0);
    assign shift        = pass_c ? 7'd0 : ((shift_signed > 11'sd127) ? 7'd127 : shift_signed[6:0]);
    assign c_trailing   = trailing_zeros(c_sig);
    assign c_sticky     = !c_zero && !pass_c && (shift_signed > 11'sd50 + $signed({6'd0, c_trailing}));

    // Stage 1
    // The alignment shift is split: the last four bits of the shift here, the multiples of 16 in stage 2
    logic [47:0] s1_product;
    logic [38:0] s1_c_fine;
    logic [2:0]  s1_shift_coarse;
    logic        s1_c_sticky;
    logic        s1_product_sign;
    logic        s1_c_sign;
    logic [8:0]  s1_exp_sum;
    logic        s1_nan;
    logic        s1_inf;
    logic        s1_inf_sign;
    logic        s1_pass_c;
    logic        s1_negative_zero;

    always_ff @(posedge clk) begin
        s1_product       <= a_sig * b_sig;
        s1_c_fine        <= {c_sig, 15'd0} >> shift[3:0];
        s1_shift_coarse  <= shift[6:4];
        s1_c_sticky      <= c_sticky;
        s1_product_sign  <= pass_c ? c[31] : product_sign;
        s1_c_sign        <= c[31];
        s1_exp_sum       <= pass_c ? {1'b0, c_exp} + 9'd100 : {1'b0, a_exp} + {1'b0, b_exp};
        s1_nan           <= special_nan;
        s1_inf           <= special_inf;
        s1_inf_sign      <= special_inf_sign;
        s1_pass_c        <= pass_c;
        s1_negative_zero <= product_zero && c_zero && product_sign && c[31];
    end

    // Align, then add or subtract
    logic [74:0] addend;
    logic [74:0] product_window;
    logic        subtract;
    logic [75:0] sum_forward;
    logic [74:0] sum_reverse;
    logic        sum_negative;

    assign addend         = {74'({s1_c_fine, 35'd0} >> {s1_shift_coarse, 4'd0}), s1_c_sticky};
    assign product_window = s1_pass_c ? 75'd0 : {26'd0, s1_product, 1'b0};
    assign subtract       = s1_product_sign ^ s1_c_sign;
    assign sum_forward    = {1'b0, product_window} + {1'b0, addend ^ {75{subtract}}} + {75'd0, subtract};
    assign sum_reverse    = addend - product_window;
    assign sum_negative   = subtract && !sum_forward[75];

    // Stage 2
    logic [74:0] s2_magnitude;
    logic        s2_sign;
    logic [8:0]  s2_exp_sum;
    logic        s2_nan;
    logic        s2_inf;
    logic        s2_inf_sign;
    logic        s2_negative_zero;

    always_ff @(posedge clk) begin
        s2_magnitude     <= sum_negative ? sum_reverse : sum_forward[74:0];
        s2_sign          <= sum_negative ? s1_c_sign : s1_product_sign;
        s2_exp_sum       <= s1_exp_sum;
        s2_nan           <= s1_nan;
        s2_inf           <= s1_inf;
        s2_inf_sign      <= s1_inf_sign;
        s2_negative_zero <= s1_negative_zero;
    end

    // Normalize
    logic [6:0]  leading;
    logic [74:0] normalized;

    assign leading    = leading_zeros(s2_magnitude);
    assign normalized = s2_magnitude << leading;

    // Normalized significand, guard and sticky
    logic [22:0]        fraction;
    logic               guard;
    logic               sticky;
    logic signed [10:0] normal_exp;

    assign fraction   = normalized[73:51];
    assign guard      = normalized[50];
    assign sticky     = normalized[49:0] != 50'd0;
    assign normal_exp = $signed({2'b00, s2_exp_sum}) - $signed({4'd0, leading}) - 11'sd100;

    // Round and pack
    logic               round_up;
    logic [23:0]        rounded;
    logic signed [10:0] rounded_exp;
    logic [31:0]        packed_result;
    logic [31:0]        final_result;

    // A carry out of the fraction makes it zero and raises the exponent
    assign round_up    = guard && (sticky || fraction[0]);
    assign rounded     = {1'b0, fraction} + {23'd0, round_up};
    assign rounded_exp = normal_exp + $signed({10'd0, rounded[23]});

    always_comb begin
        if (rounded_exp <= 11'sd0) begin
            packed_result = {s2_sign, 31'd0};
        end else if (rounded_exp >= 11'sd255) begin
            packed_result = {s2_sign, 8'hFF, 23'd0};
        end else begin
            packed_result = {s2_sign, rounded_exp[7:0], rounded[22:0]};
        end
    end

    // A zero sum is -0 only when a * b and c are both zeros with negative signs
    always_comb begin
        if (s2_nan) begin
            final_result = 32'h7FC0_0000;
        end else if (s2_inf) begin
            final_result = {s2_inf_sign, 8'hFF, 23'd0};
        end else if (!normalized[74]) begin
            final_result = {s2_negative_zero, 31'd0};
        end else begin
            final_result = packed_result;
        end
    end

    // Stage 3
    always_ff @(posedge clk) begin
        result <= final_result;
    end

    // Trailing zeros of c, 23 for a power of two
    function automatic logic [4:0] trailing_zeros(input logic [23:0] value);
        trailing_zeros = 5'd23;
        for (int i = 22; i >= 0; i--) begin
            if (value[i]) begin
                trailing_zeros = 5'(i);
            end
        end
    endfunction

    // Leading zeros of the sum by a binary tree, 75 for zero
    function automatic logic [6:0] leading_zeros(input logic [74:0] value);
        logic [127:0] padded;
        logic [63:0]  valid_2;
        logic [63:0]  count_2;
        logic [31:0]  valid_4;
        logic [1:0]   count_4 [32];
        logic [15:0]  valid_8;
        logic [2:0]   count_8 [16];
        logic [7:0]   valid_16;
        logic [3:0]   count_16 [8];
        logic [3:0]   valid_32;
        logic [4:0]   count_32 [4];
        logic         valid_upper;
        logic [5:0]   count_64 [2];
        logic [6:0]   count_128;

        padded = {value, 53'h1F_FFFF_FFFF_FFFF};

        for (int i = 0; i < 64; i++) begin
            valid_2[i] = padded[2*i+1] | padded[2*i];
            count_2[i] = !padded[2*i+1];
        end
        for (int i = 0; i < 32; i++) begin
            valid_4[i] = valid_2[2*i+1] | valid_2[2*i];
            count_4[i] = valid_2[2*i+1] ? {1'b0, count_2[2*i+1]} : {1'b1, count_2[2*i]};
        end
        for (int i = 0; i < 16; i++) begin
            valid_8[i] = valid_4[2*i+1] | valid_4[2*i];
            count_8[i] = valid_4[2*i+1] ? {1'b0, count_4[2*i+1]} : {1'b1, count_4[2*i]};
        end
        for (int i = 0; i < 8; i++) begin
            valid_16[i] = valid_8[2*i+1] | valid_8[2*i];
            count_16[i] = valid_8[2*i+1] ? {1'b0, count_8[2*i+1]} : {1'b1, count_8[2*i]};
        end
        for (int i = 0; i < 4; i++) begin
            valid_32[i] = valid_16[2*i+1] | valid_16[2*i];
            count_32[i] = valid_16[2*i+1] ? {1'b0, count_16[2*i+1]} : {1'b1, count_16[2*i]};
        end
        for (int i = 0; i < 2; i++) begin
            count_64[i] = valid_32[2*i+1] ? {1'b0, count_32[2*i+1]} : {1'b1, count_32[2*i]};
        end
        valid_upper = valid_32[3] | valid_32[2];
        count_128 = valid_upper ? {1'b0, count_64[1]} : {1'b1, count_64[0]};
        leading_zeros = count_128;
    endfunction

endmodule
