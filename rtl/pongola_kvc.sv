// ============================================================================
// pongola_kvc.sv
// Paged FP8 key-value cache, top level
// ============================================================================

module pongola_kvc
  import kvc_pkg::*;
#(
  parameter int NUM_BANKS = 6
) (
  input  logic         clk,
  input  logic         rst_n,

  // Write port
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [511:0] wr_data,
  input  logic [5:0]   wr_seq,
  input  logic [7:0]   wr_token,
  input  logic [2:0]   wr_group,

  // Read request port
  input  logic         rd_req_valid,
  output logic         rd_req_ready,
  input  logic [5:0]   rd_req_seq,
  input  logic [7:0]   rd_req_token,
  input  logic [2:0]   rd_req_group,

  // Read response port
  output logic         rd_rsp_valid,
  input  logic         rd_rsp_ready,
  output logic [511:0] rd_rsp_data,
  output logic         rd_rsp_error,

  // DMA request port
  input  logic         dma_req_valid,
  output logic         dma_req_ready,
  input  logic         dma_req_write,
  input  logic [3:0]   dma_req_page,
  input  logic [7:0]   dma_req_beat,
  input  logic [255:0] dma_req_data,

  // DMA response port
  output logic         dma_rsp_valid,
  input  logic         dma_rsp_ready,
  output logic [255:0] dma_rsp_data,
  output logic         dma_rsp_error,

  // APB
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ==========================================================================
  // Signals
  // ==========================================================================

  // Resets
  logic                     port_rst_n;
  logic                     logic_rst_n;
  logic                     core_in_reset;

  // Configuration path
  logic                     cfg_req;
  logic [11:0]              cfg_addr;
  logic                     cfg_write;
  logic [31:0]              cfg_wdata;
  logic                     cfg_ack;
  logic [31:0]              cfg_rdata;
  logic                     cfg_error;
  logic                     access_valid;
  logic [11:0]              access_addr;
  logic                     access_write;
  logic [31:0]              access_wdata;
  logic                     access_done;
  logic [31:0]              access_rdata;
  logic                     access_error;
  logic                     table_access_request;
  logic                     table_access_write;
  logic [7:0]               table_access_word;
  logic [31:0]              table_access_wdata;
  logic                     table_access_grant;
  logic [31:0]              table_access_rdata;

  // Write pipeline
  logic                     hold;
  logic                     drain;
  logic                     front_hold;
  logic                     write_accepted;
  logic                     skid_head_valid;
  logic [TAG_WIDTH-1:0]     skid_head_tag;
  logic                     skid_tail_valid;
  logic [TAG_WIDTH-1:0]     skid_tail_tag;
  logic                     w1_valid;
  logic [TAG_WIDTH-1:0]     w1_tag;
  logic [511:0]             w1_data;
  logic                     w1_advance;
  logic                     w1_stuck;
  logic                     w1_translated;
  logic [3:0]               w1_ppage;
  logic                     w1_mapped;
  logic                     w1_lookup_grant;
  logic                     w2_valid;
  logic [TAG_WIDTH-1:0]     w2_tag;
  logic                     w2_known;
  logic [7:0]               w2_scale_word;
  logic                     w3_valid;
  logic [TAG_WIDTH-1:0]     w3_tag;
  logic                     w3_mapped;
  logic [2:0]               w3_bank;
  logic [7:0]               w3_word;
  logic [7:0]               w3_scale_word;
  logic [2:0]               w3_scale_byte;
  logic [255:0]             w3_fp8;
  logic [7:0]               w3_scale;
  logic                     w4_valid;
  logic [TAG_WIDTH-1:0]     w4_tag;
  logic                     w4_mapped;
  logic [7:0]               w4_word;
  logic [7:0]               w4_scale_word;
  logic [2:0]               w4_scale_byte;
  logic [7:0]               w4_scale;
  logic [255:0]             w4_fp8;
  logic                     w4_bank_lost;
  logic                     w5_valid;
  logic [TAG_WIDTH-1:0]     w5_tag;
  logic                     merge_hold;
  logic                     write_merged;
  logic                     dropped_write;

  // Block table lookups
  logic                     r1_lookup_allowed;
  logic [5:0]               r1_seq;
  logic [3:0]               r1_lpage;
  logic                     r1_translated;
  logic [3:0]               r1_ppage;
  logic                     r1_mapped;
  logic [3:0]               lookup_ppage;
  logic                     lookup_mapped;

  // Read pipeline
  logic                     credit_ok;
  logic                     r1_advance;
  logic                     r3_valid;
  logic                     r3_mapped;
  logic [2:0]               r3_bank;
  logic [7:0]               r3_word;
  logic [7:0]               r3_scale_word;
  logic [2:0]               r3_scale_byte;
  logic                     r3_fetch;
  logic                     r6_valid;
  logic                     r6_error;
  logic [255:0]             r6_fp8;
  logic [7:0]               r6_scale;

  // Banks
  logic [NUM_BANKS-1:0]     grant_read;
  logic [NUM_BANKS-1:0]     grant_write;
  logic [NUM_BANKS-1:0]     grant_dma;
  logic [NUM_BANKS*256-1:0] capture_data;

  // DMA
  logic                     dma_bank_request;
  logic                     dma_bank_write;
  logic [2:0]               dma_bank;
  logic [7:0]               dma_bank_word;
  logic [255:0]             dma_bank_wdata;
  logic                     dma_bank_grant;
  logic                     dma_table_request;
  logic                     dma_table_write;
  logic [7:0]               dma_table_word;
  logic [63:0]              dma_table_wdata;
  logic                     dma_table_grant;
  logic                     dma_table_wait;
  logic                     dma_urgent;
  logic                     dma_error;

  // Side table
  logic [63:0]              table_rdata;
  logic                     write_from_merge;
  logic                     write_from_writeback;
  logic                     write_from_dma;
  logic [63:0]              table_write_data;
  logic                     merge_valid;
  logic [7:0]               merge_word;
  logic [63:0]              merge_data;
  logic                     writeback_valid;
  logic [7:0]               writeback_word;
  logic [63:0]              writeback_data;

  // Four-cycle rule
  logic                     table_block_read;
  logic                     bank_block_read;
  logic                     dma_block_read;
  logic                     merge_block_read;
  logic                     block_read;

  // ==========================================================================
  // Resets
  // ==========================================================================

  kvc_reset_sync u_core_reset (
    .clk         (clk),
    .raw_rst_n   (rst_n),
    .port_rst_n  (port_rst_n),
    .logic_rst_n (logic_rst_n)
  );

  // Reset state for the APB domain, from a flop
  always_ff @(posedge clk) begin
    core_in_reset <= ~port_rst_n;
  end

  // ==========================================================================
  // APB slave and configuration bridge
  // ==========================================================================

  kvc_apb_slave u_apb_slave (
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .cfg_req       (cfg_req),
    .cfg_addr      (cfg_addr),
    .cfg_write     (cfg_write),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .cfg_error     (cfg_error),
    .core_in_reset (core_in_reset),
    .num_banks     (4'(NUM_BANKS))
  );

  kvc_cfg_bridge u_cfg_bridge (
    .clk          (clk),
    .rst_n        (port_rst_n),
    .cfg_req      (cfg_req),
    .cfg_addr     (cfg_addr),
    .cfg_write    (cfg_write),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .cfg_error    (cfg_error),
    .access_valid (access_valid),
    .access_addr  (access_addr),
    .access_write (access_write),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata),
    .access_error (access_error)
  );

  kvc_register_file #(
    .NUM_BANKS (NUM_BANKS)
  ) u_register_file (
    .clk                 (clk),
    .rst_n               (logic_rst_n),
    .access_valid        (access_valid),
    .access_addr         (access_addr),
    .access_write        (access_write),
    .access_wdata        (access_wdata),
    .access_done         (access_done),
    .access_rdata        (access_rdata),
    .access_error        (access_error),
    .table_request       (table_access_request),
    .table_write         (table_access_write),
    .table_word          (table_access_word),
    .table_wdata         (table_access_wdata),
    .table_grant         (table_access_grant),
    .table_rdata         (table_access_rdata),
    .dropped_write_event (dropped_write),
    .read_error_event    (r6_valid & r6_error),
    .dma_error_event     (dma_error),
    .write_hold_event    (hold | w1_stuck | (drain & (w1_valid | w2_valid | w3_valid)))
  );

  // ==========================================================================
  // Block table
  // ==========================================================================

  kvc_block_table #(
    .NUM_BANKS (NUM_BANKS)
  ) u_block_table (
    .clk               (clk),
    .rst_n             (logic_rst_n),
    .w1_valid          (w1_valid),
    .w1_seq            (w1_tag[TAG_WIDTH-1 -: 6]),
    .w1_lpage          (w1_tag[GROUP_WIDTH+4 +: 4]),
    .w1_late_in_page   (w1_tag[GROUP_WIDTH+3]),
    .w1_translated     (w1_translated),
    .w1_ppage          (w1_ppage),
    .w1_mapped         (w1_mapped),
    .w1_lookup_grant   (w1_lookup_grant),
    .r1_lookup_allowed (r1_lookup_allowed),
    .r1_seq            (r1_seq),
    .r1_lpage          (r1_lpage),
    .r1_translated     (r1_translated),
    .r1_ppage          (r1_ppage),
    .r1_mapped         (r1_mapped),
    .lookup_ppage      (lookup_ppage),
    .lookup_mapped     (lookup_mapped),
    .access_request    (table_access_request),
    .access_write      (table_access_write),
    .access_word       (table_access_word),
    .access_wdata      (table_access_wdata),
    .access_grant      (table_access_grant),
    .access_rdata      (table_access_rdata),
    .block_read        (table_block_read)
  );

  // ==========================================================================
  // Write pipeline
  // ==========================================================================

  // Any write that cannot move holds every stage through its clock enables.
  // A drain for a waiting DMA access holds the stages in front of W4 only.
  assign hold       = w4_bank_lost | merge_hold;
  assign front_hold = hold | drain;

  kvc_write_input u_write_input (
    .clk             (clk),
    .port_rst_n      (port_rst_n),
    .logic_rst_n     (logic_rst_n),
    .scan_en         (scan_en),
    .wr_valid        (wr_valid),
    .wr_ready        (wr_ready),
    .wr_data         (wr_data),
    .wr_seq          (wr_seq),
    .wr_token        (wr_token),
    .wr_group        (wr_group),
    .hold            (front_hold),
    .w1_translated   (w1_translated),
    .w1_lookup_grant (w1_lookup_grant),
    .w1_valid        (w1_valid),
    .w1_tag          (w1_tag),
    .w1_data         (w1_data),
    .w1_advance      (w1_advance),
    .w1_stuck        (w1_stuck),
    .write_accepted  (write_accepted),
    .skid_head_valid (skid_head_valid),
    .skid_head_tag   (skid_head_tag),
    .skid_tail_valid (skid_tail_valid),
    .skid_tail_tag   (skid_tail_tag)
  );

  kvc_write_quantize #(
    .NUM_BANKS (NUM_BANKS)
  ) u_write_quantize (
    .clk           (clk),
    .rst_n         (logic_rst_n),
    .scan_en       (scan_en),
    .hold          (front_hold),
    .w1_advance    (w1_advance),
    .w1_tag        (w1_tag),
    .w1_data       (w1_data),
    .w1_translated (w1_translated),
    .w1_ppage      (w1_ppage),
    .w1_mapped     (w1_mapped),
    .lookup_ppage  (lookup_ppage),
    .lookup_mapped (lookup_mapped),
    .w2_valid      (w2_valid),
    .w2_tag        (w2_tag),
    .w2_known      (w2_known),
    .w2_scale_word (w2_scale_word),
    .w3_valid      (w3_valid),
    .w3_tag        (w3_tag),
    .w3_mapped     (w3_mapped),
    .w3_bank       (w3_bank),
    .w3_word       (w3_word),
    .w3_scale_word (w3_scale_word),
    .w3_scale_byte (w3_scale_byte),
    .w3_fp8        (w3_fp8),
    .w3_scale      (w3_scale)
  );

  kvc_write_stage4 #(
    .NUM_BANKS (NUM_BANKS)
  ) u_write_stage4 (
    .clk              (clk),
    .rst_n            (logic_rst_n),
    .scan_en          (scan_en),
    .hold             (hold),
    .drain            (drain),
    .w3_valid         (w3_valid),
    .w3_tag           (w3_tag),
    .w3_mapped        (w3_mapped),
    .w3_bank          (w3_bank),
    .w3_word          (w3_word),
    .w3_scale_word    (w3_scale_word),
    .w3_scale_byte    (w3_scale_byte),
    .w3_fp8           (w3_fp8),
    .w3_scale         (w3_scale),
    .w4_valid         (w4_valid),
    .w4_tag           (w4_tag),
    .w4_mapped        (w4_mapped),
    .w4_word          (w4_word),
    .w4_scale_word    (w4_scale_word),
    .w4_scale_byte    (w4_scale_byte),
    .w4_scale         (w4_scale),
    .w4_fp8           (w4_fp8),
    .r3_bank_request  (r3_valid & r3_mapped),
    .r3_bank          (r3_bank),
    .dma_bank_request (dma_bank_request),
    .dma_bank         (dma_bank),
    .dma_urgent       (dma_urgent),
    .grant_read       (grant_read),
    .grant_write      (grant_write),
    .grant_dma        (grant_dma),
    .dma_bank_grant   (dma_bank_grant),
    .w4_bank_lost     (w4_bank_lost),
    .block_read       (bank_block_read)
  );

  // ==========================================================================
  // Bank channels
  // ==========================================================================

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    kvc_bank_channel u_channel (
      .clk          (clk),
      .rst_n        (logic_rst_n),
      .scan_en      (scan_en),
      .grant_read   (grant_read[bank]),
      .grant_write  (grant_write[bank]),
      .grant_dma    (grant_dma[bank]),
      .dma_write    (dma_bank_write),
      .read_word    (r3_word),
      .write_word   (w4_word),
      .dma_word     (dma_bank_word),
      .write_data   (w4_fp8),
      .dma_data     (dma_bank_wdata),
      .capture_data (capture_data[bank*256 +: 256])
    );
  end

  // ==========================================================================
  // Merge unit and side table
  // ==========================================================================

  kvc_merge_unit u_merge_unit (
    .clk                  (clk),
    .rst_n                (logic_rst_n),
    .scan_en              (scan_en),
    .hold                 (hold),
    .w2_known             (w2_known),
    .w2_scale_word        (w2_scale_word),
    .w3_valid             (w3_valid),
    .w3_mapped            (w3_mapped),
    .w3_scale_word        (w3_scale_word),
    .w4_valid             (w4_valid),
    .w4_tag               (w4_tag),
    .w4_mapped            (w4_mapped),
    .w4_scale_word        (w4_scale_word),
    .w4_scale_byte        (w4_scale_byte),
    .w4_scale             (w4_scale),
    .w5_valid             (w5_valid),
    .w5_tag               (w5_tag),
    .merge_hold           (merge_hold),
    .write_merged         (write_merged),
    .dropped_write        (dropped_write),
    .r3_fetch             (r3_fetch),
    .r3_scale_word        (r3_scale_word),
    .dma_request          (dma_table_request),
    .dma_write            (dma_table_write),
    .dma_word             (dma_table_word),
    .dma_wdata            (dma_table_wdata),
    .dma_urgent           (dma_urgent),
    .dma_grant            (dma_table_grant),
    .dma_wait             (dma_table_wait),
    .drain                (drain),
    .table_rdata          (table_rdata),
    .write_from_merge     (write_from_merge),
    .write_from_writeback (write_from_writeback),
    .write_from_dma       (write_from_dma),
    .table_write_data     (table_write_data),
    .merge_valid          (merge_valid),
    .merge_word           (merge_word),
    .merge_data           (merge_data),
    .writeback_valid      (writeback_valid),
    .writeback_word       (writeback_word),
    .writeback_data       (writeback_data),
    .block_read           (merge_block_read)
  );

  // ==========================================================================
  // Read pipeline
  // ==========================================================================

  assign block_read = table_block_read | bank_block_read | dma_block_read | merge_block_read;

  kvc_read_pipeline #(
    .NUM_BANKS (NUM_BANKS)
  ) u_read_pipeline (
    .clk               (clk),
    .port_rst_n        (port_rst_n),
    .logic_rst_n       (logic_rst_n),
    .scan_en           (scan_en),
    .rd_req_valid      (rd_req_valid),
    .rd_req_ready      (rd_req_ready),
    .rd_req_seq        (rd_req_seq),
    .rd_req_token      (rd_req_token),
    .rd_req_group      (rd_req_group),
    .write_valid       ({w5_valid, w4_valid, w3_valid, w2_valid, w1_valid, skid_tail_valid, skid_head_valid}),
    .write_tag         ({w5_tag, w4_tag, w3_tag, w2_tag, w1_tag, skid_tail_tag, skid_head_tag}),
    .credit_ok         (credit_ok),
    .block_read        (block_read),
    .r1_advance        (r1_advance),
    .r1_lookup_allowed (r1_lookup_allowed),
    .r1_seq            (r1_seq),
    .r1_lpage          (r1_lpage),
    .r1_translated     (r1_translated),
    .r1_ppage          (r1_ppage),
    .r1_mapped         (r1_mapped),
    .lookup_ppage      (lookup_ppage),
    .lookup_mapped     (lookup_mapped),
    .r3_valid          (r3_valid),
    .r3_mapped         (r3_mapped),
    .r3_bank           (r3_bank),
    .r3_word           (r3_word),
    .r3_scale_word     (r3_scale_word),
    .r3_scale_byte     (r3_scale_byte),
    .capture_data      (capture_data),
    .r6_valid          (r6_valid),
    .r6_error          (r6_error),
    .r6_fp8            (r6_fp8)
  );

  kvc_read_scale u_read_scale (
    .clk                  (clk),
    .rst_n                (logic_rst_n),
    .scan_en              (scan_en),
    .r3_valid             (r3_valid),
    .r3_mapped            (r3_mapped),
    .r3_scale_word        (r3_scale_word),
    .r3_scale_byte        (r3_scale_byte),
    .r3_fetch             (r3_fetch),
    .table_rdata          (table_rdata),
    .write_from_merge     (write_from_merge),
    .write_from_writeback (write_from_writeback),
    .write_from_dma       (write_from_dma),
    .dma_word             (dma_table_word),
    .table_write_data     (table_write_data),
    .merge_valid          (merge_valid),
    .merge_word           (merge_word),
    .merge_data           (merge_data),
    .writeback_valid      (writeback_valid),
    .writeback_word       (writeback_word),
    .writeback_data       (writeback_data),
    .r6_scale             (r6_scale)
  );

  kvc_read_response #(
    .DEPTH (8)
  ) u_read_response (
    .clk          (clk),
    .port_rst_n   (port_rst_n),
    .logic_rst_n  (logic_rst_n),
    .scan_en      (scan_en),
    .r6_valid     (r6_valid),
    .r6_error     (r6_error),
    .r6_fp8       (r6_fp8),
    .r6_scale     (r6_scale),
    .r1_advance   (r1_advance),
    .credit_ok    (credit_ok),
    .rd_rsp_valid (rd_rsp_valid),
    .rd_rsp_ready (rd_rsp_ready),
    .rd_rsp_data  (rd_rsp_data),
    .rd_rsp_error (rd_rsp_error)
  );

  // ==========================================================================
  // DMA port
  // ==========================================================================

  kvc_dma_port #(
    .NUM_BANKS (NUM_BANKS),
    .DEPTH     (4)
  ) u_dma_port (
    .clk            (clk),
    .port_rst_n     (port_rst_n),
    .logic_rst_n    (logic_rst_n),
    .scan_en        (scan_en),
    .dma_req_valid  (dma_req_valid),
    .dma_req_ready  (dma_req_ready),
    .dma_req_write  (dma_req_write),
    .dma_req_page   (dma_req_page),
    .dma_req_beat   (dma_req_beat),
    .dma_req_data   (dma_req_data),
    .dma_rsp_valid  (dma_rsp_valid),
    .dma_rsp_ready  (dma_rsp_ready),
    .dma_rsp_data   (dma_rsp_data),
    .dma_rsp_error  (dma_rsp_error),
    .write_accepted (write_accepted),
    .write_merged   (write_merged),
    .bank_request   (dma_bank_request),
    .bank_write     (dma_bank_write),
    .bank           (dma_bank),
    .bank_word      (dma_bank_word),
    .bank_wdata     (dma_bank_wdata),
    .bank_grant     (dma_bank_grant),
    .capture_data   (capture_data),
    .table_request  (dma_table_request),
    .table_write    (dma_table_write),
    .table_word     (dma_table_word),
    .table_wdata    (dma_table_wdata),
    .table_grant    (dma_table_grant),
    .table_wait     (dma_table_wait),
    .table_rdata    (table_rdata),
    .urgent         (dma_urgent),
    .block_read     (dma_block_read),
    .error_event    (dma_error)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched in the layout
  assign scan_out = 16'd0;

endmodule
