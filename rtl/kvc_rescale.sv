// ============================================================================
// kvc_rescale.sv
// 32-lane FP8 with scale to BF16
// ============================================================================

module kvc_rescale (
  input  logic [255:0] fp8,
  input  logic [7:0]   scale,
  output logic [511:0] bf16
);

  for (genvar lane = 0; lane < 32; lane++) begin : g_lane
    kvc_rescale_lane u_lane (
      .fp8   (fp8[8*lane +: 8]),
      .scale (scale),
      .bf16  (bf16[16*lane +: 16])
    );
  end

endmodule
