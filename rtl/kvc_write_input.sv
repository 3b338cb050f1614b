// ============================================================================
// kvc_write_input.sv
// Write port skid buffer and W1 input register
// ============================================================================

module kvc_write_input
  import kvc_pkg::*;
(
  input  logic                 clk,
  input  logic                 port_rst_n,
  input  logic                 logic_rst_n,
  input  logic                 scan_en,

  // Write port
  input  logic                 wr_valid,
  output logic                 wr_ready,
  input  logic [511:0]         wr_data,
  input  logic [5:0]           wr_seq,
  input  logic [7:0]           wr_token,
  input  logic [2:0]           wr_group,

  // Pipeline control
  input  logic                 hold,
  input  logic                 w1_translated,
  input  logic                 w1_lookup_grant,

  // W1 stage
  output logic                 w1_valid,
  output logic [TAG_WIDTH-1:0] w1_tag,
  output logic [511:0]         w1_data,
  output logic                 w1_advance,
  output logic                 w1_stuck,

  // Ordering and hazard view
  output logic                 write_accepted,
  output logic                 skid_head_valid,
  output logic [TAG_WIDTH-1:0] skid_head_tag,
  output logic                 skid_tail_valid,
  output logic [TAG_WIDTH-1:0] skid_tail_tag
);

  logic                 skid_out_valid;
  logic                 skid_out_ready;
  logic [511:0]         skid_out_data;
  logic [TAG_WIDTH-1:0] input_tag;
  logic                 input_fire;
  logic                 head_free;
  logic                 head_load;
  logic                 head_valid_next;
  logic                 tail_valid_next;
  logic                 w1_load;
  logic                 w1_open;
  logic                 w1_clk;

  // ==========================================================================
  // Skid buffer, data
  // ==========================================================================

  kvc_skid_buffer #(
    .WIDTH (512)
  ) u_skid (
    .clk       (clk),
    .rst_n     (port_rst_n),
    .scan_en   (scan_en),
    .in_valid  (wr_valid),
    .in_ready  (wr_ready),
    .in_data   (wr_data),
    .out_valid (skid_out_valid),
    .out_ready (skid_out_ready),
    .out_data  (skid_out_data)
  );

  // ==========================================================================
  // Skid buffer, tags
  // ==========================================================================

  // Tags follow the data buffer's two entries exactly, so the read hazard
  // compare sees both entries without reaching into the buffer.
  assign input_tag       = {wr_seq, wr_token, wr_group};
  assign input_fire      = wr_valid & wr_ready;
  assign head_free       = ~skid_head_valid | skid_out_ready;
  assign head_load       = head_free & (skid_tail_valid | wr_valid);
  assign head_valid_next = head_free ? (skid_tail_valid | input_fire) : 1'b1;
  assign tail_valid_next = skid_tail_valid ? ~head_free : (input_fire & ~head_free);

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      skid_head_valid <= 1'b0;
      skid_tail_valid <= 1'b0;
    end else begin
      skid_head_valid <= head_valid_next;
      skid_tail_valid <= tail_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      skid_head_tag <= skid_tail_valid ? skid_tail_tag : input_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (input_fire) begin
      skid_tail_tag <= input_tag;
    end
  end

  assign write_accepted = input_fire;

  // ==========================================================================
  // W1 control
  // ==========================================================================

  // A lookup that loses the block table keeps the write in W1 only, later
  // stages go on.
  assign w1_stuck       = w1_valid & ~w1_translated & ~w1_lookup_grant;
  assign w1_open        = ~hold & (~w1_valid | ~w1_stuck);
  assign skid_out_ready = w1_open;
  assign w1_load        = w1_open & skid_out_valid;
  assign w1_advance     = w1_valid & ~w1_stuck & ~hold;

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      w1_valid <= 1'b0;
    end else if (w1_open) begin
      w1_valid <= skid_out_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (w1_load) begin
      w1_tag <= skid_head_tag;
    end
  end

  // ==========================================================================
  // W1 data register
  // ==========================================================================

  kvc_clock_gate u_w1_gate (
    .clk         (clk),
    .enable      (w1_load),
    .test_enable (scan_en),
    .gated_clk   (w1_clk)
  );

  always_ff @(posedge w1_clk) begin
    w1_data <= skid_out_data;
  end

endmodule
