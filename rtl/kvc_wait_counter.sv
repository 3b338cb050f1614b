// ============================================================================
// kvc_wait_counter.sv
// Lost-arbitration counter for the four-cycle rule
// ============================================================================

module kvc_wait_counter (
  input  logic clk,
  input  logic rst_n,
  input  logic lost,
  output logic urgent,
  output logic block_read
);

  logic [2:0] count;
  logic [2:0] count_next;

  // Consecutive lost cycles, 4 to 7 repeat while the wait lasts
  always_comb begin
    if (!lost) begin
      count_next = 3'd0;
    end else if (count == 3'd7) begin
      count_next = 3'd4;
    end else begin
      count_next = count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count      <= 3'd0;
      block_read <= 1'b0;
    end else begin
      count      <= count_next;
      block_read <= (count_next == 3'd4);
    end
  end

  assign urgent = count[2];

endmodule
