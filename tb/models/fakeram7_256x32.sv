// ============================================================================
// fakeram7_256x32.sv
// Behavioural block table macro with plain write
// ============================================================================

module fakeram7_256x32 (
  input  logic           clk,
  input  logic           ce_in,
  input  logic           we_in,
  input  logic [7:0]     addr_in,
  input  logic [31:0]    wd_in,
  output logic [31:0]    rd_out
);

  logic [31:0]    memory [256];

  // Zero contents at time zero
  initial begin
    for (int word = 0; word < 256; word++) begin
      memory[word] = '0;
    end
    rd_out = '0;
  end

  // Write stores the word, read updates the output
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end
  end

endmodule
