// ============================================================================
// kvc_read_pipeline.sv
// Read request skid, hazard compare and stages R1 to R6
// ============================================================================

module kvc_read_pipeline
  import kvc_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                     clk,
  input  logic                     port_rst_n,
  input  logic                     logic_rst_n,
  input  logic                     scan_en,

  // Read request port
  input  logic                     rd_req_valid,
  output logic                     rd_req_ready,
  input  logic [5:0]               rd_req_seq,
  input  logic [7:0]               rd_req_token,
  input  logic [2:0]               rd_req_group,

  // Writes in flight
  input  logic [6:0]               write_valid,
  input  logic [7*TAG_WIDTH-1:0]   write_tag,

  // Flow control
  input  logic                     credit_ok,
  input  logic                     block_read,
  output logic                     r1_advance,

  // Block table
  output logic                     r1_lookup_allowed,
  output logic [5:0]               r1_seq,
  output logic [3:0]               r1_lpage,
  input  logic                     r1_translated,
  input  logic [3:0]               r1_ppage,
  input  logic                     r1_mapped,
  input  logic [3:0]               lookup_ppage,
  input  logic                     lookup_mapped,

  // R3 stage
  output logic                     r3_valid,
  output logic                     r3_mapped,
  output logic [2:0]               r3_bank,
  output logic [7:0]               r3_word,
  output logic [7:0]               r3_scale_word,
  output logic [2:0]               r3_scale_byte,

  // Bank capture registers
  input  logic [NUM_BANKS*256-1:0] capture_data,

  // R6 stage
  output logic                     r6_valid,
  output logic                     r6_error,
  output logic [255:0]             r6_fp8
);

  logic                 r1_valid;
  logic [TAG_WIDTH-1:0] r1_tag;
  logic [3:0]           r1_token;
  logic [2:0]           r1_group;
  logic [6:0]           tag_match;
  logic                 hazard;
  logic                 hazard_held;
  logic                 r2_valid;
  logic                 r2_pending;
  logic [3:0]           r2_token;
  logic [2:0]           r2_group;
  logic [3:0]           r2_ppage;
  logic                 r2_mapped;
  logic [3:0]           r2_ppage_now;
  logic                 r2_mapped_now;
  logic                 r4_valid;
  logic                 r4_mapped;
  logic [2:0]           r4_bank;
  logic                 r5_valid;
  logic                 r5_mapped;
  logic [2:0]           r5_bank;
  logic [2:0]           r6_bank;
  logic                 r6_mapped;
  logic [255:0]         r6_bank_data;

  // ==========================================================================
  // R1, request skid buffer
  // ==========================================================================

  // The buffer's output register is the R1 request register.
  kvc_skid_buffer #(
    .WIDTH (TAG_WIDTH)
  ) u_skid (
    .clk       (clk),
    .rst_n     (port_rst_n),
    .scan_en   (scan_en),
    .in_valid  (rd_req_valid),
    .in_ready  (rd_req_ready),
    .in_data   ({rd_req_seq, rd_req_token, rd_req_group}),
    .out_valid (r1_valid),
    .out_ready (r1_advance),
    .out_data  (r1_tag)
  );

  assign r1_seq   = r1_tag[TAG_WIDTH-1 -: 6];
  assign r1_lpage = r1_tag[GROUP_WIDTH+4 +: 4];
  assign r1_token = r1_tag[GROUP_WIDTH +: 4];
  assign r1_group = r1_tag[GROUP_WIDTH-1:0];

  // ==========================================================================
  // R1, hazard compare
  // ==========================================================================

  // Both skid entries and W1 to W5 of the write pipeline
  always_comb begin
    for (int entry = 0; entry < 7; entry++) begin
      tag_match[entry] = write_valid[entry] & (write_tag[entry*TAG_WIDTH +: TAG_WIDTH] == r1_tag);
    end
  end

  assign hazard = |tag_match;

  // A held read asks for the block table once at most. Later cycles leave it
  // to the write it waits for.
  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      hazard_held <= 1'b0;
    end else begin
      hazard_held <= r1_valid & ~r1_advance & hazard;
    end
  end

  assign r1_lookup_allowed = r1_valid & ~hazard_held & credit_ok & ~block_read;
  assign r1_advance        = r1_valid & ~hazard & credit_ok & ~block_read & (r1_translated | ~hazard_held);

  // ==========================================================================
  // R2
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      r2_valid   <= 1'b0;
      r2_pending <= 1'b0;
    end else begin
      r2_valid   <= r1_advance;
      r2_pending <= r1_advance & ~r1_translated;
    end
  end

  always_ff @(posedge clk) begin
    if (r1_advance) begin
      r2_token  <= r1_token;
      r2_group  <= r1_group;
      r2_ppage  <= r1_ppage;
      r2_mapped <= r1_mapped;
    end
  end

  assign r2_ppage_now  = r2_pending ? lookup_ppage : r2_ppage;
  assign r2_mapped_now = r2_pending ? lookup_mapped : r2_mapped;

  // ==========================================================================
  // R3
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      r3_valid <= 1'b0;
    end else begin
      r3_valid <= r2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (r2_valid) begin
      r3_mapped     <= r2_mapped_now;
      r3_bank       <= bank_of(NUM_BANKS, r2_ppage_now, r2_group);
      r3_word       <= word_of(NUM_BANKS, r2_ppage_now, r2_token, r2_group);
      r3_scale_word <= {r2_ppage_now, r2_token[3:1], r2_group[2]};
      r3_scale_byte <= {r2_token[0], r2_group[1:0]};
    end
  end

  // ==========================================================================
  // R4 to R6
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      r4_valid <= 1'b0;
      r5_valid <= 1'b0;
      r6_valid <= 1'b0;
    end else begin
      r4_valid <= r3_valid;
      r5_valid <= r4_valid;
      r6_valid <= r5_valid;
    end
  end

  always_ff @(posedge clk) begin
    r4_mapped <= r3_mapped;
    r4_bank   <= r3_bank;
    r5_mapped <= r4_mapped;
    r5_bank   <= r4_bank;
    r6_mapped <= r5_mapped;
    r6_bank   <= r5_bank;
  end

  // ==========================================================================
  // R6, group from the bank capture register
  // ==========================================================================

  always_comb begin
    r6_bank_data = capture_data[255:0];
    for (int bank = 1; bank < NUM_BANKS; bank++) begin
      if (r6_bank == 3'(bank)) begin
        r6_bank_data = capture_data[bank*256 +: 256];
      end
    end
  end

  assign r6_fp8   = r6_mapped ? r6_bank_data : 256'd0;
  assign r6_error = ~r6_mapped;

endmodule
