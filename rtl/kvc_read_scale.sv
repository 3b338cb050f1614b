// ============================================================================
// kvc_read_scale.sv
// Read scale registers and scale byte tracking R3 to R6
// ============================================================================

module kvc_read_scale (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // R3 stage
  input  logic        r3_valid,
  input  logic        r3_mapped,
  input  logic [7:0]  r3_scale_word,
  input  logic [2:0]  r3_scale_byte,
  output logic        r3_fetch,

  // Side table
  input  logic [63:0] table_rdata,
  input  logic        write_from_merge,
  input  logic        write_from_writeback,
  input  logic        write_from_dma,
  input  logic [7:0]  dma_word,
  input  logic [63:0] table_write_data,

  // Merge unit copies
  input  logic        merge_valid,
  input  logic [7:0]  merge_word,
  input  logic [63:0] merge_data,
  input  logic        writeback_valid,
  input  logic [7:0]  writeback_word,
  input  logic [63:0] writeback_data,

  // R6 stage
  output logic [7:0]  r6_scale
);

  logic        r3_active;
  logic        r3_half;
  logic [1:0]  register_hit;
  logic        r3_register_hit;
  logic        r3_ride_r4;
  logic        r3_take_r5;
  logic        r3_forward;
  logic [7:0]  r3_register_byte;

  logic        r4_active;
  logic [7:0]  r4_word;
  logic [2:0]  r4_byte;
  logic [7:0]  r4_value;
  logic        r4_known;
  logic        r4_ride;
  logic        r4_fetch;
  logic        r4_forward;

  logic        r5_active;
  logic [7:0]  r5_word;
  logic [2:0]  r5_byte;
  logic [7:0]  r5_value;
  logic        r5_known;
  logic        r5_fetch;
  logic        r5_stale;
  logic        r5_forward;

  logic        r6_active;
  logic [7:0]  r6_word;
  logic [2:0]  r6_byte;
  logic [7:0]  r6_value;

  logic [1:0]  register_valid;
  logic [7:0]  register_word [2];
  logic [63:0] register_data [2];
  logic [1:0]  register_follow;
  logic [1:0]  register_load;
  logic [1:0]  register_clk;
  logic        r5_half;

  // ==========================================================================
  // Side-table write of this cycle
  // ==========================================================================

  // Each source's word is compared beside the side-table arbitration, and
  // the grant only selects the result.
  function automatic logic written(input logic [7:0] word);
    return (write_from_merge & (merge_word == word)) | (write_from_writeback & (writeback_word == word)) | (write_from_dma & (dma_word == word));
  endfunction

  // ==========================================================================
  // R3, source of the scale byte
  // ==========================================================================

  // Youngest first: a side-table write of this cycle, a read scale register,
  // the fetch of an older read whose data is on the macro output now, the
  // fetch of the read in R4, then a fetch of its own.
  assign r3_active = r3_valid & r3_mapped;
  assign r3_half   = r3_scale_word[0];

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      register_hit[half] = register_valid[half] & (register_word[half] == r3_scale_word);
    end
  end

  assign r3_register_hit  = r3_half ? register_hit[1] : register_hit[0];
  assign r3_register_byte = r3_half ? register_data[1][8*r3_scale_byte +: 8] : register_data[0][8*r3_scale_byte +: 8];
  assign r3_take_r5       = r5_active & r5_fetch & ~r5_stale & (r5_word == r3_scale_word);
  assign r3_ride_r4       = r4_active & r4_fetch & (r4_word == r3_scale_word);
  assign r3_forward       = written(r3_scale_word);
  assign r3_fetch         = r3_active & ~r3_register_hit & ~r3_take_r5 & ~r3_ride_r4;

  // ==========================================================================
  // R4
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r4_active <= 1'b0;
    end else begin
      r4_active <= r3_active;
    end
  end

  always_ff @(posedge clk) begin
    r4_word  <= r3_scale_word;
    r4_byte  <= r3_scale_byte;
    r4_fetch <= r3_fetch;
    if (r3_forward) begin
      r4_value <= table_write_data[8*r3_scale_byte +: 8];
      r4_known <= 1'b1;
      r4_ride  <= 1'b0;
    end else if (r3_register_hit) begin
      r4_value <= r3_register_byte;
      r4_known <= 1'b1;
      r4_ride  <= 1'b0;
    end else if (r3_take_r5) begin
      r4_value <= table_rdata[8*r3_scale_byte +: 8];
      r4_known <= 1'b1;
      r4_ride  <= 1'b0;
    end else begin
      r4_known <= 1'b0;
      r4_ride  <= r3_ride_r4;
    end
  end

  assign r4_forward = written(r4_word);

  // ==========================================================================
  // R5
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r5_active <= 1'b0;
    end else begin
      r5_active <= r4_active;
    end
  end

  // A write of the word while the fetch is in the channel reaches the macro
  // after the read, so the fetched word is stale.
  always_ff @(posedge clk) begin
    r5_word  <= r4_word;
    r5_byte  <= r4_byte;
    r5_fetch <= r4_fetch;
    r5_stale <= r4_fetch & r4_forward;
    if (r4_forward) begin
      r5_value <= table_write_data[8*r4_byte +: 8];
      r5_known <= 1'b1;
    end else if (r4_ride & ~r4_known) begin
      r5_value <= table_rdata[8*r4_byte +: 8];
      r5_known <= 1'b1;
    end else begin
      r5_value <= r4_value;
      r5_known <= r4_known;
    end
  end

  assign r5_forward = written(r5_word);

  // ==========================================================================
  // R6
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r6_active <= 1'b0;
    end else begin
      r6_active <= r5_active;
    end
  end

  always_ff @(posedge clk) begin
    r6_word <= r5_word;
    r6_byte <= r5_byte;
    if (r5_forward) begin
      r6_value <= table_write_data[8*r5_byte +: 8];
    end else if (r5_fetch & ~r5_known) begin
      r6_value <= table_rdata[8*r5_byte +: 8];
    end else begin
      r6_value <= r5_value;
    end
  end

  // Copies in the merge unit are never older than the macro
  always_comb begin
    if (!r6_active) begin
      r6_scale = 8'd0;
    end else if (merge_valid && (merge_word == r6_word)) begin
      r6_scale = merge_data[8*r6_byte +: 8];
    end else if (writeback_valid && (writeback_word == r6_word)) begin
      r6_scale = writeback_data[8*r6_byte +: 8];
    end else begin
      r6_scale = r6_value;
    end
  end

  // ==========================================================================
  // Read scale registers, one per token half
  // ==========================================================================

  // A fetched word loads its half's register in R5. Every side-table write to
  // a held word loads the register too, so it never holds an old copy.
  assign r5_half = r5_word[0];

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      register_load[half]   = r5_active & r5_fetch & (r5_half == 1'(half));
      register_follow[half] = register_valid[half] & written(register_word[half]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      register_valid <= 2'b00;
    end else begin
      for (int half = 0; half < 2; half++) begin
        if (register_load[half]) begin
          register_valid[half] <= r5_forward | ~r5_stale;
        end
      end
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_register
    kvc_clock_gate u_gate (
      .clk         (clk),
      .enable      (register_load[half] | register_follow[half]),
      .test_enable (scan_en),
      .gated_clk   (register_clk[half])
    );

    logic [7:0]  word_q;
    logic [63:0] data_q;

    always_ff @(posedge register_clk[half]) begin
      if (register_load[half]) begin
        word_q <= r5_word;
        data_q <= r5_forward ? table_write_data : table_rdata;
      end else begin
        data_q <= table_write_data;
      end
    end

    assign register_word[half] = word_q;
    assign register_data[half] = data_q;
  end

endmodule
