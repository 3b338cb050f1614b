// ============================================================================
// kvc_quantizer.sv
// 32-lane BF16 to FP8 quantizer, W2 and W3
// ============================================================================

module kvc_quantizer (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         w2_load,
  input  logic         w3_load,
  input  logic [511:0] w1_data,
  output logic [255:0] w3_fp8,
  output logic [7:0]   w3_scale
);

  logic [7:0]  w2_exponent   [32];
  logic [15:0] high_at_least [32];
  logic [15:0] low_at_least  [32];
  logic [31:0] high_column   [16];
  logic [31:0] low_column    [16];
  logic [31:0] lane_special;
  logic [31:0] candidate;
  logic [15:0] high_present;
  logic [15:0] low_present;
  logic [15:0] high_top;
  logic [15:0] low_top;
  logic [3:0]  high_max;
  logic [3:0]  high_max_less_one;
  logic [3:0]  low_max;
  logic        group_invalid;
  logic [7:0]  scale_clamped;
  logic [7:0]  scale_next;
  logic        scale_clk;
  logic [7:0]  scale_q;
  logic        invalid_q;

  // Lanes
  for (genvar lane = 0; lane < 32; lane++) begin : g_lane
    kvc_quantizer_lane u_lane (
      .clk         (clk),
      .scan_en     (scan_en),
      .w2_load     (w2_load),
      .w3_load     (w3_load),
      .w1_element  (w1_data[16*lane +: 16]),
      .w2_exponent (w2_exponent[lane]),
      .w3_scale    (scale_q),
      .w3_invalid  (invalid_q),
      .w3_fp8      (w3_fp8[8*lane +: 8])
    );

    assign lane_special[lane] = &w2_exponent[lane];
  end

  // Exponent maximum in two nibbles. Each nibble is reduced as a thermometer code over
  // all lanes at once, because a tree of 8-bit comparators does not fit in one cycle.
  for (genvar lane = 0; lane < 32; lane++) begin : g_level
    assign high_at_least[lane][0] = 1'b1;
    assign low_at_least[lane][0]  = 1'b1;

    for (genvar level = 1; level < 16; level++) begin : g_compare
      assign high_at_least[lane][level] = (w2_exponent[lane][7:4] >= 4'(level));
      assign low_at_least[lane][level]  = (w2_exponent[lane][3:0] >= 4'(level));
    end

    for (genvar level = 0; level < 16; level++) begin : g_bit
      assign high_column[level][lane]   = high_at_least[lane][level];
      assign low_column[level][lane]    = candidate[lane] & low_at_least[lane][level];
    end

    // Lanes whose high nibble is the maximum
    assign candidate[lane] = &(high_at_least[lane][15:1] | ~high_present[15:1]);
  end

  // Thermometer codes of both maxima
  for (genvar level = 0; level < 16; level++) begin : g_present
    assign high_present[level] = |high_column[level];
    assign low_present[level]  = |low_column[level];
  end

  // Thermometer to binary
  assign high_top = high_present & ~{1'b0, high_present[15:1]};
  assign low_top  = low_present & ~{1'b0, low_present[15:1]};

  always_comb begin
    high_max          = 4'd0;
    high_max_less_one = 4'd0;
    low_max           = 4'd0;
    for (int level = 0; level < 16; level++) begin
      high_max = high_max | ({4{high_top[level]}} & 4'(level));
      low_max  = low_max | ({4{low_top[level]}} & 4'(level));
    end
    for (int level = 1; level < 16; level++) begin
      high_max_less_one = high_max_less_one | ({4{high_top[level]}} & 4'(level - 1));
    end
  end

  // Scale byte is the maximum less 8, clamped at 0, or 0xFF for Inf or NaN
  assign group_invalid = |lane_special;

  assign scale_clamped = low_max[3] ? {high_max, 1'b0, low_max[2:0]} : ((high_max != 4'd0) ? {high_max_less_one, 1'b1, low_max[2:0]} : 8'h00);

  assign scale_next = group_invalid ? 8'hFF : scale_clamped;

  // W3 scale register
  kvc_clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (w3_load),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    scale_q   <= scale_next;
    invalid_q <= group_invalid;
  end

  assign w3_scale = scale_q;

endmodule
