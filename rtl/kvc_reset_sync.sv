// ============================================================================
// kvc_reset_sync.sv
// Reset synchronizer with port and logic resets
// ============================================================================

module kvc_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  output logic port_rst_n,
  output logic logic_rst_n
);

  logic capture;
  logic synchronized;
  logic delayed;
  logic logic_release;
  logic logic_settled;
  logic port_release;

  // Synchronizer and release chain
  always_ff @(posedge clk) begin
    capture       <= raw_rst_n;
    synchronized  <= capture;
    delayed       <= synchronized;
    logic_release <= delayed;
    logic_settled <= logic_release;
  end

  // Port reset falls one edge before the logic reset and is released two edges after it.
  // Every stage is in the product, so a short reset pulse cannot release the port early.
  always_ff @(posedge clk) begin
    port_release <= synchronized & delayed & logic_release & logic_settled;
  end

  assign port_rst_n  = port_release;
  assign logic_rst_n = logic_release;

endmodule
