// Splat record from the projection results: pixel position, tile box, conic and the visibility rule

module pcu_proj_splat (
    input  logic         clk,
    input  logic         load_convert,
    input  logic         load_splat,
    input  logic [31:0]  px,
    input  logic [31:0]  py,
    input  logic [31:0]  w,
    input  logic [31:23] det,
    input  logic [30:0]  rad,
    input  logic [31:0]  ka,
    input  logic [31:0]  kb,
    input  logic [31:0]  kc,
    input  logic [33:0]  side,
    input  logic [15:0]  viewport,
    output logic [1:0]   splat_ctx,
    output logic [191:0] splat
);

    // Conversions
    logic [23:0] px_fixed;
    logic [23:0] py_fixed;
    logic [14:0] radius;
    logic        w_positive;
    logic        det_positive;
    logic        finite;
    logic        px_saturates;
    logic        py_saturates;

    assign px_fixed     = fp32_to_q16_8(px);
    assign py_fixed     = fp32_to_q16_8(py);
    assign radius       = whole_radius(rad);
    assign w_positive   = !w[31] && (w[30:23] != 8'd0) && (w[30:0] <= 31'h7F80_0000);
    assign det_positive = !det[31] && (det[30:23] != 8'd0) && (det[30:23] != 8'hFF);
    assign finite       = (rad[30:23] != 8'hFF) && (px[30:23] != 8'hFF) && (py[30:23] != 8'hFF);
    assign px_saturates = (px[30:23] > 8'd142) || ((px[30:23] == 8'd142) && !(px[31] && (px[22:0] == 23'd0)));
    assign py_saturates = (py[30:23] > 8'd142) || ((py[30:23] == 8'd142) && !(py[31] && (py[22:0] == 23'd0)));

    // First register
    logic [23:0] px_q;
    logic [23:0] py_q;
    logic [14:0] radius_q;
    logic        usable_q;
    logic [31:0] w_q;
    logic [15:0] conic_a_q;
    logic [15:0] conic_b_q;
    logic [15:0] conic_c_q;
    logic [33:0] side_q;

    always_ff @(posedge clk) begin
        if (load_convert) begin
            px_q      <= px_fixed;
            py_q      <= py_fixed;
            radius_q  <= radius;
            usable_q  <= w_positive && det_positive && finite && !px_saturates && !py_saturates;
            w_q       <= w;
            conic_a_q <= fp32_to_fp16_scaled(ka);
            conic_b_q <= fp32_to_fp16_scaled(kb);
            conic_c_q <= fp32_to_fp16_scaled(kc);
            side_q    <= side;
        end
    end

    // Tile edges in units of 16 pixels
    logic signed [25:0] reach;
    logic signed [25:0] px_wide;
    logic signed [25:0] py_wide;
    logic signed [13:0] tile_x0;
    logic signed [13:0] tile_x1;
    logic signed [13:0] tile_y0;
    logic signed [13:0] tile_y1;
    logic               visible;
    logic [7:0]         box_x0;
    logic [7:0]         box_x1;
    logic [7:0]         box_y0;
    logic [7:0]         box_y1;

    assign reach   = $signed({3'b000, radius_q, 8'd0});
    assign px_wide = $signed({{2{px_q[23]}}, px_q});
    assign py_wide = $signed({{2{py_q[23]}}, py_q});
    assign tile_x0 = 14'((px_wide - reach) >>> 12);
    assign tile_x1 = 14'((px_wide + reach) >>> 12);
    assign tile_y0 = 14'((py_wide - reach) >>> 12);
    assign tile_y1 = 14'((py_wide + reach) >>> 12);

    // A tile box from a clipped position or an infinite conic is not sent
    assign visible = usable_q
                     && (conic_a_q[14:10] != 5'h1F)
                     && (conic_b_q[14:10] != 5'h1F)
                     && (conic_c_q[14:10] != 5'h1F)
                     && !tile_x1[13]
                     && !tile_y1[13]
                     && (tile_x0 <= $signed({6'd0, viewport[7:0]}))
                     && (tile_y0 <= $signed({6'd0, viewport[15:8]}));

    assign box_x0 = tile_x0[13] ? 8'd0 : tile_x0[7:0];
    assign box_y0 = tile_y0[13] ? 8'd0 : tile_y0[7:0];
    assign box_x1 = (tile_x1 > $signed({6'd0, viewport[7:0]})) ? viewport[7:0] : tile_x1[7:0];
    assign box_y1 = (tile_y1 > $signed({6'd0, viewport[15:8]})) ? viewport[15:8] : tile_y1[7:0];

    // Splat register, with side holding {tag, index, context, opacity}
    always_ff @(posedge clk) begin
        if (load_splat) begin
            splat[15:0]    <= side_q[33:18];
            splat[23:16]   <= visible ? box_x0 : 8'hFF;
            splat[31:24]   <= visible ? box_y0 : 8'hFF;
            splat[39:32]   <= visible ? box_x1 : 8'h00;
            splat[47:40]   <= visible ? box_y1 : 8'h00;
            splat[71:48]   <= px_q;
            splat[95:72]   <= py_q;
            splat[127:96]  <= w_q;
            splat[143:128] <= visible ? conic_a_q : 16'h0000;
            splat[159:144] <= visible ? conic_b_q : 16'h0000;
            splat[175:160] <= visible ? conic_c_q : 16'h0000;
            splat[191:176] <= side_q[15:0];
            splat_ctx      <= side_q[17:16];
        end
    end

    // FP32 times 256 to signed Q16.8, truncated toward zero and saturated
    function automatic logic [23:0] fp32_to_q16_8(input logic [31:0] value);
        logic [7:0]  exponent;
        logic [23:0] magnitude;
        logic [7:0]  shift;

        exponent = value[30:23];
        shift = 8'd142 - exponent;
        magnitude = 24'({1'b1, value[22:0]} >> shift);
        if (exponent == 8'hFF && value[22:0] != 23'd0) begin
            fp32_to_q16_8 = 24'd0;
        end else if (exponent >= 8'd142) begin
            fp32_to_q16_8 = value[31] ? 24'h80_0000 : 24'h7F_FFFF;
        end else if (exponent == 8'd0) begin
            fp32_to_q16_8 = 24'd0;
        end else begin
            fp32_to_q16_8 = value[31] ? 24'(-magnitude) : magnitude;
        end
    endfunction

    // floor(rad) + 1 in whole pixels, saturated at 32,767
    function automatic logic [14:0] whole_radius(input logic [30:0] value);
        logic [7:0]  exponent;
        logic [14:0] whole;

        exponent = value[30:23];
        whole = 15'({1'b1, value[22:0]} >> (8'd150 - exponent));
        if (exponent < 8'd127) begin
            whole_radius = 15'd1;
        end else if (exponent >= 8'd142) begin
            whole_radius = 15'h7FFF;
        end else if (whole == 15'h7FFF) begin
            whole_radius = 15'h7FFF;
        end else begin
            whole_radius = whole + 15'd1;
        end
    endfunction

    // FP32 times 1024 to FP16, nearest even, flushed below 2^-14
    function automatic logic [15:0] fp32_to_fp16_scaled(input logic [31:0] value);
        logic [7:0]        exponent;
        logic signed [9:0] half_exp;
        logic              round_up;
        logic [10:0]       rounded;
        logic signed [9:0] rounded_exp;

        exponent = value[30:23];
        half_exp = $signed({2'b00, exponent}) - 10'sd102;
        round_up = value[12] && (value[11:0] != 12'd0 || value[13]);
        rounded = {1'b0, value[22:13]} + {10'd0, round_up};
        rounded_exp = half_exp + $signed({9'd0, rounded[10]});
        if (exponent == 8'hFF) begin
            fp32_to_fp16_scaled = (value[22:0] != 23'd0) ? 16'h7E00 : {value[31], 15'h7C00};
        end else if (exponent == 8'd0 || rounded_exp <= 10'sd0) begin
            fp32_to_fp16_scaled = {value[31], 15'd0};
        end else if (rounded_exp >= 10'sd31) begin
            fp32_to_fp16_scaled = {value[31], 15'h7C00};
        end else begin
            fp32_to_fp16_scaled = {value[31], rounded_exp[4:0], rounded[9:0]};
        end
    endfunction

endmodule
