// ============================================================================
// kvc_skid_buffer.sv
// Two-entry skid buffer with registered ready
// ============================================================================

module kvc_skid_buffer #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             ready_q;
  logic             out_valid_q;
  logic             skid_valid_q;
  logic [WIDTH-1:0] out_data_q;
  logic [WIDTH-1:0] skid_data_q;
  logic             in_fire;
  logic             out_free;
  logic             out_load;
  logic             skid_load;
  logic             out_valid_next;
  logic             skid_valid_next;
  logic [WIDTH-1:0] out_source;
  logic             out_clk;
  logic             skid_clk;

  // Transfer conditions
  assign in_fire   = in_valid & ready_q;
  assign out_free  = ~out_valid_q | out_ready;
  // The entries load on registered conditions only, so no clock gate waits
  // for a port in the same cycle. An entry loaded with nothing valid stays
  // hidden behind its valid flag.
  assign out_load  = out_free;
  assign skid_load = ready_q;

  // Occupancy
  assign out_valid_next  = out_free ? (skid_valid_q | in_fire) : 1'b1;
  assign skid_valid_next = skid_valid_q ? ~out_free : (in_fire & ~out_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q      <= 1'b0;
      out_valid_q  <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      ready_q      <= ~skid_valid_next;
      out_valid_q  <= out_valid_next;
      skid_valid_q <= skid_valid_next;
    end
  end

  // Output entry takes the skid entry first
  assign out_source = skid_valid_q ? skid_data_q : in_data;

  // Data entries, each behind its own clock gate
  kvc_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  kvc_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data_q <= out_source;
  end

  always_ff @(posedge skid_clk) begin
    skid_data_q <= in_data;
  end

  assign in_ready  = ready_q;
  assign out_valid = out_valid_q;
  assign out_data  = out_data_q;

endmodule
