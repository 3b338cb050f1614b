// ============================================================================
// kvc_read_response.sv
// FP8 response buffer, rescale and response register
// ============================================================================

module kvc_read_response #(
  parameter int DEPTH = 8
) (
  input  logic         clk,
  input  logic         port_rst_n,
  input  logic         logic_rst_n,
  input  logic         scan_en,

  // R6 stage
  input  logic         r6_valid,
  input  logic         r6_error,
  input  logic [255:0] r6_fp8,
  input  logic [7:0]   r6_scale,

  // Credit loop
  input  logic         r1_advance,
  output logic         credit_ok,

  // Read response port
  output logic         rd_rsp_valid,
  input  logic         rd_rsp_ready,
  output logic [511:0] rd_rsp_data,
  output logic         rd_rsp_error
);

  // The head entry has its own register in front of the rescale, so the
  // entry select is off the R7 path. The other entries form a ring.
  localparam int RING          = DEPTH - 1;
  localparam int POINTER_WIDTH = $clog2(RING);
  localparam int COUNT_WIDTH   = $clog2(DEPTH + 1);

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   ring_count;
  logic [COUNT_WIDTH-1:0]   credits;
  logic [COUNT_WIDTH-1:0]   credits_next;
  logic [255:0]             entry_fp8   [RING];
  logic [7:0]               entry_scale [RING];
  logic [RING-1:0]          entry_error;
  logic [RING-1:0]          entry_clk;
  logic                     ring_empty;
  logic                     ring_write;
  logic                     ring_read;
  logic                     head_valid;
  logic [255:0]             head_fp8;
  logic [7:0]               head_scale;
  logic                     head_error;
  logic                     head_free;
  logic                     bypass;
  logic                     pop;
  logic [511:0]             head_bf16;

  // ==========================================================================
  // Flow
  // ==========================================================================

  // rd_rsp_ready drives the pop directly, so a group can leave every cycle
  assign pop        = head_valid & (~rd_rsp_valid | rd_rsp_ready);
  assign head_free  = ~head_valid | pop;
  assign ring_empty = (ring_count == '0);
  assign bypass     = head_free & ring_empty & r6_valid;
  assign ring_read  = head_free & ~ring_empty;
  assign ring_write = r6_valid & ~bypass;

  // ==========================================================================
  // Ring entries
  // ==========================================================================

  for (genvar entry = 0; entry < RING; entry++) begin : g_entry
    logic [255:0] fp8_q;
    logic [7:0]   scale_q;
    logic         error_q;

    kvc_clock_gate u_gate (
      .clk         (clk),
      .enable      (ring_write & (write_pointer == POINTER_WIDTH'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      fp8_q   <= r6_fp8;
      scale_q <= r6_scale;
      error_q <= r6_error;
    end

    assign entry_fp8[entry]   = fp8_q;
    assign entry_scale[entry] = scale_q;
    assign entry_error[entry] = error_q;
  end

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      ring_count    <= '0;
    end else begin
      if (ring_write) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(RING - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (ring_read) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(RING - 1)) ? '0 : read_pointer + 1'b1;
      end
      ring_count <= ring_count + COUNT_WIDTH'(ring_write) - COUNT_WIDTH'(ring_read);
    end
  end

  // ==========================================================================
  // Head register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= ~ring_empty | r6_valid;
    end
  end

  // rd_rsp_ready reaches the head and response registers as load enables,
  // not through clock gates, whose early clock would take most of the
  // port's budget
  always_ff @(posedge clk) begin
    if (bypass) begin
      head_fp8   <= r6_fp8;
      head_scale <= r6_scale;
      head_error <= r6_error;
    end else if (ring_read) begin
      head_fp8   <= entry_fp8[read_pointer];
      head_scale <= entry_scale[read_pointer];
      head_error <= entry_error[read_pointer];
    end
  end

  // ==========================================================================
  // Credits
  // ==========================================================================

  // One credit per place, ring and head. R1 takes one as a read advances and
  // the pop returns it, so every read in R2 to R6 has a place waiting.
  assign credits_next = credits - COUNT_WIDTH'(r1_advance) + COUNT_WIDTH'(pop);

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      credits   <= COUNT_WIDTH'(DEPTH);
      credit_ok <= 1'b1;
    end else begin
      credits   <= credits_next;
      credit_ok <= (credits_next != '0);
    end
  end

  // ==========================================================================
  // Rescale and response register
  // ==========================================================================

  kvc_rescale u_rescale (
    .fp8   (head_fp8),
    .scale (head_scale),
    .bf16  (head_bf16)
  );

  always_ff @(posedge clk) begin
    if (pop) begin
      rd_rsp_data  <= head_bf16;
      rd_rsp_error <= head_error;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      rd_rsp_valid <= 1'b0;
    end else begin
      rd_rsp_valid <= pop | (rd_rsp_valid & ~rd_rsp_ready);
    end
  end

endmodule
