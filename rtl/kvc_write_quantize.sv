// ============================================================================
// kvc_write_quantize.sv
// Write stages W2 and W3 around the quantizer
// ============================================================================

module kvc_write_quantize
  import kvc_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 hold,

  // W1 stage
  input  logic                 w1_advance,
  input  logic [TAG_WIDTH-1:0] w1_tag,
  input  logic [511:0]         w1_data,
  input  logic                 w1_translated,
  input  logic [3:0]           w1_ppage,
  input  logic                 w1_mapped,

  // Block table entry read for W1
  input  logic [3:0]           lookup_ppage,
  input  logic                 lookup_mapped,

  // W2 stage
  output logic                 w2_valid,
  output logic [TAG_WIDTH-1:0] w2_tag,
  output logic                 w2_known,
  output logic [7:0]           w2_scale_word,

  // W3 stage
  output logic                 w3_valid,
  output logic [TAG_WIDTH-1:0] w3_tag,
  output logic                 w3_mapped,
  output logic [2:0]           w3_bank,
  output logic [7:0]           w3_word,
  output logic [7:0]           w3_scale_word,
  output logic [2:0]           w3_scale_byte,
  output logic [255:0]         w3_fp8,
  output logic [7:0]           w3_scale
);

  logic       w2_pending;
  logic [3:0] w2_ppage;
  logic       w2_mapped;
  logic [3:0] w2_ppage_now;
  logic       w2_mapped_now;
  logic [3:0] w2_token;
  logic [2:0] w2_group;
  logic       w3_load;
  logic       w3_clk;

  // ==========================================================================
  // W2 stage
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w2_valid <= 1'b0;
    end else if (!hold) begin
      w2_valid <= w1_advance;
    end
  end

  // The block table output is valid for one cycle only, so a held W2 keeps
  // the entry in its own register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w2_pending <= 1'b0;
    end else if (w1_advance) begin
      w2_pending <= ~w1_translated;
    end else begin
      w2_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (w1_advance) begin
      w2_tag    <= w1_tag;
      w2_ppage  <= w1_ppage;
      w2_mapped <= w1_mapped;
    end else if (w2_pending) begin
      w2_ppage  <= lookup_ppage;
      w2_mapped <= lookup_mapped;
    end
  end

  assign w2_ppage_now  = w2_pending ? lookup_ppage : w2_ppage;
  assign w2_mapped_now = w2_pending ? lookup_mapped : w2_mapped;
  assign w2_token      = w2_tag[GROUP_WIDTH +: 4];
  assign w2_group      = w2_tag[GROUP_WIDTH-1:0];

  // Scale word for an early fetch, from registers only
  assign w2_known      = w2_valid & ~w2_pending & w2_mapped;
  assign w2_scale_word = {w2_ppage, w2_token[3:1], w2_group[2]};

  // ==========================================================================
  // W3 stage
  // ==========================================================================

  assign w3_load = w2_valid & ~hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w3_valid <= 1'b0;
    end else if (!hold) begin
      w3_valid <= w2_valid;
    end
  end

  kvc_clock_gate u_w3_gate (
    .clk         (clk),
    .enable      (w3_load),
    .test_enable (scan_en),
    .gated_clk   (w3_clk)
  );

  always_ff @(posedge w3_clk) begin
    w3_tag        <= w2_tag;
    w3_mapped     <= w2_mapped_now;
    w3_bank       <= bank_of(NUM_BANKS, w2_ppage_now, w2_group);
    w3_word       <= word_of(NUM_BANKS, w2_ppage_now, w2_token, w2_group);
    w3_scale_word <= {w2_ppage_now, w2_token[3:1], w2_group[2]};
    w3_scale_byte <= {w2_token[0], w2_group[1:0]};
  end

  // ==========================================================================
  // Quantizer
  // ==========================================================================

  kvc_quantizer u_quantizer (
    .clk      (clk),
    .scan_en  (scan_en),
    .w2_load  (w1_advance),
    .w3_load  (w3_load),
    .w1_data  (w1_data),
    .w3_fp8   (w3_fp8),
    .w3_scale (w3_scale)
  );

endmodule
