// ============================================================================
// kvc_rescale_lane.sv
// One FP8 E4M3 element with E8M0 scale to BF16
// ============================================================================

module kvc_rescale_lane (
  input  logic [7:0]  fp8,
  input  logic [7:0]  scale,
  output logic [15:0] bf16
);

  logic        sign;
  logic [3:0]  exponent;
  logic [2:0]  mantissa;
  logic        is_nan;
  logic        is_zero;
  logic [1:0]  leading_one;
  logic [2:0]  subnormal_fraction;
  logic [4:0]  exponent_offset;
  logic [2:0]  fraction;
  logic [9:0]  target_exponent;
  logic        is_overflow;
  logic        is_normal;
  logic [3:0]  left_shift;
  logic [12:0] subnormal_shifted;
  logic        round_up;
  logic [7:0]  subnormal_code;
  logic [15:0] normal_value;
  logic [15:0] finite_value;

  // Fields
  assign sign     = fp8[7];
  assign exponent = fp8[6:3];
  assign mantissa = fp8[2:0];
  assign is_nan   = (scale == 8'hFF) || (fp8[6:0] == 7'h7F);
  assign is_zero  = (fp8[6:0] == 7'h00);

  // Normalize subnormal input
  assign leading_one        = mantissa[2] ? 2'd2 : {1'b0, mantissa[1]};
  assign subnormal_fraction = 3'(mantissa << (2'd3 - leading_one));

  // Unbiased E4M3 exponent, -9 to 8
  assign exponent_offset = (exponent == 4'd0) ? (5'(leading_one) - 5'd9) : (5'(exponent) - 5'd7);
  assign fraction        = (exponent == 4'd0) ? subnormal_fraction : mantissa;

  // BF16 biased exponent
  assign target_exponent = {2'b00, scale} + {{5{exponent_offset[4]}}, exponent_offset};
  assign is_overflow     = !target_exponent[9] && (target_exponent[8] || (target_exponent[7:0] == 8'hFF));
  assign is_normal       = !target_exponent[9] && (target_exponent != 10'd0);

  // Subnormal result, exponent -9 to 0, in units of 2^-139
  assign left_shift        = 4'(target_exponent + 10'd9);
  assign subnormal_shifted = {9'd0, 1'b1, fraction} << left_shift;
  assign round_up          = subnormal_shifted[5] & ((|subnormal_shifted[4:0]) | subnormal_shifted[6]);
  assign subnormal_code    = {1'b0, subnormal_shifted[12:6]} + {7'd0, round_up};

  // Output element
  assign normal_value = {sign, target_exponent[7:0], fraction, 4'd0};
  assign finite_value = is_normal ? normal_value : {sign, 7'd0, subnormal_code};

  always_comb begin
    if (is_nan) begin
      bf16 = 16'h7FC0;
    end else if (is_zero) begin
      bf16 = {sign, 15'd0};
    end else if (is_overflow) begin
      bf16 = {sign, 15'h7F80};
    end else begin
      bf16 = finite_value;
    end
  end

endmodule
