// ============================================================================
// kvc_quantizer_lane.sv
// One BF16 element to FP8 E4M3, W2 and W3
// ============================================================================

module kvc_quantizer_lane (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        w2_load,
  input  logic        w3_load,
  input  logic [15:0] w1_element,
  output logic [7:0]  w2_exponent,
  input  logic [7:0]  w3_scale,
  input  logic        w3_invalid,
  output logic [7:0]  w3_fp8
);

  logic        w2_clk;
  logic        w3_clk;
  logic [15:0] w2_element;
  logic [7:0]  exponent;
  logic [6:0]  mantissa;
  logic [2:0]  leading_one;
  logic [6:0]  subnormal_fraction;
  logic [8:0]  normal_target;
  logic [8:0]  target_next;
  logic [6:0]  fraction_next;
  logic        w3_sign;
  logic [8:0]  w3_target;
  logic [6:0]  w3_fraction;
  logic        is_zero;
  logic [9:0]  difference;
  logic        is_normal;
  logic        is_subnormal;
  logic [2:0]  rounded_mantissa;
  logic        mantissa_carry;
  logic        normal_round_up;
  logic [3:0]  exponent_field;
  logic [3:0]  exponent_field_next;
  logic        saturate;
  logic [6:0]  normal_code;
  logic [1:0]  extra_shift;
  logic [7:0]  significand;
  logic [10:0] subnormal_shifted;
  logic        subnormal_round_up;
  logic [3:0]  subnormal_code;
  logic [6:0]  magnitude;

  // W2 register
  kvc_clock_gate u_w2_gate (
    .clk         (clk),
    .enable      (w2_load),
    .test_enable (scan_en),
    .gated_clk   (w2_clk)
  );

  always_ff @(posedge w2_clk) begin
    w2_element <= w1_element;
  end

  assign exponent    = w2_element[14:7];
  assign mantissa    = w2_element[6:0];
  assign w2_exponent = exponent;

  // Normalize subnormal input, W2
  always_comb begin
    leading_one = 3'd0;
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      if (mantissa[bit_index]) begin
        leading_one = 3'(bit_index);
      end
    end
  end

  assign subnormal_fraction = 7'(mantissa << (3'd7 - leading_one));

  // E4M3 biased exponent before scaling, zero marked by 0
  assign normal_target = {1'b0, exponent} + 9'd7;

  always_comb begin
    if (exponent != 8'd0) begin
      target_next   = normal_target;
      fraction_next = mantissa;
    end else if (mantissa != 7'd0) begin
      target_next   = {6'd0, leading_one} + 9'd1;
      fraction_next = subnormal_fraction;
    end else begin
      target_next   = 9'd0;
      fraction_next = 7'd0;
    end
  end

  // W3 register
  kvc_clock_gate u_w3_gate (
    .clk         (clk),
    .enable      (w3_load),
    .test_enable (scan_en),
    .gated_clk   (w3_clk)
  );

  always_ff @(posedge w3_clk) begin
    w3_sign     <= w2_element[15];
    w3_target   <= target_next;
    w3_fraction <= fraction_next;
  end

  // Scaled exponent, W3
  assign is_zero      = (w3_target == 9'd0);
  assign difference   = {1'b0, w3_target} - {2'b00, w3_scale};
  assign is_normal    = !difference[9] && (difference != 10'd0);
  assign is_subnormal = ((difference[9:2] == 8'hFF) && (difference[1:0] != 2'd0)) || (difference == 10'd0);

  // Normal result, mantissa rounding does not depend on the scale
  assign normal_round_up                    = w3_fraction[3] & ((|w3_fraction[2:0]) | w3_fraction[4]);
  assign {mantissa_carry, rounded_mantissa} = {1'b0, w3_fraction[6:4]} + {3'd0, normal_round_up};
  assign exponent_field                     = difference[3:0];
  assign exponent_field_next                = difference[3:0] + 4'd1;
  assign saturate                           = (exponent_field == 4'hF) && (mantissa_carry || (rounded_mantissa == 3'd7));

  always_comb begin
    if (saturate) begin
      normal_code = 7'h7E;
    end else if (mantissa_carry) begin
      normal_code = {exponent_field_next, 3'd0};
    end else begin
      normal_code = {exponent_field, rounded_mantissa};
    end
  end

  // Subnormal result, shift right by 5 to 8
  assign extra_shift        = 2'd0 - difference[1:0];
  assign significand        = {1'b1, w3_fraction};
  assign subnormal_shifted  = 11'({significand, 8'd0} >> (4'd5 + {2'b00, extra_shift}));
  assign subnormal_round_up = subnormal_shifted[7] & ((|subnormal_shifted[6:0]) | subnormal_shifted[8]);
  assign subnormal_code     = {1'b0, subnormal_shifted[10:8]} + {3'd0, subnormal_round_up};

  // Magnitude, below the subnormal range rounds to zero
  always_comb begin
    if (is_zero) begin
      magnitude = 7'd0;
    end else if (is_normal) begin
      magnitude = normal_code;
    end else if (is_subnormal) begin
      magnitude = {3'd0, subnormal_code};
    end else begin
      magnitude = 7'd0;
    end
  end

  assign w3_fp8 = w3_invalid ? 8'h7F : {w3_sign, magnitude};

endmodule
