// ============================================================================
// kvc_bank_channel.sv
// Data bank with channel and read capture registers
// ============================================================================

module kvc_bank_channel (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Arbitration result
  input  logic         grant_read,
  input  logic         grant_write,
  input  logic         grant_dma,
  input  logic         dma_write,
  input  logic [7:0]   read_word,
  input  logic [7:0]   write_word,
  input  logic [7:0]   dma_word,
  input  logic [255:0] write_data,
  input  logic [255:0] dma_data,

  // Read capture
  output logic [255:0] capture_data
);

  logic         channel_ce;
  logic         channel_we;
  logic [7:0]   channel_addr;
  logic [255:0] channel_wdata;
  logic         data_load;
  logic         data_clk;
  logic         any_grant;
  logic [255:0] macro_rdata;
  logic         read_sampled;
  logic         capture_clk;

  // ==========================================================================
  // Channel registers
  // ==========================================================================

  assign any_grant = grant_read | grant_write | grant_dma;
  assign data_load = grant_write | (grant_dma & dma_write);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channel_ce <= 1'b0;
      channel_we <= 1'b0;
    end else begin
      channel_ce <= any_grant;
      channel_we <= data_load;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_read) begin
      channel_addr <= read_word;
    end else if (grant_write) begin
      channel_addr <= write_word;
    end else if (grant_dma) begin
      channel_addr <= dma_word;
    end
  end

  kvc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    channel_wdata <= grant_dma ? dma_data : write_data;
  end

  // ==========================================================================
  // Macro
  // ==========================================================================

  kvc_sram_256x256 u_bank (
    .clk   (clk),
    .ce    (channel_ce),
    .we    (channel_we),
    .addr  (channel_addr),
    .wdata (channel_wdata),
    .rdata (macro_rdata)
  );

  // ==========================================================================
  // Read capture
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_sampled <= 1'b0;
    end else begin
      read_sampled <= channel_ce & ~channel_we;
    end
  end

  kvc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_sampled),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_data <= macro_rdata;
  end

endmodule
