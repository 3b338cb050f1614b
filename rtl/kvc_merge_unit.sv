// ============================================================================
// kvc_merge_unit.sv
// Side-table scale merge register and write-back
// ============================================================================

module kvc_merge_unit
  import kvc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 hold,

  // W2 to W4 stages
  input  logic                 w2_known,
  input  logic [7:0]           w2_scale_word,
  input  logic                 w3_valid,
  input  logic                 w3_mapped,
  input  logic [7:0]           w3_scale_word,
  input  logic                 w4_valid,
  input  logic [TAG_WIDTH-1:0] w4_tag,
  input  logic                 w4_mapped,
  input  logic [7:0]           w4_scale_word,
  input  logic [2:0]           w4_scale_byte,
  input  logic [7:0]           w4_scale,

  // W5 stage
  output logic                 w5_valid,
  output logic [TAG_WIDTH-1:0] w5_tag,
  output logic                 merge_hold,
  output logic                 write_merged,
  output logic                 dropped_write,

  // Read scale fetch, R3
  input  logic                 r3_fetch,
  input  logic [7:0]           r3_scale_word,

  // DMA scale access
  input  logic                 dma_request,
  input  logic                 dma_write,
  input  logic [7:0]           dma_word,
  input  logic [63:0]          dma_wdata,
  input  logic                 dma_urgent,
  output logic                 dma_grant,
  output logic                 dma_wait,
  output logic                 drain,

  // Side table
  output logic [63:0]          table_rdata,
  output logic                 write_from_merge,
  output logic                 write_from_writeback,
  output logic                 write_from_dma,
  output logic [63:0]          table_write_data,

  // Copies for the read pipeline
  output logic                 merge_valid,
  output logic [7:0]           merge_word,
  output logic [63:0]          merge_data,
  output logic                 writeback_valid,
  output logic [7:0]           writeback_word,
  output logic [63:0]          writeback_data,

  // Four-cycle rule
  output logic                 block_read
);

  // W5 register
  logic                 w5_mapped;
  logic [7:0]           w5_word;
  logic [2:0]           w5_byte;
  logic [7:0]           w5_scale;
  logic                 w5_load;
  logic                 w5_clk;
  logic                 w5_active;
  logic                 w5_done;

  // Merge register
  logic                 mr_dirty;
  logic [3:0]           mr_age;
  logic [3:0]           mr_age_older;
  logic                 mr_clk;
  logic                 mr_load;
  logic [63:0]          mr_next;

  // Write-back buffer
  logic                 wb_dirty;
  logic [3:0]           wb_age;
  logic [3:0]           wb_age_older;
  logic                 wb_clk;
  logic                 wb_load;
  logic                 wb_free;
  logic                 wb_drop;

  // Prefetch register
  logic                 pf_valid;
  logic [7:0]           pf_word;
  logic [63:0]          pf_data;
  logic                 pf_have;
  logic                 pf_issued;
  logic                 pf_arriving;
  logic                 pf_follow;
  logic                 pf_capture;
  logic                 pf_clk;

  // Merge step
  logic                 hit;
  logic                 wb_match;
  logic                 pf_match;
  logic                 source_ready;
  logic [63:0]          source_data;
  logic [63:0]          base_data;
  logic                 evict_blocked;
  logic                 merge_now;
  logic                 miss_merge;
  logic                 evict;

  // Requests
  logic                 mr_soon;
  logic                 wb_soon;
  logic                 dma_on_mr;
  logic                 dma_on_wb;
  logic                 dma_blocked;
  logic                 dma_allowed;
  logic                 mr_forced;
  logic                 wb_forced;
  logic                 need_w5;
  logic                 need_w4;
  logic                 need_w3;
  logic                 need_w2;
  logic                 pf_needed;
  logic                 pf_kept;
  logic                 fetch_request;
  logic                 early_fetch;
  logic                 early_grant;
  logic [7:0]           fetch_word;
  logic                 select_mr_forced;
  logic                 select_wb_forced;
  logic                 select_fetch;
  logic                 select_wb;
  logic                 select_mr;
  logic                 merge_request;
  logic                 merge_grant;
  logic                 merge_urgent;
  logic                 merge_lost;
  logic                 dma_first;
  logic                 mr_writing;
  logic                 wb_writing;
  logic                 fetch_issued;
  logic [2:0]           dma_waited;
  logic                 dma_write_grant;
  logic                 mr_follow;

  // Side-table channel
  logic                 issue_ce;
  logic                 issue_we;
  logic [7:0]           issue_word;
  logic [63:0]          issue_data;
  logic                 channel_ce;
  logic                 channel_we;
  logic [7:0]           channel_addr;
  logic [63:0]          channel_wdata;
  logic                 channel_clk;

  // ==========================================================================
  // W5 register
  // ==========================================================================

  assign w5_load = w4_valid & ~hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w5_valid <= 1'b0;
    end else if (!hold) begin
      w5_valid <= w4_valid;
    end else if (w5_done) begin
      w5_valid <= 1'b0;
    end
  end

  kvc_clock_gate u_w5_gate (
    .clk         (clk),
    .enable      (w5_load),
    .test_enable (scan_en),
    .gated_clk   (w5_clk)
  );

  always_ff @(posedge w5_clk) begin
    w5_tag    <= w4_tag;
    w5_mapped <= w4_mapped;
    w5_word   <= w4_scale_word;
    w5_byte   <= w4_scale_byte;
    w5_scale  <= w4_scale;
  end

  // ==========================================================================
  // Merge step, W5
  // ==========================================================================

  // The merge loop: MR address compare, source select, byte insert and the
  // hold, which reaches every write-stage clock enable in the same cycle.
  // The hold uses register state only, so a write-back granted in this
  // cycle does not free WB until the next.
  assign w5_active    = w5_valid & w5_mapped;
  assign hit          = merge_valid & (merge_word == w5_word);
  assign wb_match     = writeback_valid & (writeback_word == w5_word);
  assign pf_match     = pf_valid & (pf_word == w5_word);
  assign source_ready = wb_match | (pf_match & (pf_have | pf_arriving));

  assign evict_blocked = merge_valid & mr_dirty & wb_dirty & ~wb_match;
  assign merge_hold    = w5_active & ~hit & (~source_ready | evict_blocked);
  assign merge_now     = w5_active & ~merge_hold;
  assign miss_merge    = merge_now & ~hit;
  assign w5_done       = w5_valid & ~merge_hold;

  // The old MR word moves to WB, clean or dirty, unless WB still holds a
  // dirty word. Writes in token order alternate between the key and value
  // words of a token pair, so the other word is swapped back from WB rather
  // than fetched again after a write-back.
  assign wb_free = ~wb_dirty | wb_match | wb_writing;
  assign evict   = miss_merge & merge_valid & wb_free;

  assign write_merged  = w5_done;
  assign dropped_write = w5_valid & ~w5_mapped;

  // Youngest copy first: WB, then the prefetch register, then the macro output
  always_comb begin
    if (wb_match) begin
      source_data = writeback_data;
    end else if (pf_have) begin
      source_data = pf_data;
    end else begin
      source_data = table_rdata;
    end
  end

  assign base_data = hit ? merge_data : source_data;

  always_comb begin
    mr_next = base_data;
    for (int index = 0; index < 8; index++) begin
      if (w5_byte == 3'(index)) begin
        mr_next[8*index +: 8] = w5_scale;
      end
    end
  end

  // ==========================================================================
  // Merge register
  // ==========================================================================

  // A DMA scale write to a clean MR word loads MR as well
  assign dma_write_grant = dma_grant & dma_write;
  assign mr_follow       = dma_write_grant & merge_valid & (dma_word == merge_word);
  assign mr_load         = merge_now | mr_follow;

  // Dirty age, saturating
  assign mr_age_older = (mr_age == 4'd15) ? mr_age : mr_age + 4'd1;

  // The dirty age moves with the word between MR and WB. Restarting it at
  // each swap would let a key and value word pair, swapped in turn by writes
  // in token order, stay dirty for ever.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      mr_dirty    <= 1'b0;
      mr_age      <= 4'd0;
    end else if (merge_now) begin
      merge_valid <= 1'b1;
      mr_dirty    <= 1'b1;
      if (miss_merge) begin
        mr_age <= (wb_match && wb_dirty && !wb_writing) ? wb_age_older : 4'd0;
      end else if (mr_writing || !mr_dirty) begin
        mr_age <= 4'd0;
      end else begin
        mr_age <= mr_age_older;
      end
    end else if (mr_writing) begin
      mr_dirty <= 1'b0;
      mr_age   <= 4'd0;
    end else if (mr_dirty) begin
      mr_age <= mr_age_older;
    end
  end

  kvc_clock_gate u_mr_gate (
    .clk         (clk),
    .enable      (mr_load),
    .test_enable (scan_en),
    .gated_clk   (mr_clk)
  );

  always_ff @(posedge mr_clk) begin
    if (merge_now) begin
      merge_word <= w5_word;
      merge_data <= mr_next;
    end else begin
      merge_data <= issue_data;
    end
  end

  // ==========================================================================
  // Write-back buffer
  // ==========================================================================

  // A written-back word stays in WB as a clean copy. A DMA scale write to a
  // clean copy drops it, including an MR copy that moves to WB in the same
  // cycle.
  assign wb_drop      = dma_write_grant & writeback_valid & (dma_word == writeback_word);
  assign wb_load      = evict;
  assign wb_age_older = (wb_age == 4'd15) ? wb_age : wb_age + 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_valid <= 1'b0;
      wb_dirty        <= 1'b0;
      wb_age          <= 4'd0;
    end else if (evict) begin
      writeback_valid <= ~mr_follow;
      wb_dirty        <= mr_dirty & ~mr_writing;
      wb_age          <= (mr_dirty && !mr_writing) ? mr_age_older : 4'd0;
    end else if ((miss_merge && wb_match) || wb_drop) begin
      writeback_valid <= 1'b0;
      wb_dirty        <= 1'b0;
      wb_age          <= 4'd0;
    end else if (wb_writing) begin
      wb_dirty <= 1'b0;
      wb_age   <= 4'd0;
    end else if (wb_dirty) begin
      wb_age <= wb_age_older;
    end
  end

  kvc_clock_gate u_wb_gate (
    .clk         (clk),
    .enable      (wb_load),
    .test_enable (scan_en),
    .gated_clk   (wb_clk)
  );

  always_ff @(posedge wb_clk) begin
    writeback_word <= merge_word;
    writeback_data <= merge_data;
  end

  // ==========================================================================
  // Prefetch register
  // ==========================================================================

  // Every side-table write to the prefetched word loads the register and
  // cancels a read still on its way, which would return the older word.
  // The word compares run beside the arbitration, not after it.
  assign pf_follow  = pf_valid & ((mr_writing & (merge_word == pf_word)) | (wb_writing & (writeback_word == pf_word)) | (dma_write_grant & (dma_word == pf_word)));
  assign pf_capture = pf_arriving & ~pf_follow & ~fetch_issued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pf_valid    <= 1'b0;
      pf_have     <= 1'b0;
      pf_issued   <= 1'b0;
      pf_arriving <= 1'b0;
    end else if (fetch_issued) begin
      pf_valid    <= 1'b1;
      pf_have     <= 1'b0;
      pf_issued   <= 1'b1;
      pf_arriving <= 1'b0;
    end else if (pf_follow) begin
      pf_have     <= 1'b1;
      pf_issued   <= 1'b0;
      pf_arriving <= 1'b0;
    end else begin
      pf_issued   <= 1'b0;
      pf_arriving <= pf_issued;
      if (pf_arriving) begin
        pf_have <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_issued) begin
      pf_word <= fetch_word;
    end
  end

  kvc_clock_gate u_pf_gate (
    .clk         (clk),
    .enable      (pf_follow | pf_capture),
    .test_enable (scan_en),
    .gated_clk   (pf_clk)
  );

  always_ff @(posedge pf_clk) begin
    pf_data <= pf_follow ? issue_data : table_rdata;
  end

  // ==========================================================================
  // Merge unit requests
  // ==========================================================================

  assign mr_soon   = (w5_active & (w5_word == merge_word)) | (w4_valid & w4_mapped & (w4_scale_word == merge_word)) | (w3_valid & w3_mapped & (w3_scale_word == merge_word));
  assign wb_soon   = (w5_active & (w5_word == writeback_word)) | (w4_valid & w4_mapped & (w4_scale_word == writeback_word)) | (w3_valid & w3_mapped & (w3_scale_word == writeback_word));
  assign dma_on_mr = dma_request & merge_valid & mr_dirty & (dma_word == merge_word);
  assign dma_on_wb = dma_request & wb_dirty & (dma_word == writeback_word);

  // Dirty words leave within a bound so a core reset loses only recent bytes
  assign mr_forced = merge_valid & mr_dirty & (mr_age[3] | dma_on_mr);
  assign wb_forced = wb_dirty & (wb_age[3] | dma_on_wb | (w5_active & ~hit & evict_blocked));

  // A word is covered when it is, or will be, in MR, WB or the prefetch
  // register by the time its write reaches W5.
  assign need_w5 = w5_active & ~hit & ~wb_match & ~pf_match;
  assign need_w4 = w4_valid & w4_mapped & ~(merge_valid & (merge_word == w4_scale_word)) & ~(writeback_valid & (writeback_word == w4_scale_word)) & ~(pf_valid & (pf_word == w4_scale_word)) & ~(w5_active & (w5_word == w4_scale_word));
  assign need_w3 = w3_valid & w3_mapped & ~(merge_valid & (merge_word == w3_scale_word)) & ~(writeback_valid & (writeback_word == w3_scale_word)) & ~(pf_valid & (pf_word == w3_scale_word)) & ~(w5_active & (w5_word == w3_scale_word)) & ~(w4_valid & w4_mapped & (w4_scale_word == w3_scale_word));

  // W2 asks one cycle ahead of W3, so a fetch that loses the side table once
  // still arrives before its write reaches W5. Only a page from a register is
  // used, which keeps the block table output off this path.
  assign need_w2 = w2_known & ~(merge_valid & (merge_word == w2_scale_word)) & ~(writeback_valid & (writeback_word == w2_scale_word)) & ~(pf_valid & (pf_word == w2_scale_word)) & ~(w5_active & (w5_word == w2_scale_word)) & ~(w4_valid & w4_mapped & (w4_scale_word == w2_scale_word)) & ~(w3_valid & w3_mapped & (w3_scale_word == w2_scale_word));

  // The prefetched word stays while W4 or W5 still needs it, except that W5
  // may always replace it, since nothing behind W5 can move first. A fetch
  // for W2 also leaves it to W3.
  assign pf_needed     = pf_valid & (((w5_active & (w5_word == pf_word)) & ~hit) | (w4_valid & w4_mapped & (w4_scale_word == pf_word) & ~(merge_valid & (merge_word == pf_word))));
  assign pf_kept       = pf_valid & w3_valid & w3_mapped & (w3_scale_word == pf_word) & ~(merge_valid & (merge_word == pf_word));
  assign fetch_request = ~pf_issued & (need_w5 | ((need_w4 | need_w3) & ~pf_needed));
  assign early_fetch   = ~pf_issued & need_w2 & ~pf_needed & ~pf_kept;

  always_comb begin
    if (need_w5) begin
      fetch_word = w5_word;
    end else if (need_w4) begin
      fetch_word = w4_scale_word;
    end else if (need_w3) begin
      fetch_word = w3_scale_word;
    end else begin
      fetch_word = w2_scale_word;
    end
  end

  assign select_mr_forced = mr_forced;
  assign select_wb_forced = ~select_mr_forced & wb_forced;
  assign select_fetch     = ~select_mr_forced & ~select_wb_forced & fetch_request;
  assign select_wb        = ~select_mr_forced & ~select_wb_forced & ~select_fetch & wb_dirty & ~wb_soon;
  assign select_mr        = ~select_mr_forced & ~select_wb_forced & ~select_fetch & ~select_wb & merge_valid & mr_dirty & ~mr_soon;
  assign merge_request    = select_mr_forced | select_wb_forced | select_fetch | select_wb | select_mr;

  // ==========================================================================
  // Side-table arbitration
  // ==========================================================================

  // Read scale fetch first, then the merge unit, then DMA. A DMA access that
  // has waited four cycles goes ahead of the merge unit unless the merge unit
  // has waited as long. DMA waits while its word is dirty in MR or WB, and a
  // DMA write also waits while W5 merges into its word.
  assign dma_blocked = (merge_valid & mr_dirty & (dma_word == merge_word)) | (wb_dirty & (dma_word == writeback_word)) | (dma_write & w5_active & (w5_word == dma_word));
  assign dma_allowed = dma_request & ~dma_blocked;
  assign dma_wait    = dma_request & dma_blocked;
  assign dma_first   = dma_urgent & ~merge_urgent;
  assign merge_grant = merge_request & ~r3_fetch & ~(dma_allowed & dma_first);
  assign dma_grant   = dma_allowed & ~r3_fetch & (dma_first | ~merge_request);
  assign merge_lost  = merge_request & ~merge_grant;

  assign mr_writing   = merge_grant & (select_mr_forced | select_mr);
  assign wb_writing   = merge_grant & (select_wb_forced | select_wb);

  // An early fetch takes only a side-table cycle that every other requester
  // leaves free. No other grant then depends on its compares.
  assign early_grant  = early_fetch & ~merge_request & ~r3_fetch & ~dma_allowed;
  assign fetch_issued = (merge_grant & select_fetch) | early_grant;

  kvc_wait_counter u_wait (
    .clk        (clk),
    .rst_n      (rst_n),
    .lost       (merge_lost),
    .urgent     (merge_urgent),
    .block_read (block_read)
  );

  // A DMA access that has waited four cycles, for a dirty word or for the
  // side table, stops new writes entering W4 until its grant. A count that
  // restarts on each dirty cycle would let rewrites of the word hold it off.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dma_waited <= 3'd0;
      drain      <= 1'b0;
    end else if (!dma_request || dma_grant) begin
      dma_waited <= 3'd0;
      drain      <= 1'b0;
    end else begin
      if (dma_waited != 3'd4) begin
        dma_waited <= dma_waited + 3'd1;
      end
      drain <= (dma_waited >= 3'd3);
    end
  end

  // ==========================================================================
  // Side-table channel
  // ==========================================================================

  assign issue_ce = r3_fetch | merge_grant | dma_grant | early_grant;
  assign issue_we = mr_writing | wb_writing | (dma_grant & dma_write);

  always_comb begin
    if (r3_fetch) begin
      issue_word = r3_scale_word;
    end else if (mr_writing) begin
      issue_word = merge_word;
    end else if (wb_writing) begin
      issue_word = writeback_word;
    end else if (fetch_issued) begin
      issue_word = fetch_word;
    end else begin
      issue_word = dma_word;
    end
  end

  always_comb begin
    if (mr_writing) begin
      issue_data = merge_data;
    end else if (wb_writing) begin
      issue_data = writeback_data;
    end else begin
      issue_data = dma_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channel_ce <= 1'b0;
      channel_we <= 1'b0;
    end else begin
      channel_ce <= issue_ce;
      channel_we <= issue_we;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_ce) begin
      channel_addr <= issue_word;
    end
  end

  kvc_clock_gate u_channel_gate (
    .clk         (clk),
    .enable      (issue_we),
    .test_enable (scan_en),
    .gated_clk   (channel_clk)
  );

  always_ff @(posedge channel_clk) begin
    channel_wdata <= issue_data;
  end

  kvc_sram_256x64 u_scale_table (
    .clk   (clk),
    .ce    (channel_ce),
    .we    (channel_we),
    .addr  (channel_addr),
    .wdata (channel_wdata),
    .rdata (table_rdata)
  );

  // Writes issued this cycle, for every clean copy
  assign write_from_merge     = mr_writing;
  assign write_from_writeback = wb_writing;
  assign write_from_dma       = dma_write_grant;
  assign table_write_data     = issue_data;

endmodule
