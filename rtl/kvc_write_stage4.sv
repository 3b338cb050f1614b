// ============================================================================
// kvc_write_stage4.sv
// W4 register and bank arbitration
// ============================================================================

module kvc_write_stage4
  import kvc_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 hold,
  input  logic                 drain,

  // W3 stage
  input  logic                 w3_valid,
  input  logic [TAG_WIDTH-1:0] w3_tag,
  input  logic                 w3_mapped,
  input  logic [2:0]           w3_bank,
  input  logic [7:0]           w3_word,
  input  logic [7:0]           w3_scale_word,
  input  logic [2:0]           w3_scale_byte,
  input  logic [255:0]         w3_fp8,
  input  logic [7:0]           w3_scale,

  // W4 stage
  output logic                 w4_valid,
  output logic [TAG_WIDTH-1:0] w4_tag,
  output logic                 w4_mapped,
  output logic [7:0]           w4_word,
  output logic [7:0]           w4_scale_word,
  output logic [2:0]           w4_scale_byte,
  output logic [7:0]           w4_scale,
  output logic [255:0]         w4_fp8,

  // Requests
  input  logic                 r3_bank_request,
  input  logic [2:0]           r3_bank,
  input  logic                 dma_bank_request,
  input  logic [2:0]           dma_bank,
  input  logic                 dma_urgent,

  // Grants per bank
  output logic [NUM_BANKS-1:0] grant_read,
  output logic [NUM_BANKS-1:0] grant_write,
  output logic [NUM_BANKS-1:0] grant_dma,
  output logic                 dma_bank_grant,
  output logic                 w4_bank_lost,
  output logic                 block_read
);

  logic                 w4_load;
  logic                 w4_clk;
  logic                 w4_done;
  logic [2:0]           w4_bank;
  logic                 w4_request;
  logic                 w4_urgent;
  logic                 dma_first;
  logic [NUM_BANKS-1:0] read_wants;
  logic [NUM_BANKS-1:0] write_wants;
  logic [NUM_BANKS-1:0] dma_wants;

  // ==========================================================================
  // W4 register
  // ==========================================================================

  // While the merge unit drains, W3 stays and W4 takes a bubble
  assign w4_load = w3_valid & ~hold & ~drain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w4_valid <= 1'b0;
    end else if (!hold) begin
      w4_valid <= w3_valid & ~drain;
    end
  end

  kvc_clock_gate u_w4_gate (
    .clk         (clk),
    .enable      (w4_load),
    .test_enable (scan_en),
    .gated_clk   (w4_clk)
  );

  always_ff @(posedge w4_clk) begin
    w4_tag        <= w3_tag;
    w4_mapped     <= w3_mapped;
    w4_bank       <= w3_bank;
    w4_word       <= w3_word;
    w4_scale_word <= w3_scale_word;
    w4_scale_byte <= w3_scale_byte;
    w4_scale      <= w3_scale;
    w4_fp8        <= w3_fp8;
  end

  // A write that won its bank while the pipeline holds is already in the
  // channel, so it does not ask again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w4_done <= 1'b0;
    end else if (!hold) begin
      w4_done <= 1'b0;
    end else if (|grant_write) begin
      w4_done <= 1'b1;
    end
  end

  // ==========================================================================
  // Bank arbitration
  // ==========================================================================

  // Read first, then the write, then DMA. A DMA beat that has waited four
  // cycles goes ahead of the write unless the write has waited as long.
  assign w4_request = w4_valid & w4_mapped & ~w4_done;
  assign dma_first  = dma_urgent & ~w4_urgent;

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      read_wants[bank]  = r3_bank_request & (r3_bank == 3'(bank));
      write_wants[bank] = w4_request & (w4_bank == 3'(bank));
      dma_wants[bank]   = dma_bank_request & (dma_bank == 3'(bank));
    end
  end

  assign grant_read  = read_wants;
  assign grant_write = write_wants & ~read_wants & ~(dma_wants & {NUM_BANKS{dma_first}});
  assign grant_dma   = dma_wants & ~read_wants & ~(write_wants & {NUM_BANKS{~dma_first}});

  assign dma_bank_grant = |grant_dma;
  assign w4_bank_lost   = w4_request & ~(|grant_write);

  kvc_wait_counter u_w4_wait (
    .clk        (clk),
    .rst_n      (rst_n),
    .lost       (w4_bank_lost),
    .urgent     (w4_urgent),
    .block_read (block_read)
  );

endmodule
