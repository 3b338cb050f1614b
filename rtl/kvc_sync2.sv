// ============================================================================
// kvc_sync2.sv
// Two-flop synchronizer without reset
// ============================================================================

module kvc_sync2 #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] capture;

  always_ff @(posedge clk) begin
    capture  <= async_in;
    sync_out <= capture;
  end

endmodule
