// FP32 view distance to a signed count of 2^-8 units, in two register stages

module pcu_regs_depth_fixed (
  input  logic        first_clk,
  input  logic        second_clk,
  input  logic [31:0] value,
  output logic [31:0] fixed
);

  logic        sign;
  logic [7:0]  exponent;
  logic [22:0] fraction;
  logic [30:0] significand;
  logic [4:0]  shift;
  logic        in_range;
  logic        too_large;
  logic        is_nan;
  logic [30:0] magnitude;

  logic        sign_q;
  logic        saturate_q;
  logic [30:0] magnitude_q;

  assign sign = value[31];
  assign exponent = value[30:23];
  assign fraction = value[22:0];

  // Exponents 118 to 149 leave a magnitude below 2^31. Anything larger saturates, anything
  // smaller truncates to zero, and so do subnormals.
  assign significand = {1'b1, fraction, 7'd0};
  assign shift = 5'(8'd149 - exponent);
  assign in_range = (exponent >= 8'd118) && (exponent <= 8'd149);
  assign too_large = exponent >= 8'd150;
  assign is_nan = (exponent == 8'hFF) && (fraction != 23'd0);
  assign magnitude = in_range ? (significand >> shift) : 31'd0;

  // stage 1: magnitude
  always_ff @(posedge first_clk) begin
    sign_q <= sign;
    saturate_q <= too_large && !is_nan;
    magnitude_q <= magnitude;
  end

  // stage 2: sign and saturation
  always_ff @(posedge second_clk) begin
    if (saturate_q) begin
      fixed <= sign_q ? 32'h8000_0000 : 32'h7FFF_FFFF;
    end else if (sign_q) begin
      fixed <= 32'd0 - {1'b0, magnitude_q};
    end else begin
      fixed <= {1'b0, magnitude_q};
    end
  end

endmodule
