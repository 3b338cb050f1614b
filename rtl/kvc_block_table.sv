// ============================================================================
// kvc_block_table.sv
// Block table macro, translation registers and arbitration
// ============================================================================

module kvc_block_table
  import kvc_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  // W1 lookup
  input  logic        w1_valid,
  input  logic [5:0]  w1_seq,
  input  logic [3:0]  w1_lpage,
  output logic        w1_translated,
  output logic [3:0]  w1_ppage,
  output logic        w1_mapped,
  output logic        w1_lookup_grant,

  // R1 lookup
  input  logic        r1_lookup_allowed,
  input  logic [5:0]  r1_seq,
  input  logic [3:0]  r1_lpage,
  output logic        r1_translated,
  output logic [3:0]  r1_ppage,
  output logic        r1_mapped,

  // Entry read in the previous cycle
  output logic [3:0]  lookup_ppage,
  output logic        lookup_mapped,

  // Register access
  input  logic        access_request,
  input  logic        access_write,
  input  logic [7:0]  access_word,
  input  logic [31:0] access_wdata,
  output logic        access_grant,
  output logic [31:0] access_rdata,

  // Four-cycle rule
  output logic        block_read
);

  logic        write_valid_q;
  logic [5:0]  write_seq_q;
  logic [3:0]  write_lpage_q;
  logic [3:0]  write_ppage_q;
  logic        write_mapped_q;
  logic        read_valid_q;
  logic [5:0]  read_seq_q;
  logic [3:0]  read_lpage_q;
  logic [3:0]  read_ppage_q;
  logic        read_mapped_q;
  logic        r1_request;
  logic        w1_request;
  logic        access_urgent;
  logic        w1_urgent;
  logic        access_first;
  logic        w1_lost;
  logic        access_lost;
  logic        w1_block_read;
  logic        access_block_read;
  logic        table_ce;
  logic        table_we;
  logic [7:0]  table_addr;
  logic [31:0] table_rdata;
  logic        owner_read_q;
  logic        owner_write_q;
  logic [5:0]  lookup_seq_q;
  logic [3:0]  lookup_lpage_q;
  logic        lookup_valid;
  logic        clear_translations;

  // ==========================================================================
  // Translation compare
  // ==========================================================================

  assign w1_translated = write_valid_q & (write_seq_q == w1_seq) & (write_lpage_q == w1_lpage);
  assign w1_ppage      = write_ppage_q;
  assign w1_mapped     = write_mapped_q;

  assign r1_translated = read_valid_q & (read_seq_q == r1_seq) & (read_lpage_q == r1_lpage);
  assign r1_ppage      = read_ppage_q;
  assign r1_mapped     = read_mapped_q;

  // ==========================================================================
  // Arbitration, read first
  // ==========================================================================

  // An access that has waited four cycles goes ahead of W1 unless W1 has
  // waited as long. R1 leaves the table free while read acceptance is blocked.
  assign r1_request      = r1_lookup_allowed & ~r1_translated;
  assign w1_request      = w1_valid & ~w1_translated;
  assign access_first    = access_urgent & ~w1_urgent;
  assign w1_lookup_grant = w1_request & ~r1_request & ~(access_request & access_first);
  assign access_grant    = access_request & ~r1_request & (access_first | ~w1_request);
  assign w1_lost         = w1_request & ~w1_lookup_grant;
  assign access_lost     = access_request & ~access_grant;

  kvc_wait_counter u_w1_wait (
    .clk        (clk),
    .rst_n      (rst_n),
    .lost       (w1_lost),
    .urgent     (w1_urgent),
    .block_read (w1_block_read)
  );

  kvc_wait_counter u_access_wait (
    .clk        (clk),
    .rst_n      (rst_n),
    .lost       (access_lost),
    .urgent     (access_urgent),
    .block_read (access_block_read)
  );

  assign block_read = w1_block_read | access_block_read;

  // ==========================================================================
  // Macro, driven in the arbitration cycle
  // ==========================================================================

  assign table_ce = r1_request | w1_lookup_grant | access_grant;
  assign table_we = access_grant & access_write;

  always_comb begin
    if (r1_request) begin
      table_addr = {r1_seq, r1_lpage[3:2]};
    end else if (w1_lookup_grant) begin
      table_addr = {w1_seq, w1_lpage[3:2]};
    end else begin
      table_addr = access_word;
    end
  end

  kvc_sram_256x32 u_block_table (
    .clk   (clk),
    .ce    (table_ce),
    .we    (table_we),
    .addr  (table_addr),
    .wdata (access_wdata),
    .rdata (table_rdata)
  );

  // ==========================================================================
  // Lookup owner
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner_read_q  <= 1'b0;
      owner_write_q <= 1'b0;
    end else begin
      owner_read_q  <= r1_request;
      owner_write_q <= w1_lookup_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (r1_request) begin
      lookup_seq_q   <= r1_seq;
      lookup_lpage_q <= r1_lpage;
    end else if (w1_lookup_grant) begin
      lookup_seq_q   <= w1_seq;
      lookup_lpage_q <= w1_lpage;
    end
  end

  assign lookup_ppage  = table_rdata[8*lookup_lpage_q[1:0] +: 4];
  assign lookup_valid  = table_rdata[8*lookup_lpage_q[1:0] + 7];
  assign lookup_mapped = lookup_valid & page_in_range(NUM_BANKS, lookup_ppage);
  assign access_rdata  = table_rdata;

  // ==========================================================================
  // Translation registers
  // ==========================================================================

  // A table write clears both registers. It wins over a load of the same
  // cycle, which carries an entry read before the write.
  assign clear_translations = access_grant & access_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
      read_valid_q  <= 1'b0;
    end else if (clear_translations) begin
      write_valid_q <= 1'b0;
      read_valid_q  <= 1'b0;
    end else begin
      if (owner_write_q) begin
        write_valid_q <= 1'b1;
      end
      if (owner_read_q) begin
        read_valid_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (owner_write_q) begin
      write_seq_q    <= lookup_seq_q;
      write_lpage_q  <= lookup_lpage_q;
      write_ppage_q  <= lookup_ppage;
      write_mapped_q <= lookup_mapped;
    end
  end

  always_ff @(posedge clk) begin
    if (owner_read_q) begin
      read_seq_q    <= lookup_seq_q;
      read_lpage_q  <= lookup_lpage_q;
      read_ppage_q  <= lookup_ppage;
      read_mapped_q <= lookup_mapped;
    end
  end

endmodule
