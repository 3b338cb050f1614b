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
  input  logic        w1_late_in_page,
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
  logic        w1_register_hit;
  logic        w1_next_hit;
  logic        next_valid_q;
  logic [5:0]  next_seq_q;
  logic [3:0]  next_lpage_q;
  logic [3:0]  next_ppage_q;
  logic        next_mapped_q;
  logic [3:0]  next_lpage;
  logic        next_present;
  logic        next_request;
  logic        owner_next_q;
  logic        promote;
  logic        w1_forward;
  logic        r1_register_hit;
  logic        r1_forward;

  // ==========================================================================
  // Translation compare
  // ==========================================================================

  // An entry read in the previous cycle counts as well, so a port crossing
  // into a new page reads the table once, not twice. The compares use
  // registers only; the forwarded page comes from the macro output and goes
  // only to the next stage's register.
  assign w1_register_hit = write_valid_q & (write_seq_q == w1_seq) & (write_lpage_q == w1_lpage);
  assign w1_next_hit     = next_valid_q & (next_seq_q == w1_seq) & (next_lpage_q == w1_lpage);
  assign w1_forward      = (owner_write_q | owner_next_q) & (lookup_seq_q == w1_seq) & (lookup_lpage_q == w1_lpage);
  assign w1_translated   = w1_register_hit | w1_next_hit | w1_forward;

  always_comb begin
    if (w1_forward) begin
      w1_ppage  = lookup_ppage;
      w1_mapped = lookup_mapped;
    end else if (w1_next_hit) begin
      w1_ppage  = next_ppage_q;
      w1_mapped = next_mapped_q;
    end else begin
      w1_ppage  = write_ppage_q;
      w1_mapped = write_mapped_q;
    end
  end

  assign r1_register_hit = read_valid_q & (read_seq_q == r1_seq) & (read_lpage_q == r1_lpage);
  assign r1_forward      = owner_read_q & (lookup_seq_q == r1_seq) & (lookup_lpage_q == r1_lpage);
  assign r1_translated   = r1_register_hit | r1_forward;
  assign r1_ppage        = r1_forward ? lookup_ppage : read_ppage_q;
  assign r1_mapped       = r1_forward ? lookup_mapped : read_mapped_q;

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

  // Writes go through a page in token order, so in the second half of a page
  // the next page's entry is read into its own register whenever the table
  // is otherwise free. The page change then finds it without a lookup.
  assign next_lpage     = write_lpage_q + 4'd1;
  assign next_present   = next_valid_q & (next_seq_q == write_seq_q) & (next_lpage_q == next_lpage);
  assign next_request   = w1_valid & w1_register_hit & w1_late_in_page & (write_lpage_q != 4'd15) & ~next_present & ~r1_request & ~w1_request & ~access_request;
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

  assign table_ce = r1_request | w1_lookup_grant | access_grant | next_request;
  assign table_we = access_grant & access_write;

  always_comb begin
    if (r1_request) begin
      table_addr = {r1_seq, r1_lpage[3:2]};
    end else if (w1_lookup_grant) begin
      table_addr = {w1_seq, w1_lpage[3:2]};
    end else if (access_grant) begin
      table_addr = access_word;
    end else begin
      table_addr = {write_seq_q, next_lpage[3:2]};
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
      owner_next_q  <= 1'b0;
    end else begin
      owner_read_q  <= r1_request;
      owner_write_q <= w1_lookup_grant;
      owner_next_q  <= next_request;
    end
  end

  always_ff @(posedge clk) begin
    if (r1_request) begin
      lookup_seq_q   <= r1_seq;
      lookup_lpage_q <= r1_lpage;
    end else if (w1_lookup_grant) begin
      lookup_seq_q   <= w1_seq;
      lookup_lpage_q <= w1_lpage;
    end else if (next_request) begin
      lookup_seq_q   <= write_seq_q;
      lookup_lpage_q <= next_lpage;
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

  // A write that finds its page in the next-page register makes that entry
  // the current one.
  assign promote = w1_valid & w1_next_hit & ~w1_register_hit & ~owner_write_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
      read_valid_q  <= 1'b0;
      next_valid_q  <= 1'b0;
    end else if (clear_translations) begin
      write_valid_q <= 1'b0;
      read_valid_q  <= 1'b0;
      next_valid_q  <= 1'b0;
    end else begin
      if (owner_write_q || promote) begin
        write_valid_q <= 1'b1;
      end
      if (owner_read_q) begin
        read_valid_q <= 1'b1;
      end
      if (owner_next_q) begin
        next_valid_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (owner_write_q) begin
      write_seq_q    <= lookup_seq_q;
      write_lpage_q  <= lookup_lpage_q;
      write_ppage_q  <= lookup_ppage;
      write_mapped_q <= lookup_mapped;
    end else if (promote) begin
      write_seq_q    <= next_seq_q;
      write_lpage_q  <= next_lpage_q;
      write_ppage_q  <= next_ppage_q;
      write_mapped_q <= next_mapped_q;
    end
  end

  always_ff @(posedge clk) begin
    if (owner_next_q) begin
      next_seq_q    <= lookup_seq_q;
      next_lpage_q  <= lookup_lpage_q;
      next_ppage_q  <= lookup_ppage;
      next_mapped_q <= lookup_mapped;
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
