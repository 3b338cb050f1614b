// ============================================================================
// kvc_tb.sv
// Self-checking top-level testbench of the key-value cache
// ============================================================================

`timescale 1ns/1ps

module kvc_tb;

  import kvc_tb_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int  READ_LATENCY      = 8;
  localparam int  LOSS_WINDOW       = 220;
  localparam int  HAZARD_WINDOW     = 100;
  localparam int  PORT_RESET_EDGE   = 4;
  localparam int  PORT_RELEASE_EDGE = 6;
  localparam int  FIRST_READY_EDGE  = 12;
  localparam int  APB_WAIT_LIMIT    = 8;
  localparam int  APB_RESET_LIMIT   = 12;
  localparam int  APB_CUT_LIMIT     = 24;
  localparam int  READ_TIMEOUT      = 400;
  localparam int  DMA_TIMEOUT       = 1500;
  localparam int  DROP_DMA_BOUND    = 24;
  localparam int  DRAIN_DMA_BOUND   = 320;
  localparam int  IDLE_TIMEOUT      = 6000;
  localparam int  WORKLOAD_WINDOW   = 2560;
  localparam int  WORKLOAD_WARMUP   = 64;
  localparam real APB_HALF_NS       = 5.0;
  localparam real APB_PHASE_NS      = 3.217;

  localparam logic [11:0] ADDR_ID       = 12'h400;
  localparam logic [11:0] ADDR_FLAGS    = 12'h404;
  localparam logic [11:0] ADDR_DROPPED  = 12'h408;
  localparam logic [11:0] ADDR_READERR  = 12'h40C;
  localparam logic [11:0] ADDR_DMAERR   = 12'h410;
  localparam logic [11:0] ADDR_HOLDS    = 12'h414;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         wr_valid;
  logic         wr_ready;
  logic [511:0] wr_data;
  logic [5:0]   wr_seq;
  logic [7:0]   wr_token;
  logic [2:0]   wr_group;
  logic         rd_req_valid;
  logic         rd_req_ready;
  logic [5:0]   rd_req_seq;
  logic [7:0]   rd_req_token;
  logic [2:0]   rd_req_group;
  logic         rd_rsp_valid;
  logic         rd_rsp_ready;
  logic [511:0] rd_rsp_data;
  logic         rd_rsp_error;
  logic         dma_req_valid;
  logic         dma_req_ready;
  logic         dma_req_write;
  logic [3:0]   dma_req_page;
  logic [7:0]   dma_req_beat;
  logic [255:0] dma_req_data;
  logic         dma_rsp_valid;
  logic         dma_rsp_ready;
  logic [255:0] dma_rsp_data;
  logic         dma_rsp_error;
  logic         apb_clk;
  logic         apb_rst_n;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  pongola_kvc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .wr_data       (wr_data),
    .wr_seq        (wr_seq),
    .wr_token      (wr_token),
    .wr_group      (wr_group),
    .rd_req_valid  (rd_req_valid),
    .rd_req_ready  (rd_req_ready),
    .rd_req_seq    (rd_req_seq),
    .rd_req_token  (rd_req_token),
    .rd_req_group  (rd_req_group),
    .rd_rsp_valid  (rd_rsp_valid),
    .rd_rsp_ready  (rd_rsp_ready),
    .rd_rsp_data   (rd_rsp_data),
    .rd_rsp_error  (rd_rsp_error),
    .dma_req_valid (dma_req_valid),
    .dma_req_ready (dma_req_ready),
    .dma_req_write (dma_req_write),
    .dma_req_page  (dma_req_page),
    .dma_req_beat  (dma_req_beat),
    .dma_req_data  (dma_req_data),
    .dma_rsp_valid (dma_rsp_valid),
    .dma_rsp_ready (dma_rsp_ready),
    .dma_rsp_data  (dma_rsp_data),
    .dma_rsp_error (dma_rsp_error),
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
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Run control
  // ==========================================================================

  real         period_ns;
  string       test_name;
  int unsigned seed;
  int          max_errors;
  bit          trace;
  int          error_count;
  int unsigned cycle;
  int unsigned apb_cycle;
  bit          judging;
  int          num_banks;
  int          num_pages;

  function automatic void fail(input string message);
    error_count++;
    $display("[%0t] ERROR edge %0d: %s", $realtime, cycle + 1, message);
    if (error_count >= max_errors) begin
      $display("BENCH FAIL");
      $error("%s", message);
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("[%0t] edge %0d: %s", $realtime, cycle + 1, message);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    clk       = 1'b0;
    period_ns = 0.889;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // APB clock at an odd phase to the core clock
  initial begin
    apb_clk = 1'b0;
    #(APB_PHASE_NS);
    forever begin
      #(APB_HALF_NS);
      apb_clk = ~apb_clk;
    end
  end

  // ==========================================================================
  // Scoreboard state
  // ==========================================================================

  // Cache contents by physical page, token and group
  logic [255:0] cache_data   [16][16][8];
  bit           data_known   [16][16][8];
  logic [7:0]   cache_scale  [16][16][8];
  bit           scale_known  [16][16][8];

  // Block table shadow
  logic [31:0]  table_word   [256];
  bit           table_known  [256];

  // Registers
  logic [3:0]   expect_flags;
  int unsigned  expect_dropped;
  int unsigned  expect_read_errors;
  int unsigned  expect_dma_errors;
  int unsigned  holds_cleared_cycle;

  // Hazard tracking by logical address
  int unsigned  last_write_edge [131072];
  int unsigned  settled_edge;
  bit           exact_latency_enable;
  int unsigned  reads_checked;
  int unsigned  reads_unchecked;
  int unsigned  reads_exact;
  int unsigned  dma_checked;

  // Writes kept for the reset loss window
  typedef struct {
    int unsigned edge_index;
    logic [3:0]  page;
    logic [3:0]  token;
    logic [2:0]  group;
  } write_record_t;
  write_record_t write_history [$];
  dma_expect_t   fill_history  [$];

  // Outstanding responses
  read_expect_t read_expect [$];
  dma_expect_t  dma_expect  [$];

  // ==========================================================================
  // Port drivers
  // ==========================================================================

  write_item_t write_queue [$];
  read_item_t  read_queue  [$];
  dma_item_t   dma_queue   [$];

  int          write_gap_percent;
  int          read_gap_percent;
  int          dma_gap_percent;
  int          rsp_ready_percent;
  int          dma_ready_percent;
  int          withdraw_percent;
  bit          write_fired;
  bit          read_fired;
  bit          dma_fired;

  // dma_rsp_ready from this edge on when set, all ones holds it low
  int unsigned dma_ready_edge;
  int unsigned dma_response_bound;
  int unsigned dma_last_edge;
  int unsigned dma_slowest;

  // The next write accepted sets dma_ready_edge an offset after its edge
  bit          ready_armed;
  int          ready_offset;
  int unsigned armed_write_edge;

  // Statistics of the sustained run
  bit          stats_armed;
  int unsigned stats_first;
  int unsigned stats_start;
  int unsigned stats_writes;
  int unsigned stats_reads;
  int unsigned stats_latency;
  int unsigned stats_read_count;

  // Core reset tracking
  int unsigned core_low_edges;
  int unsigned core_high_edges;
  bit          core_reset_seen;
  bit [2:0]    release_waiting;
  int unsigned core_reset_a0;
  int unsigned apb_low_edges;
  int unsigned apb_high_edges;
  bit          apb_reset_seen;

  // Response monitors
  bit          read_rsp_pending;
  logic [511:0] read_rsp_last_data;
  logic        read_rsp_last_error;
  bit          read_rsp_first_seen;
  int unsigned read_last_pop;
  bit          dma_rsp_pending;
  logic [255:0] dma_rsp_last_data;
  logic        dma_rsp_last_error;

  function automatic bit percent(input int chance);
    return int'($urandom_range(99, 0)) < chance;
  endfunction

  function automatic void drive_ports();
    write_item_t write_item;
    read_item_t  read_item;
    dma_item_t   dma_item;
    bit          write_withdrawn;
    bit          read_withdrawn;
    bit          dma_withdrawn;

    // Requests withdrawn before a transfer have no effect
    write_withdrawn = 1'b0;
    read_withdrawn  = 1'b0;
    dma_withdrawn   = 1'b0;
    if (wr_valid && !write_fired && percent(withdraw_percent)) begin
      write_item.seq   = wr_seq;
      write_item.token = wr_token;
      write_item.group = wr_group;
      write_item.data  = wr_data;
      write_queue.push_front(write_item);
      wr_valid        = 1'b0;
      write_withdrawn = 1'b1;
    end
    if (rd_req_valid && !read_fired && percent(withdraw_percent)) begin
      read_item.seq   = rd_req_seq;
      read_item.token = rd_req_token;
      read_item.group = rd_req_group;
      read_queue.push_front(read_item);
      rd_req_valid   = 1'b0;
      read_withdrawn = 1'b1;
    end
    if (dma_req_valid && !dma_fired && percent(withdraw_percent)) begin
      dma_item.write = dma_req_write;
      dma_item.page  = dma_req_page;
      dma_item.beat  = dma_req_beat;
      dma_item.data  = dma_req_data;
      dma_queue.push_front(dma_item);
      dma_req_valid = 1'b0;
      dma_withdrawn = 1'b1;
    end

    // Write request
    if (!wr_valid || write_fired) begin
      wr_valid = 1'b0;
      if (write_queue.size() > 0 && !write_withdrawn && !percent(write_gap_percent)) begin
        write_item = write_queue.pop_front();
        wr_valid   = 1'b1;
        wr_data    = write_item.data;
        wr_seq     = write_item.seq;
        wr_token   = write_item.token;
        wr_group   = write_item.group;
      end else begin
        wr_data    = random_bits512();
        wr_seq     = 6'($urandom);
        wr_token   = 8'($urandom);
        wr_group   = 3'($urandom);
      end
    end

    // Read request
    if (!rd_req_valid || read_fired) begin
      rd_req_valid = 1'b0;
      if (read_queue.size() > 0 && !read_withdrawn && !percent(read_gap_percent)) begin
        read_item    = read_queue.pop_front();
        rd_req_valid = 1'b1;
        rd_req_seq   = read_item.seq;
        rd_req_token = read_item.token;
        rd_req_group = read_item.group;
      end else begin
        rd_req_seq   = 6'($urandom);
        rd_req_token = 8'($urandom);
        rd_req_group = 3'($urandom);
      end
    end

    // DMA request
    if (!dma_req_valid || dma_fired) begin
      dma_req_valid = 1'b0;
      if (dma_queue.size() > 0 && !dma_withdrawn && !percent(dma_gap_percent)) begin
        dma_item      = dma_queue.pop_front();
        dma_req_valid = 1'b1;
        dma_req_write = dma_item.write;
        dma_req_page  = dma_item.page;
        dma_req_beat  = dma_item.beat;
        dma_req_data  = dma_item.data;
      end else begin
        dma_req_write = 1'($urandom);
        dma_req_page  = 4'($urandom);
        dma_req_beat  = 8'($urandom);
        dma_req_data  = random_bits256();
      end
    end

    // Response readies
    rd_rsp_ready  = percent(rsp_ready_percent);
    dma_rsp_ready = (dma_ready_edge != 0) ? (cycle + 1 >= dma_ready_edge) : percent(dma_ready_percent);
    scan_in       = 16'($urandom);
  endfunction

  // ==========================================================================
  // Scoreboard updates at acceptance
  // ==========================================================================

  function automatic void translate(input logic [5:0] seq, input logic [3:0] lpage,
                                    output logic [3:0] page, output bit mapped, output bit known);
    int         word;
    logic [7:0] entry;
    word   = {seq, lpage[3:2]};
    entry  = table_word[word][8*lpage[1:0] +: 8];
    known  = table_known[word];
    page   = entry[3:0];
    mapped = entry[7] && (int'(entry[3:0]) < num_pages);
  endfunction

  function automatic void accept_write(input int unsigned at_edge);
    logic [3:0]    page;
    bit            mapped;
    bit            known;
    logic [255:0]  fp8;
    logic [7:0]    scale;
    logic [7:0]    scale_beat;
    int            scale_lane;
    write_record_t record;
    translate(wr_seq, wr_token[7:4], page, mapped, known);
    if (!known) begin
      fail($sformatf("bench drove a write through unwritten block table word of seq %0d", wr_seq));
    end
    if (ready_armed) begin
      ready_armed      = 1'b0;
      armed_write_edge = at_edge;
      dma_ready_edge   = at_edge + ready_offset;
    end
    last_write_edge[{wr_seq, wr_token, wr_group}] = at_edge;
    if (stats_start != 0 && at_edge < stats_start + WORKLOAD_WINDOW) begin
      stats_writes++;
    end
    if (!mapped) begin
      expect_dropped++;
      expect_flags[0] = 1'b1;
      return;
    end
    quantize_group(wr_data, fp8, scale);

    // A read accepted before this write may return it as well, the order is
    // free. The newest write takes the last slot once the list is full.
    foreach (read_expect[index]) begin
      if (read_expect[index].seq == wr_seq && read_expect[index].token == wr_token
          && read_expect[index].group == wr_group) begin
        if (read_expect[index].other_count < 8) begin
          read_expect[index].other_count++;
        end
        read_expect[index].other_data[read_expect[index].other_count - 1] = rescale_group(fp8, scale);
      end
    end
    cache_data[page][wr_token[3:0]][wr_group]  = fp8;
    data_known[page][wr_token[3:0]][wr_group]  = 1'b1;
    cache_scale[page][wr_token[3:0]][wr_group] = scale;
    scale_known[page][wr_token[3:0]][wr_group] = 1'b1;

    // A DMA request still outstanding meets this write in either order. A
    // spill may or may not return it, and a fill may land before or after it.
    scale_beat = 8'(128 + wr_token[3:2]);
    scale_lane = 64 * {wr_token[1], wr_group[2]} + 8 * {wr_token[0], wr_group[1:0]};
    foreach (dma_expect[index]) begin
      if (!dma_expect[index].error && dma_expect[index].page == page) begin
        if (dma_expect[index].beat == {1'b0, wr_token[3:0], wr_group}) begin
          dma_expect[index].mask = '0;
          if (dma_expect[index].write) begin
            data_known[page][wr_token[3:0]][wr_group] = 1'b0;
          end
        end
        // A rewrite with the scale that the spill expects leaves it expected
        if (dma_expect[index].beat == scale_beat) begin
          if (dma_expect[index].write || dma_expect[index].data[scale_lane +: 8] !== scale) begin
            dma_expect[index].mask[scale_lane +: 8] = 8'h00;
          end
          if (dma_expect[index].write) begin
            scale_known[page][wr_token[3:0]][wr_group] = 1'b0;
          end
        end
      end
    end
    record.edge_index = at_edge;
    record.page       = page;
    record.token      = wr_token[3:0];
    record.group      = wr_group;
    // Only writes inside the loss window can be lost at a reset
    write_history.push_back(record);
    while (write_history[0].edge_index + LOSS_WINDOW < at_edge) begin
      void'(write_history.pop_front());
    end
  endfunction

  function automatic void accept_read(input int unsigned at_edge);
    logic [3:0]   page;
    bit           mapped;
    bit           known;
    read_expect_t item;
    int unsigned  written;
    bit           tainted;
    bit           first_after_reset;
    translate(rd_req_seq, rd_req_token[7:4], page, mapped, known);
    if (!known) begin
      fail($sformatf("bench drove a read through unwritten block table word of seq %0d", rd_req_seq));
    end
    item.seq          = rd_req_seq;
    item.token        = rd_req_token;
    item.group        = rd_req_group;
    item.accept_cycle = at_edge;
    item.other_count  = 0;
    item.other_data   = '0;
    if (mapped) begin
      item.data  = rescale_group(cache_data[page][rd_req_token[3:0]][rd_req_group],
                                 cache_scale[page][rd_req_token[3:0]][rd_req_group]);
      item.error = 1'b0;
      item.check = data_known[page][rd_req_token[3:0]][rd_req_group]
                   && scale_known[page][rd_req_token[3:0]][rd_req_group];
    end else begin
      item.data  = '0;
      item.error = 1'b1;
      item.check = 1'b1;
      expect_read_errors++;
      expect_flags[1] = 1'b1;
    end

    // Reads that may wait for a matching write, and reads behind them, keep only a lower bound
    written = last_write_edge[{rd_req_seq, rd_req_token, rd_req_group}];
    tainted = (written != 0) && (at_edge - written <= HAZARD_WINDOW) && (written > settled_edge);
    foreach (read_expect[index]) begin
      if (!read_expect[index].exact_latency) begin
        tainted = 1'b1;
      end
    end
    first_after_reset  = core_reset_seen && core_high_edges == PORT_RELEASE_EDGE + 2;
    item.exact_latency = (exact_latency_enable || first_after_reset) && !tainted;
    read_expect.push_back(item);
  endfunction

  function automatic void accept_dma(input int unsigned at_edge);
    dma_expect_t item;
    int          token;
    int          group;
    int          word;
    int          lane;
    item.write        = dma_req_write;
    item.page         = dma_req_page;
    item.beat         = dma_req_beat;
    item.accept_cycle = at_edge;
    item.data         = '0;
    item.mask         = '1;
    item.error        = 1'b0;

    // Out of range
    if (int'(dma_req_page) >= num_pages || dma_req_beat >= 8'd132) begin
      item.error = 1'b1;
      expect_dma_errors++;
      expect_flags[2] = 1'b1;
      dma_expect.push_back(item);
      return;
    end

    // Data beat
    if (dma_req_beat < 8'd128) begin
      token = dma_req_beat[6:3];
      group = dma_req_beat[2:0];
      if (dma_req_write) begin
        cache_data[dma_req_page][token][group] = dma_req_data;
        data_known[dma_req_page][token][group] = 1'b1;
      end else begin
        item.data = cache_data[dma_req_page][token][group];
        item.mask = data_known[dma_req_page][token][group] ? '1 : '0;
      end
      dma_expect.push_back(item);
      return;
    end

    // Scale beat, four side-table words of eight bytes
    for (int slot = 0; slot < 4; slot++) begin
      word = 4 * (dma_req_beat - 128) + slot;
      for (int byte_index = 0; byte_index < 8; byte_index++) begin
        token = 2 * (word / 2) + byte_index / 4;
        group = 4 * (word % 2) + byte_index % 4;
        lane  = 64 * slot + 8 * byte_index;
        if (dma_req_write) begin
          cache_scale[dma_req_page][token][group] = dma_req_data[lane +: 8];
          scale_known[dma_req_page][token][group] = 1'b1;
        end else begin
          item.data[lane +: 8] = cache_scale[dma_req_page][token][group];
          item.mask[lane +: 8] = scale_known[dma_req_page][token][group] ? 8'hFF : 8'h00;
        end
      end
    end
    dma_expect.push_back(item);
  endfunction

  // ==========================================================================
  // Loss at a core reset
  // ==========================================================================

  function automatic void forget_dma_fill(input dma_expect_t item);
    int word;
    if (!item.write || item.error) begin
      return;
    end
    if (item.beat < 8'd128) begin
      data_known[item.page][item.beat[6:3]][item.beat[2:0]] = 1'b0;
      return;
    end
    for (int slot = 0; slot < 4; slot++) begin
      word = 4 * (item.beat - 128) + slot;
      for (int byte_index = 0; byte_index < 8; byte_index++) begin
        scale_known[item.page][2 * (word / 2) + byte_index / 4][4 * (word % 2) + byte_index % 4] = 1'b0;
      end
    end
  endfunction

  // Everything in flight is discarded when the logic reset reaches A4
  function automatic void discard_in_flight();
    int lost;
    lost = 0;
    foreach (write_history[index]) begin
      if (write_history[index].edge_index + LOSS_WINDOW > core_reset_a0) begin
        data_known[write_history[index].page][write_history[index].token][write_history[index].group]  = 1'b0;
        scale_known[write_history[index].page][write_history[index].token][write_history[index].group] = 1'b0;
        lost++;
      end
    end
    foreach (dma_expect[index]) begin
      forget_dma_fill(dma_expect[index]);
    end
    foreach (fill_history[index]) begin
      if (fill_history[index].accept_cycle >= core_reset_a0) begin
        forget_dma_fill(fill_history[index]);
      end
    end
    fill_history.delete();
    note($sformatf("core reset discards %0d reads, %0d DMA requests, %0d recent writes",
                   read_expect.size(), dma_expect.size(), lost));
    read_expect.delete();
    dma_expect.delete();
    write_history.delete();
    read_rsp_pending    = 1'b0;
    read_rsp_first_seen = 1'b0;
    dma_rsp_pending     = 1'b0;
    expect_flags        = '0;
    expect_dropped      = 0;
    expect_read_errors  = 0;
    expect_dma_errors   = 0;
    holds_cleared_cycle = core_reset_a0;
  endfunction

  // ==========================================================================
  // Response monitors
  // ==========================================================================

  function automatic string first_difference(input logic [511:0] expected, input logic [511:0] actual);
    for (int lane = 0; lane < 32; lane++) begin
      if (expected[16*lane +: 16] !== actual[16*lane +: 16]) begin
        return $sformatf("lane %0d expected %04h got %04h", lane, expected[16*lane +: 16], actual[16*lane +: 16]);
      end
    end
    return "no lane differs";
  endfunction

  function automatic void monitor_read_response(input int unsigned at_edge);
    read_expect_t head;
    int unsigned  earliest;
    int unsigned  latency;
    bit           agrees;

    // Held response must stay
    if (read_rsp_pending) begin
      if (!rd_rsp_valid) begin
        fail("rd_rsp_valid fell before the response was taken");
      end else if (rd_rsp_data !== read_rsp_last_data || rd_rsp_error !== read_rsp_last_error) begin
        fail("read response changed while rd_rsp_ready was low");
      end
    end
    read_rsp_pending = 1'b0;
    if (!rd_rsp_valid) begin
      if (read_expect.size() > 0 && at_edge - read_expect[0].accept_cycle > READ_TIMEOUT) begin
        fail($sformatf("read of seq %0d token %0d group %0d got no response in %0d cycles",
                       read_expect[0].seq, read_expect[0].token, read_expect[0].group, READ_TIMEOUT));
        void'(read_expect.pop_front());
      end
      return;
    end
    if (read_expect.size() == 0) begin
      fail("rd_rsp_valid high with no read outstanding");
      return;
    end
    head = read_expect[0];

    // Latency, fixed at 8 unless a hazard held the read
    if (!read_rsp_first_seen) begin
      read_rsp_first_seen = 1'b1;
      latency  = at_edge - head.accept_cycle;
      earliest = head.accept_cycle + READ_LATENCY;
      if (read_last_pop + 1 > earliest) begin
        earliest = read_last_pop + 1;
      end
      if (at_edge < earliest) begin
        fail($sformatf("read response after %0d cycles, earlier than allowed (edge %0d)", latency, earliest));
      end else if (head.exact_latency && at_edge != earliest) begin
        fail($sformatf("read response of seq %0d token %0d group %0d at edge %0d, expected %0d (latency %0d)",
                       head.seq, head.token, head.group, at_edge, earliest, latency));
      end
      if (stats_start != 0 && head.accept_cycle >= stats_start && head.accept_cycle < stats_start + WORKLOAD_WINDOW) begin
        if (latency > stats_latency) begin
          stats_latency = latency;
        end
      end
    end

    if (!rd_rsp_ready) begin
      read_rsp_pending    = 1'b1;
      read_rsp_last_data  = rd_rsp_data;
      read_rsp_last_error = rd_rsp_error;
      return;
    end

    // Transfer
    void'(read_expect.pop_front());
    read_rsp_first_seen = 1'b0;
    read_last_pop       = at_edge;
    if (rd_rsp_error !== head.error) begin
      fail($sformatf("read of seq %0d token %0d group %0d: rd_rsp_error %0b, expected %0b",
                     head.seq, head.token, head.group, rd_rsp_error, head.error));
      return;
    end
    if (head.exact_latency) begin
      reads_exact++;
    end
    if (!head.check) begin
      reads_unchecked++;
      return;
    end
    reads_checked++;
    agrees = (rd_rsp_data === head.data);
    for (int other = 0; other < head.other_count; other++) begin
      if (rd_rsp_data === head.other_data[other]) begin
        agrees = 1'b1;
      end
    end
    if (!agrees) begin
      fail($sformatf("read of seq %0d token %0d group %0d accepted at edge %0d: %s",
                     head.seq, head.token, head.group, head.accept_cycle,
                     first_difference(head.data, rd_rsp_data)));
    end
  endfunction

  function automatic void monitor_dma_response(input int unsigned at_edge);
    dma_expect_t head;
    if (dma_rsp_pending) begin
      if (!dma_rsp_valid) begin
        fail("dma_rsp_valid fell before the response was taken");
      end else if (dma_rsp_data !== dma_rsp_last_data || dma_rsp_error !== dma_rsp_last_error) begin
        fail("DMA response changed while dma_rsp_ready was low");
      end
    end
    dma_rsp_pending = 1'b0;
    if (!dma_rsp_valid) begin
      if (dma_expect.size() > 0 && dma_response_bound != 0
          && at_edge - dma_expect[0].accept_cycle > dma_response_bound) begin
        fail($sformatf("DMA %s page %0d beat %0d accepted at edge %0d not answered within %0d cycles",
                       dma_expect[0].write ? "fill" : "spill", dma_expect[0].page, dma_expect[0].beat,
                       dma_expect[0].accept_cycle, dma_response_bound));
        void'(dma_expect.pop_front());
      end else if (dma_expect.size() > 0 && at_edge - dma_expect[0].accept_cycle > DMA_TIMEOUT) begin
        fail($sformatf("DMA request page %0d beat %0d got no response in %0d cycles",
                       dma_expect[0].page, dma_expect[0].beat, DMA_TIMEOUT));
        void'(dma_expect.pop_front());
      end
      return;
    end
    if (dma_expect.size() == 0) begin
      fail("dma_rsp_valid high with no DMA request outstanding");
      return;
    end
    if (!dma_rsp_ready) begin
      dma_rsp_pending    = 1'b1;
      dma_rsp_last_data  = dma_rsp_data;
      dma_rsp_last_error = dma_rsp_error;
      return;
    end
    head = dma_expect.pop_front();
    dma_last_edge = at_edge;
    if (at_edge - head.accept_cycle > dma_slowest) begin
      dma_slowest = at_edge - head.accept_cycle;
    end
    if (head.write && !head.error) begin
      head.accept_cycle = at_edge;
      fill_history.push_back(head);
      if (fill_history.size() > 8) begin
        void'(fill_history.pop_front());
      end
    end
    if (dma_rsp_error !== head.error) begin
      fail($sformatf("DMA %s page %0d beat %0d: dma_rsp_error %0b, expected %0b",
                     head.write ? "fill" : "spill", head.page, head.beat, dma_rsp_error, head.error));
      return;
    end
    dma_checked++;
    if (((dma_rsp_data ^ head.data) & head.mask) !== '0) begin
      fail($sformatf("DMA %s page %0d beat %0d accepted at edge %0d: data %h, expected %h under mask %h",
                     head.write ? "fill" : "spill", head.page, head.beat, head.accept_cycle,
                     dma_rsp_data, head.data, head.mask));
    end
  endfunction

  // ==========================================================================
  // Outputs change only at an edge of their own clock
  // ==========================================================================

  // A reset that falls between edges must not reach an output before the
  // next edge, and no input may reach an output through logic alone.
  realtime clk_rise_time;
  realtime apb_rise_time;

  always @(posedge clk) begin
    clk_rise_time = $realtime;
  end

  always @(posedge apb_clk) begin
    apb_rise_time = $realtime;
  end

  always @(wr_ready or rd_req_ready or rd_rsp_valid or rd_rsp_data or rd_rsp_error
           or dma_req_ready or dma_rsp_valid or dma_rsp_data or dma_rsp_error) begin
    if (judging && $realtime != clk_rise_time) begin
      fail($sformatf("core port output changed %0.3f ns after the clk edge: ready %b%b%b valid %b%b",
                     $realtime - clk_rise_time, wr_ready, rd_req_ready, dma_req_ready, rd_rsp_valid, dma_rsp_valid));
    end
  end

  always @(apb_pready or apb_pslverr or apb_prdata) begin
    if (judging && $realtime != apb_rise_time) begin
      fail($sformatf("APB output changed %0.3f ns after the apb_clk edge: pready %b pslverr %b",
                     $realtime - apb_rise_time, apb_pready, apb_pslverr));
    end
  end

  // ==========================================================================
  // Cycle sampling, just before each clk edge
  // ==========================================================================

  function automatic void sample_ports();
    int unsigned at_edge;
    bit          outputs_quiet;
    at_edge = cycle + 1;

    // Core reset edges, A0 is the first edge that samples rst_n low
    if (!rst_n) begin
      if (core_low_edges == 0) begin
        core_reset_a0   = at_edge;
        core_reset_seen = 1'b1;
      end
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      if (core_reset_seen) begin
        core_high_edges++;
      end
      core_low_edges = 0;
    end

    // Outputs held low from A4 to B6
    outputs_quiet = (core_low_edges > PORT_RESET_EDGE)
                    || (core_reset_seen && core_low_edges == 0 && core_high_edges <= PORT_RELEASE_EDGE + 1);
    if (core_low_edges == PORT_RESET_EDGE + 1) begin
      discard_in_flight();
      judging = 1'b1;
    end
    if (judging && outputs_quiet) begin
      if (wr_ready || rd_req_ready || dma_req_ready || rd_rsp_valid || dma_rsp_valid) begin
        fail($sformatf("port output high during core reset: ready %b%b%b valid %b%b",
                       wr_ready, rd_req_ready, dma_req_ready, rd_rsp_valid, dma_rsp_valid));
      end
    end
    // scan_out is tied low in the RTL and carries the last flop of each chain
    // once the chains are stitched (interface, sections 9 and 10); with
    // scan_en low it only has to be known
    if (judging && $isunknown(scan_out)) begin
      fail($sformatf("scan_out is unknown: %b", scan_out));
    end

    // Transfers at this edge, writes ahead of reads
    write_fired = wr_valid && wr_ready;
    read_fired  = rd_req_valid && rd_req_ready;
    dma_fired   = dma_req_valid && dma_req_ready;

    // Requests held through a core reset are taken at B7, the first edge allowed
    if (judging && core_high_edges == 1) begin
      release_waiting = {dma_req_valid, rd_req_valid, wr_valid};
    end
    if (judging && core_high_edges == PORT_RELEASE_EDGE + 2 && release_waiting != 3'b000) begin
      if ((release_waiting & ~{dma_fired, read_fired, write_fired}) != 3'b000) begin
        fail($sformatf("requests held through the core reset not taken at B%0d: dma, read, write %b, taken %b",
                       core_high_edges - 1, release_waiting, {dma_fired, read_fired, write_fired}));
      end
      release_waiting = 3'b000;
    end
    if (!judging) begin
      return;
    end
    if (stats_armed && stats_first == 0 && write_fired) begin
      stats_first = at_edge;
    end
    if (stats_armed && stats_first != 0 && stats_start == 0 && at_edge == stats_first + WORKLOAD_WARMUP) begin
      stats_start = at_edge;
    end
    if (trace) begin
      if (write_fired) begin
        note($sformatf("write seq %0d token %0d group %0d data %h", wr_seq, wr_token, wr_group, wr_data[31:0]));
      end else if (stats_start != 0 && at_edge < stats_start + WORKLOAD_WINDOW) begin
        note($sformatf("no write: valid %b ready %b", wr_valid, wr_ready));
      end
      if (read_fired) begin
        note($sformatf("read seq %0d token %0d group %0d", rd_req_seq, rd_req_token, rd_req_group));
      end
      if (dma_fired) begin
        note($sformatf("dma %s page %0d beat %0d", dma_req_write ? "fill" : "spill", dma_req_page, dma_req_beat));
      end
      if (rd_rsp_valid && rd_rsp_ready) begin
        note($sformatf("read response %h error %b", rd_rsp_data[31:0], rd_rsp_error));
      end
    end
    if (write_fired) begin
      accept_write(at_edge);
    end
    if (read_fired) begin
      if (stats_start != 0 && at_edge < stats_start + WORKLOAD_WINDOW) begin
        stats_reads++;
      end
      accept_read(at_edge);
    end
    if (dma_fired) begin
      accept_dma(at_edge);
    end
    monitor_read_response(at_edge);
    monitor_dma_response(at_edge);
  endfunction

  initial begin : core_cycle
    cycle = 0;
    forever begin
      @(posedge clk);
      cycle = cycle + 1;
      #(period_ns * 0.25);
      drive_ports();
      #(period_ns * 0.5);
      sample_ports();
    end
  end

  // ==========================================================================
  // APB master and monitor
  // ==========================================================================

  int  apb_last_wait;
  bit  apb_busy;

  // pready must stay low from A4 to B6 of an APB reset
  initial begin : apb_monitor
    apb_cycle = 0;
    forever begin
      @(posedge apb_clk);
      apb_cycle = apb_cycle + 1;
      #(APB_HALF_NS * 1.8);
      if (!apb_rst_n) begin
        apb_low_edges++;
        apb_high_edges = 0;
        apb_reset_seen = 1'b1;
      end else begin
        if (apb_reset_seen) begin
          apb_high_edges++;
        end
        apb_low_edges = 0;
      end
      if ((apb_low_edges > PORT_RESET_EDGE)
          || (apb_reset_seen && apb_low_edges == 0 && apb_high_edges <= PORT_RELEASE_EDGE + 1)) begin
        if (apb_pready || apb_pslverr || apb_prdata !== 32'h0) begin
          fail($sformatf("APB outputs during APB reset: pready %b pslverr %b prdata %08h",
                         apb_pready, apb_pslverr, apb_prdata));
        end
      end
    end
  end

  // APB accesses run in one process, so the access code is built once
  bit          apb_request;
  bit          apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_data;
  int          apb_request_limit;
  logic [31:0] apb_result_data;
  logic        apb_result_error;

  initial begin : apb_server
    int waited;
    forever begin
      wait (apb_request);
      @(posedge apb_clk);
      #1;
      apb_psel    = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite  = apb_request_write;
      apb_paddr   = apb_request_address;
      apb_pwdata  = apb_request_data;
      @(posedge apb_clk);
      #1;
      apb_penable = 1'b1;
      waited      = 0;
      forever begin
        #(2.0 * APB_HALF_NS - 2.0);
        if (apb_pready) begin
          break;
        end
        @(posedge apb_clk);
        #1;
        waited++;
        if (waited > apb_request_limit) begin
          fail($sformatf("APB access to %03h not complete after %0d cycles", apb_request_address, waited));
          break;
        end
      end
      apb_result_data  = apb_prdata;
      apb_result_error = apb_pslverr;
      apb_last_wait    = waited;
      @(posedge apb_clk);
      #1;
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite  = 1'($urandom);
      apb_paddr   = 12'($urandom);
      apb_pwdata  = $urandom;
      apb_request = 1'b0;
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output logic slave_error, input int wait_limit);
    while (apb_busy) begin
      @(posedge apb_clk);
    end
    apb_busy            = 1'b1;
    apb_request_write   = write;
    apb_request_address = address;
    apb_request_data    = write_data;
    apb_request_limit   = wait_limit;
    apb_request         = 1'b1;
    wait (!apb_request);
    read_data   = apb_result_data;
    slave_error = apb_result_error;
    apb_busy    = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value, input bit expect_error);
    logic [31:0] read_data;
    logic        slave_error;
    apb_access(1'b1, address, value, read_data, slave_error, APB_WAIT_LIMIT);
    if (slave_error !== expect_error) begin
      fail($sformatf("APB write of %08h to %03h: pslverr %0b, expected %0b", value, address, slave_error, expect_error));
    end
    if (slave_error && read_data !== 32'h0) begin
      fail($sformatf("APB error response to %03h with prdata %08h", address, read_data));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value, input bit expect_error);
    logic slave_error;
    apb_access(1'b0, address, 32'($urandom), value, slave_error, APB_WAIT_LIMIT);
    if (slave_error !== expect_error) begin
      fail($sformatf("APB read of %03h: pslverr %0b, expected %0b", address, slave_error, expect_error));
    end
    if (slave_error && value !== 32'h0) begin
      fail($sformatf("APB error response to %03h with prdata %08h", address, value));
    end
  endtask

  // Accesses that the APB slave answers itself, in the first access cycle
  task automatic apb_local(input bit write, input logic [11:0] address, input bit expect_error);
    logic [31:0] value;
    if (write) begin
      apb_write(address, $urandom, expect_error);
    end else begin
      apb_read(address, value, expect_error);
    end
    if (apb_last_wait != 0) begin
      fail($sformatf("APB access to %03h answered locally took %0d wait states", address, apb_last_wait));
    end
  endtask

  // Block table reads and rewrites back to back, each setup phase in the
  // cycle after the previous completion, under the same wait bound
  task automatic apb_burst(input int word_a, input int word_b, input int count, input bit cut);
    int word;
    int waited;
    int limit;
    limit = cut ? APB_CUT_LIMIT : APB_WAIT_LIMIT;
    while (apb_busy) begin
      @(posedge apb_clk);
    end
    apb_busy = 1'b1;
    @(posedge apb_clk);
    #1;
    for (int access = 0; access < count; access++) begin
      word        = (access % 2 == 0) ? word_a : word_b;
      apb_psel    = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite  = (access % 3 == 1);
      apb_paddr   = 12'(4 * word);
      apb_pwdata  = table_word[word];
      @(posedge apb_clk);
      #1;
      apb_penable = 1'b1;
      waited      = 0;
      forever begin
        #(2.0 * APB_HALF_NS - 2.0);
        if (apb_pready) begin
          break;
        end
        @(posedge apb_clk);
        #1;
        waited++;
        if (waited > limit) begin
          fail($sformatf("back-to-back APB access %0d to %03h not complete after %0d cycles",
                         access, apb_paddr, waited));
          break;
        end
      end

      // A core reset may cut an access, which then ends with pslverr
      if (cut && apb_pslverr) begin
        if (apb_prdata !== 32'h0) begin
          fail($sformatf("APB error response across a core reset with prdata %08h", apb_prdata));
        end
      end else if (apb_pslverr || (!apb_pwrite && apb_prdata !== table_word[word])) begin
        fail($sformatf("back-to-back APB access %0d to %03h: pslverr %b prdata %08h, expected %08h",
                       access, apb_paddr, apb_pslverr, apb_prdata, table_word[word]));
      end
      @(posedge apb_clk);
      #1;
    end
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_busy    = 1'b0;
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    apb_read(address, value, 1'b0);
    if (value !== expected) begin
      fail($sformatf("APB read of %03h gave %08h, expected %08h", address, value, expected));
    end
  endtask

  // ==========================================================================
  // Block table
  // ==========================================================================

  function automatic bit table_refused(input logic [31:0] value);
    for (int entry = 0; entry < 4; entry++) begin
      if (value[8*entry + 7] && int'(value[8*entry +: 4]) >= num_pages) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic table_write(input int word, input logic [31:0] value);
    bit refused;
    refused = table_refused(value);
    apb_write(12'(4 * word), value, refused);
    if (refused) begin
      expect_flags[3] = 1'b1;
    end else begin
      table_word[word]  = value;
      table_known[word] = 1'b1;
    end
  endtask

  // Map one logical page, other entries of a new word unmapped
  task automatic map_page(input int seq, input int lpage, input int page, input bit valid);
    int          word;
    logic [31:0] value;
    word  = 4 * seq + lpage / 4;
    value = table_known[word] ? table_word[word] : 32'h0;
    value[8*(lpage % 4) +: 8] = {valid, 3'b000, 4'(page)};
    table_write(word, value);
  endtask

  task automatic table_check(input int word);
    apb_check(12'(4 * word), table_word[word]);
  endtask

  // ==========================================================================
  // Register checks
  // ==========================================================================

  task automatic check_identity();
    logic [31:0] value;
    apb_read(ADDR_ID, value, 1'b0);
    if (apb_last_wait != 0) begin
      fail($sformatf("ID read took %0d wait states", apb_last_wait));
    end
    if (value[31:8] !== 24'h4B5601 || value[7:4] !== 4'h0) begin
      fail($sformatf("ID register %08h", value));
    end
    if (value[3:0] < 4'd6 || value[3:0] > 4'd8) begin
      fail($sformatf("ID register gives %0d banks", value[3:0]));
    end
    num_banks = value[3:0];
    num_pages = 2 * num_banks;
  endtask

  // Counters and flags against the model, with the traffic idle
  task automatic check_registers();
    logic [31:0] holds;
    apb_check(ADDR_FLAGS, {28'h0, expect_flags});
    apb_check(ADDR_DROPPED, expect_dropped);
    apb_check(ADDR_READERR, expect_read_errors);
    apb_check(ADDR_DMAERR, expect_dma_errors);
    apb_read(ADDR_HOLDS, holds, 1'b0);
    if (holds > cycle - holds_cleared_cycle) begin
      fail($sformatf("WRITE_HOLDS %0d exceeds the %0d cycles since it was cleared", holds, cycle - holds_cleared_cycle));
    end
  endtask

  task automatic clear_registers();
    apb_write(ADDR_FLAGS, 32'hFFFF_FFFF, 1'b0);
    apb_write(ADDR_DROPPED, $urandom, 1'b0);
    apb_write(ADDR_READERR, $urandom, 1'b0);
    apb_write(ADDR_DMAERR, $urandom, 1'b0);
    holds_cleared_cycle = cycle;
    apb_write(ADDR_HOLDS, $urandom, 1'b0);
    expect_flags        = '0;
    expect_dropped      = 0;
    expect_read_errors  = 0;
    expect_dma_errors   = 0;
    apb_check(ADDR_FLAGS, 32'h0);
    apb_check(ADDR_DROPPED, 32'h0);
    apb_check(ADDR_READERR, 32'h0);
    apb_check(ADDR_DMAERR, 32'h0);
  endtask

  // ==========================================================================
  // Traffic helpers
  // ==========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit ports_busy();
    return write_queue.size() > 0 || read_queue.size() > 0 || dma_queue.size() > 0
           || wr_valid || rd_req_valid || dma_req_valid || read_expect.size() > 0 || dma_expect.size() > 0;
  endfunction

  task automatic wait_idle(input int settle);
    int waited;
    waited = 0;
    while (ports_busy()) begin
      @(posedge clk);
      waited++;
      if (waited > IDLE_TIMEOUT) begin
        fail($sformatf("traffic not drained after %0d cycles: queues %0d %0d %0d, outstanding %0d %0d",
                       waited, write_queue.size(), read_queue.size(), dma_queue.size(),
                       read_expect.size(), dma_expect.size()));
        break;
      end
    end
    repeat (settle) @(posedge clk);
  endtask

  // Every queued write transferred, checked at a clk edge
  task automatic wait_writes_accepted();
    do begin
      @(posedge clk);
    end while (write_queue.size() > 0 || (wr_valid && !write_fired));
  endtask

  function automatic void push_write(input int seq, input int token, input int group, input logic [511:0] data);
    write_item_t item;
    item.seq   = 6'(seq);
    item.token = 8'(token);
    item.group = 3'(group);
    item.data  = data;
    write_queue.push_back(item);
  endfunction

  function automatic void push_read(input int seq, input int token, input int group);
    read_item_t item;
    item.seq   = 6'(seq);
    item.token = 8'(token);
    item.group = 3'(group);
    read_queue.push_back(item);
  endfunction

  function automatic void push_dma(input bit write, input int page, input int beat, input logic [255:0] data);
    dma_item_t item;
    item.write = write;
    item.page  = 4'(page);
    item.beat  = 8'(beat);
    item.data  = data;
    dma_queue.push_back(item);
  endfunction

  // Scale beat with every byte finite unless asked
  function automatic logic [255:0] random_scale_beat(input int special_percent);
    logic [255:0] beat;
    for (int byte_index = 0; byte_index < 32; byte_index++) begin
      if (percent(special_percent)) begin
        beat[8*byte_index +: 8] = 8'hFF;
      end else begin
        beat[8*byte_index +: 8] = 8'($urandom_range(254, 0));
      end
    end
    return beat;
  endfunction

  // Group whose scale is set by one exponent, with random signs and mantissas
  function automatic logic [511:0] scaled_group(input int exponent);
    logic [511:0] group;
    for (int lane = 0; lane < 32; lane++) begin
      group[16*lane +: 16] = {1'($urandom), 8'(exponent - int'($urandom_range(6, 0))), 7'($urandom)};
    end
    group[15:0] = {1'($urandom), 8'(exponent), 7'($urandom)};
    return group;
  endfunction

  // Exponent whose scale differs from the one the cache holds for a slot
  function automatic int fresh_exponent(input int seq, input int token, input int group);
    logic [3:0] page;
    bit         mapped;
    bit         known;
    translate(6'(seq), 4'(token / 16), page, mapped, known);
    return 60 + (int'(cache_scale[page][token % 16][group]) + 17) % 150;
  endfunction

  function automatic logic [511:0] fresh_group(input int seq, input int token, input int group);
    return scaled_group(fresh_exponent(seq, token, group));
  endfunction

  // Whole page of a logical sequence, token-major
  task automatic write_tokens(input int seq, input int first_token, input int count);
    for (int token = first_token; token < first_token + count; token++) begin
      for (int group = 0; group < 8; group++) begin
        push_write(seq, token, group, mixed_group());
      end
    end
  endtask

  // Read-only phases, in which every read must keep the latency of 8
  task automatic exact_reads_begin();
    wait_idle(40);
    settled_edge         = cycle;
    exact_latency_enable = 1'b1;
  endtask

  task automatic exact_reads_end();
    wait_idle(4);
    exact_latency_enable = 1'b0;
  endtask

  task automatic read_tokens(input int seq, input int first_token, input int count);
    for (int token = first_token; token < first_token + count; token++) begin
      for (int group = 0; group < 8; group++) begin
        push_read(seq, token, group);
      end
    end
  endtask

  task automatic fill_page(input int page, input int corner_percent);
    for (int beat = 0; beat < 128; beat++) begin
      push_dma(1'b1, page, beat, random_fp8_group(corner_percent));
    end
    for (int beat = 128; beat < 132; beat++) begin
      push_dma(1'b1, page, beat, random_scale_beat(corner_percent / 4));
    end
  endtask

  task automatic spill_page(input int page);
    for (int beat = 0; beat < 132; beat++) begin
      push_dma(1'b0, page, beat, random_bits256());
    end
  endtask

  // Check every group of a physical page through a spill
  task automatic check_pages_by_spill(input int first_page, input int count);
    for (int page = first_page; page < first_page + count; page++) begin
      spill_page(page);
    end
    wait_idle(4);
  endtask

  // ==========================================================================
  // Bench self-check of the numerics against the specification's examples
  // ==========================================================================

  function automatic void check_example(input logic [15:0] element, input logic [7:0] scale_expected,
                                        input logic [7:0] fp8_expected, input logic [15:0] read_expected);
    logic [511:0] group;
    logic [255:0] fp8;
    logic [7:0]   scale;
    logic [15:0]  back;
    for (int lane = 0; lane < 32; lane++) begin
      group[16*lane +: 16] = 16'h3F80;
    end
    group[15:0] = element;
    quantize_group(group, fp8, scale);
    back = rescale_element(fp8[7:0], scale);
    if (scale !== scale_expected || fp8[7:0] !== fp8_expected || back !== read_expected) begin
      fail($sformatf("bench numerics: %04h gives scale %02h fp8 %02h back %04h", element, scale, fp8[7:0], back));
    end
  endfunction

  function automatic void check_rescale_example(input logic [7:0] code, input logic [7:0] scale,
                                                input logic [15:0] expected);
    if (rescale_element(code, scale) !== expected) begin
      fail($sformatf("bench numerics: rescale %02h at %02h gives %04h", code, scale, rescale_element(code, scale)));
    end
  endfunction

  function automatic void self_check_numerics();
    logic [511:0] group;
    logic [255:0] fp8;
    logic [7:0]   scale;
    check_example(16'h3F80, 8'h77, 8'h78, 16'h3F80);
    check_example(16'h3FFF, 8'h77, 8'h7E, 16'h3FE0);
    check_example(16'h3F88, 8'h77, 8'h78, 16'h3F80);
    check_example(16'h3F98, 8'h77, 8'h7A, 16'h3FA0);
    check_example(16'h3780, 8'h77, 8'h02, 16'h3780);
    check_example(16'hB580, 8'h77, 8'h80, 16'h8000);
    for (int lane = 0; lane < 32; lane++) begin
      group[16*lane +: 16] = 16'h0280;
    end
    quantize_group(group, fp8, scale);
    if (scale !== 8'h00 || fp8[7:0] !== 8'h60 || rescale_element(fp8[7:0], scale) !== 16'h0280) begin
      fail("bench numerics: clamped scale example");
    end
    group[15:0] = 16'h7F80;
    for (int lane = 1; lane < 32; lane++) begin
      group[16*lane +: 16] = 16'h3F80;
    end
    quantize_group(group, fp8, scale);
    if (scale !== 8'hFF || fp8 !== {32{8'h7F}} || rescale_element(fp8[15:8], scale) !== 16'h7FC0) begin
      fail("bench numerics: Inf example");
    end
    check_rescale_example(8'h7E, 8'hFE, 16'h7F80);
    check_rescale_example(8'hFE, 8'hFE, 16'hFF80);
    check_rescale_example(8'h01, 8'h00, 16'h0000);
    check_rescale_example(8'h04, 8'h00, 16'h0000);
    check_rescale_example(8'h08, 8'h00, 16'h0001);
    check_rescale_example(8'h0C, 8'h00, 16'h0002);
    check_rescale_example(8'h7F, 8'h10, 16'h7FC0);
  endfunction

  // ==========================================================================
  // Test: sustained workload
  // ==========================================================================

  bit feeding;

  // Bank of a group, with the moved groups of fewer than eight banks
  function automatic int bank_of(input int page, input int group);
    int pages_per_bank;
    if (group < num_banks) begin
      return group;
    end
    pages_per_bank = num_banks / (8 - num_banks);
    return (page % pages_per_bank) * (8 - num_banks) + (group - num_banks);
  endfunction

  task automatic test_workload();
    logic [31:0] holds;
    int         write_index;
    int         read_index;
    int         dma_page;
    int         dma_step;
    real        write_rate;
    real        read_rate;

    // Read set on seq 1, write set on seq 2, DMA on pages 8 to 11
    for (int lpage = 0; lpage < 4; lpage++) begin
      map_page(1, lpage, lpage, 1'b1);
      map_page(2, lpage, 4 + lpage, 1'b1);
    end

    // The write port alone in token order never holds
    clear_registers();
    write_tokens(1, 0, 64);
    wait_idle(20);
    apb_read(ADDR_HOLDS, holds, 1'b0);
    if (holds != 0) begin
      fail($sformatf("write pipeline held %0d cycles with the write port alone", holds));
    end
    for (int page = 8; page < 12; page++) begin
      fill_page(page, 5);
    end
    wait_idle(4);

    // Both ports in token order at one group per cycle, the read accepted at
    // each edge a lead of 1 or 9 groups ahead of the write accepted with it.
    // A read meets the write accepted two edges earlier at the banks, and bank
    // parity follows group parity, so the lead is odd. The read's scale
    // fetches (groups 0 and 4 of an even token) then miss the W2 and W3 cycles
    // in which the merge unit fetches a new word, and a read's page change
    // misses the write's block table lookup at the wrap from page 3 to 0. At
    // seven banks these leads also keep group 7 off the other port's bank.
    write_index          = 0;
    read_index           = 1 + 8 * int'($urandom_range(1, 0));
    dma_page             = 8;
    dma_step             = 0;
    stats_armed          = 1'b1;
    feeding              = 1'b1;
    exact_latency_enable = 1'b1;
    fork
      begin
        while (feeding) begin
          while (write_queue.size() < 2) begin
            push_write(2, (write_index / 8) % 64, write_index % 8, mixed_group());
            write_index++;
          end
          while (read_queue.size() < 2) begin
            push_read(1, (read_index / 8) % 64, read_index % 8);
            read_index++;
          end

          // One DMA beat in flight, in the bank and side-table cycles that
          // the ports leave free
          if (dma_queue.size() == 0 && !dma_req_valid && dma_expect.size() == 0) begin
            if (dma_step < 132) begin
              push_dma(1'b0, dma_page, dma_step, random_bits256());
            end else begin
              push_dma(1'b1, dma_page, dma_step - 132,
                       (dma_step < 260) ? random_fp8_group(5) : random_scale_beat(2));
            end
            dma_step++;
            if (dma_step == 264) begin
              dma_step = 0;
              dma_page = (dma_page == 11) ? 8 : dma_page + 1;
            end
          end
          @(posedge clk);
        end
      end
      begin
        wait (stats_start != 0);
        wait (cycle + 1 > stats_start + WORKLOAD_WINDOW + 16);
        feeding = 1'b0;
      end
    join
    stats_armed = 1'b0;
    wait_idle(20);
    exact_latency_enable = 1'b0;

    write_rate = real'(stats_writes) / real'(WORKLOAD_WINDOW);
    read_rate  = real'(stats_reads) / real'(WORKLOAD_WINDOW);
    $display("FIGURE write_groups_per_cycle %0.4f", write_rate);
    $display("FIGURE read_groups_per_cycle %0.4f", read_rate);
    $display("FIGURE read_latency_cycles %0d", stats_latency);
    if (stats_writes < WORKLOAD_WINDOW || stats_reads < WORKLOAD_WINDOW) begin
      fail($sformatf("sustained rate below one group per cycle: %0d writes, %0d reads in %0d cycles",
                     stats_writes, stats_reads, WORKLOAD_WINDOW));
    end
    if (stats_latency > READ_LATENCY) begin
      fail($sformatf("read latency %0d above %0d", stats_latency, READ_LATENCY));
    end

    // Read back what the write stream left
    exact_reads_begin();
    read_tokens(2, 0, 64);
    exact_reads_end();
    check_pages_by_spill(8, 4);
    check_registers();
  endtask

  // ==========================================================================
  // Test: random mixed traffic with backpressure
  // ==========================================================================

  typedef struct {
    int seq;
    int lpage;
  } lpage_t;

  lpage_t port_pages  [$];
  lpage_t bad_pages   [$];
  int     dma_pages   [$];
  int     used_seqs   [$];
  read_item_t recent_writes [$];

  // New mapping of the same sequences, pages split between the ports and the DMA
  task automatic random_mapping(input int dma_count);
    int          order [16];
    int          swap;
    int          pick;
    int          seq;
    int          lpage;
    logic [31:0] words [3][4];
    lpage_t      entry;

    port_pages.delete();
    bad_pages.delete();
    dma_pages.delete();
    for (int page = 0; page < 16; page++) begin
      order[page] = page;
    end
    for (int page = num_pages - 1; page > 0; page--) begin
      pick        = int'($urandom_range(page, 0));
      swap        = order[page];
      order[page] = order[pick];
      order[pick] = swap;
    end

    // Every entry unmapped, with stale page numbers
    for (int index = 0; index < 3; index++) begin
      for (int group_word = 0; group_word < 4; group_word++) begin
        for (int entry_index = 0; entry_index < 4; entry_index++) begin
          words[index][group_word][8*entry_index +: 8] = {4'b0000, 4'($urandom)};
        end
      end
    end

    // Port pages on random free entries
    for (int index = 0; index < num_pages - dma_count; index++) begin
      seq   = index % 3;
      lpage = int'($urandom_range(15, 0));
      while (words[seq][lpage / 4][8 * (lpage % 4) + 7]) begin
        lpage = (lpage + 1) % 16;
      end
      words[seq][lpage / 4][8 * (lpage % 4) +: 8] = {1'b1, 3'b000, 4'(order[index])};
      entry.seq   = used_seqs[seq];
      entry.lpage = lpage;
      port_pages.push_back(entry);
    end
    for (int index = num_pages - dma_count; index < num_pages; index++) begin
      dma_pages.push_back(order[index]);
    end
    for (int index = 0; index < 3; index++) begin
      for (int group_word = 0; group_word < 4; group_word++) begin
        table_write(4 * used_seqs[index] + group_word, words[index][group_word]);
        for (int entry_index = 0; entry_index < 4; entry_index++) begin
          if (!words[index][group_word][8 * entry_index + 7] && percent(40)) begin
            entry.seq   = used_seqs[index];
            entry.lpage = 4 * group_word + entry_index;
            bad_pages.push_back(entry);
          end
        end
      end
    end
  endtask

  function automatic void random_write();
    lpage_t      entry;
    read_item_t  slot;
    if (percent(4) && bad_pages.size() > 0) begin
      entry = bad_pages[$urandom_range(bad_pages.size() - 1, 0)];
    end else begin
      entry = port_pages[$urandom_range(port_pages.size() - 1, 0)];
    end
    slot.seq   = 6'(entry.seq);
    slot.token = {4'(entry.lpage), 4'($urandom)};
    slot.group = 3'($urandom);

    // Runs of groups in token order
    if (percent(60)) begin
      for (int group = 0; group < 8; group++) begin
        push_write(slot.seq, slot.token, group, mixed_group());
        slot.group = 3'(group);
        recent_writes.push_back(slot);
      end
    end else begin
      push_write(slot.seq, slot.token, slot.group, mixed_group());
      recent_writes.push_back(slot);
    end
    while (recent_writes.size() > 24) begin
      void'(recent_writes.pop_front());
    end
  endfunction

  function automatic void random_read();
    lpage_t entry;
    int     draw;
    draw = int'($urandom_range(99, 0));
    if (draw < 35 && recent_writes.size() > 0) begin
      read_queue.push_back(recent_writes[$urandom_range(recent_writes.size() - 1, 0)]);
      return;
    end
    if (draw < 40 && bad_pages.size() > 0) begin
      entry = bad_pages[$urandom_range(bad_pages.size() - 1, 0)];
    end else begin
      entry = port_pages[$urandom_range(port_pages.size() - 1, 0)];
    end
    push_read(entry.seq, {4'(entry.lpage), 4'($urandom)}, int'($urandom_range(7, 0)));
  endfunction

  function automatic void random_dma();
    int page;
    int beat;
    page = dma_pages[$urandom_range(dma_pages.size() - 1, 0)];
    beat = int'($urandom_range(131, 0));
    if (percent(3)) begin
      beat = int'($urandom_range(255, 132));
    end
    if (percent(3) && num_pages < 16) begin
      page = int'($urandom_range(15, num_pages));
    end
    if (percent(50)) begin
      push_dma(1'b1, page, beat, (beat < 128) ? random_fp8_group(8) : random_scale_beat(3));
    end else begin
      push_dma(1'b0, page, beat, random_bits256());
    end
  endfunction

  task automatic random_traffic(input int cycles);
    feeding = 1'b1;
    fork
      begin
        while (feeding) begin
          if (write_queue.size() < 2) begin
            random_write();
          end
          if (read_queue.size() < 2) begin
            random_read();
          end
          if (dma_queue.size() < 2 && dma_pages.size() > 0) begin
            random_dma();
          end
          @(posedge clk);
        end
      end
      begin
        wait_cycles(cycles);
        feeding = 1'b0;
      end
    join
  endtask

  task automatic test_random(input int phases, input int cycles);
    used_seqs.delete();
    for (int index = 0; index < 3; index++) begin
      used_seqs.push_back(8 * index + int'($urandom_range(7, 0)));
    end
    for (int phase = 0; phase < phases; phase++) begin
      random_mapping(4);
      recent_writes.delete();
      write_gap_percent = int'($urandom_range(30, 0));
      read_gap_percent  = int'($urandom_range(30, 0));
      dma_gap_percent   = int'($urandom_range(50, 0));
      rsp_ready_percent = int'($urandom_range(100, 40));
      dma_ready_percent = int'($urandom_range(100, 30));
      note($sformatf("random phase %0d: gaps %0d %0d %0d, readies %0d %0d", phase, write_gap_percent,
                     read_gap_percent, dma_gap_percent, rsp_ready_percent, dma_ready_percent));
      random_traffic(cycles);
      wait_idle(30);

      // Whole cache through the read port and the DMA
      rsp_ready_percent = 100;
      dma_ready_percent = 100;
      exact_reads_begin();
      foreach (port_pages[index]) begin
        read_tokens(port_pages[index].seq, 16 * port_pages[index].lpage, 16);
      end
      exact_reads_end();
      foreach (dma_pages[index]) begin
        spill_page(dma_pages[index]);
      end
      wait_idle(4);
      check_registers();
      clear_registers();
    end
    write_gap_percent = 0;
    read_gap_percent  = 0;
    dma_gap_percent   = 0;
  endtask

  // ==========================================================================
  // Test: read after write with the write pipeline held
  // ==========================================================================

  task automatic test_read_after_write();
    int          token;
    int          group;
    int          kind;
    int          holders;
    logic [31:0] holds;

    // Tail pages on seq 3, bank holders on seq 4
    map_page(3, 0, 0, 1'b1);
    map_page(3, 1, 1, 1'b1);
    map_page(4, 0, 2, 1'b1);
    write_tokens(3, 0, 32);
    write_tokens(4, 0, 16);
    wait_idle(20);
    clear_registers();

    // Episodes: a write, reads of its group in chosen cycles, bank holders between
    for (int episode = 0; episode < 260; episode++) begin
      token = int'($urandom_range(31, 0));
      group = int'($urandom_range(3, 0));
      kind  = int'($urandom_range(4, 0));
      holders = int'($urandom_range(6, 2));
      for (int holder = 0; holder < holders; holder++) begin
        push_read(4, int'($urandom_range(15, 0)), group);
      end
      wait (read_queue.size() == 0);
      push_write(3, token, group, mixed_group());
      case (kind)
        0: begin
          push_read(3, token, group);
        end
        1: begin
          push_read(3, token, group);
          push_read(3, token, group);
          push_read(4, int'($urandom_range(15, 0)), group);
          push_read(3, token, group);
        end
        2: begin
          push_write(3, token, group + 4, mixed_group());
          push_read(4, int'($urandom_range(15, 0)), group);
          push_read(3, token, group + 4);
          push_read(3, token, group);
        end
        3: begin
          push_write(3, token ^ 1, group, mixed_group());
          push_write(3, token, group, mixed_group());
          push_read(3, token ^ 1, group);
          push_read(3, token, group);
        end
        default: begin
          push_read(4, int'($urandom_range(15, 0)), group);
          push_read(3, token, group);
          push_read(3, token, group);
        end
      endcase
      holders = int'($urandom_range(4, 0));
      for (int holder = 0; holder < holders; holder++) begin
        push_read(4, int'($urandom_range(15, 0)), group);
      end
      wait_cycles(int'($urandom_range(3, 1)));
    end
    wait_idle(20);
    apb_read(ADDR_HOLDS, holds, 1'b0);
    note($sformatf("write pipeline held %0d cycles", holds));
    if (holds == 0) begin
      fail("read-after-write episodes never held the write pipeline");
    end

    // Decode order on two sequences, reads of each newest token
    for (int token_index = 0; token_index < 16; token_index++) begin
      for (int group_index = 0; group_index < 8; group_index++) begin
        push_write(3, 16 + token_index, group_index, mixed_group());
        push_write(4, token_index, group_index, mixed_group());
        push_read(3, 16 + token_index, group_index);
        push_read(4, token_index, group_index);
      end
    end
    exact_reads_begin();
    read_tokens(3, 0, 32);
    read_tokens(4, 0, 16);
    exact_reads_end();
    scale_word_neighbours();
    check_registers();
  endtask

  // Group whose exponent sets its scale, one scale for each token and group
  function automatic logic [511:0] power_group(input int exponent);
    logic [511:0] group;
    for (int element = 0; element < 32; element++) begin
      group[16*element +: 16] = {1'b0, 8'(exponent), 7'(element % 3)};
    end
    return group;
  endfunction

  // Reads of tokens 0 to 3 in every cycle while the scale word of the slot
  // four tokens on is merged and written back. The two side-table words
  // differ only in bit 2, so a read must not take the byte of the other.
  task automatic scale_word_neighbours();
    int write_token;
    int write_group;
    int read_group;

    map_page(5, 0, 4, 1'b1);
    for (int token = 0; token < 8; token++) begin
      for (int group = 0; group < 8; group++) begin
        push_write(5, token, group, power_group(100 + 8 * token + group));
      end
    end
    wait_idle(40);
    write_gap_percent = 0;
    read_gap_percent  = 0;
    rsp_ready_percent = 100;

    for (int round = 0; round < 8; round++) begin
      write_token = 4 + (round % 4);
      write_group = (round < 4) ? 2 : 6;
      read_group  = (round < 4) ? 0 : 4;
      push_write(5, write_token, write_group, power_group(180 + round));
      for (int index = 0; index < 24; index++) begin
        push_read(5, (write_token - 4) ^ (index % 2), read_group + (index / 2) % 2);
      end
      wait_idle(12);
    end
  endtask

  // ==========================================================================
  // Test: side-table and bank contention
  // ==========================================================================

  // Three scale words in a row while reads of another page take the side
  // table. Words A and B of one token pair start clean in MR and WB, and
  // writes to A, B and the next pair's key word C follow at consecutive
  // edges. Reads whose scale word changes in every cycle start at a lag
  // that runs over the merges. C is fetched while the side table is still
  // free, B swaps with A, and C then finds A dirty in WB and B dirty in MR.
  // Its merge must hold until A has been written back, or A's byte is lost.
  task automatic three_words_in_a_row();
    int token;
    int lag;
    for (int round = 0; round < 27; round++) begin
      token = 2 * (round % 7);
      lag   = round % 9;
      push_write(12, token, 5, fresh_group(12, token, 5));
      push_write(12, token, 1, fresh_group(12, token, 1));
      wait_idle(30);
      fork
        begin
          push_write(12, token, 1, fresh_group(12, token, 1));
          push_write(12, token, 5, fresh_group(12, token, 5));
          push_write(12, token + 2, 1, fresh_group(12, token + 2, 1));
        end
        begin
          wait_cycles(lag);
          for (int index = 0; index < 40; index++) begin
            push_read(11, 2 * (index % 4) + int'($urandom_range(1, 0)), (index % 3 == 0) ? 0 : 1 + index % 3);
          end
        end
      join
      wait_idle(10);
      read_tokens(12, token, 4);
      wait_idle(0);
    end
  endtask

  // A read's scale fetch overtaken in the channel by a write-back of its
  // word, with a second read of the word two cycles behind. Word K holds the
  // key scales of tokens 4 and 5 and starts clean in MR, and the key half's
  // read scale register holds another word. Write w1 (token 5, group 2) is
  // accepted at edge M - 5, w2 (token 8, group 4) at M - 3, and w3 (token 12,
  // group 0) with read A (token 4, group 0) at M - 1. Read C (token 5, group
  // 2) is accepted at M and waits one cycle in R1 for w1. A fetches K in R3
  // at M + 1, and the write-back of w1's byte is granted at M + 2, after the
  // macro has sampled A's fetch. C reaches R3 at M + 3 with A's old word in
  // R5 and must not take it. The response edges show that the sequence ran
  // at these cycles.
  task automatic overtaken_scale_fetch();
    int unsigned write_edge;
    int unsigned read_a_edge;
    int unsigned read_c_edge;
    int unsigned response_a_edge;
    int unsigned response_c_edge;

    wait_idle(30);
    push_write(12, 14, 5, fresh_group(12, 14, 5));
    push_write(12, 4, 1, fresh_group(12, 4, 1));
    wait_idle(30);
    push_read(12, 0, 0);
    wait_idle(12);

    fork
      begin
        push_write(12, 5, 2, fresh_group(12, 5, 2));
        wait_cycles(2);
        push_write(12, 8, 4, fresh_group(12, 8, 4));
        wait_cycles(2);
        push_write(12, 12, 0, fresh_group(12, 12, 0));
      end
      begin
        wait_cycles(4);
        push_read(12, 4, 0);
        wait_cycles(1);
        push_read(12, 5, 2);
      end
    join
    wait_cycles(1);
    if (read_expect.size() != 2) begin
      fail($sformatf("overtaken scale fetch: %0d reads outstanding after read C, expected 2", read_expect.size()));
      wait_idle(10);
      return;
    end
    write_edge  = last_write_edge[{6'd12, 8'd5, 3'd2}];
    read_a_edge = read_expect[0].accept_cycle;
    read_c_edge = read_expect[1].accept_cycle;
    while (read_expect.size() == 2) begin
      @(posedge clk);
    end
    response_a_edge = read_last_pop;
    while (read_expect.size() == 1) begin
      @(posedge clk);
    end
    response_c_edge = read_last_pop;
    if (last_write_edge[{6'd12, 8'd8, 3'd4}] != write_edge + 2 || last_write_edge[{6'd12, 8'd12, 3'd0}] != write_edge + 4
        || read_a_edge != write_edge + 4 || read_c_edge != write_edge + 5
        || response_a_edge != read_a_edge + READ_LATENCY || response_c_edge != read_c_edge + READ_LATENCY + 1) begin
      fail($sformatf("overtaken scale fetch not reached: writes at %0d %0d %0d, reads at %0d %0d answered at %0d %0d",
                     write_edge, last_write_edge[{6'd12, 8'd8, 3'd4}], last_write_edge[{6'd12, 8'd12, 3'd0}],
                     read_a_edge, read_c_edge, response_a_edge, response_c_edge));
    end
    wait_idle(10);
  endtask

  task automatic test_contention();
    int token;
    int lag;

    map_page(10, 0, 5, 1'b1);
    map_page(11, 0, 6, 1'b1);
    map_page(12, 0, 7, 1'b1);
    map_page(12, 1, 8, 1'b1);
    write_tokens(10, 0, 16);
    write_tokens(11, 0, 16);
    write_tokens(12, 0, 32);
    wait_idle(20);
    clear_registers();

    // Reads on the bank of each write at every lag, odd and even tokens
    for (int round = 0; round < 32; round++) begin
      token = int'($urandom_range(31, 0));
      lag   = round % 8;
      fork
        begin
          for (int group = 0; group < 8; group++) begin
            push_write(12, token, group, mixed_group());
            @(posedge clk);
          end
        end
        begin
          wait_cycles(lag);
          for (int group = 0; group < 8; group++) begin
            push_read(11, int'($urandom_range(15, 0)), group);
            @(posedge clk);
          end
        end
      join
      wait_idle(0);
      push_read(12, token, int'($urandom_range(7, 0)));
      push_read(12, token ^ 1, int'($urandom_range(7, 0)));
    end
    wait_idle(10);

    // Held merge after a write-back, even token and its neighbour
    for (int first_lag = 0; first_lag < 10; first_lag++) begin
      for (int second_lag = 0; second_lag < 5; second_lag++) begin
        token = 2 * int'($urandom_range(15, 0));
        fork
          begin
            for (int index = 0; index < 16; index++) begin
              push_write(12, token + index / 8, index % 8, mixed_group());
              @(posedge clk);
            end
          end
          begin
            wait_cycles(first_lag);
            push_read(10, int'($urandom_range(15, 0)), 4 * int'($urandom_range(1, 0)));
            push_read(11, int'($urandom_range(15, 0)), int'($urandom_range(7, 0)));
            wait_cycles(second_lag);
            push_read(11, int'($urandom_range(15, 0)), 1);
            push_read(10, int'($urandom_range(15, 0)), 1);
          end
        join
        wait_idle(0);
        for (int group = 0; group < 8; group++) begin
          push_read(12, token, group);
          push_read(12, token + 1, group);
        end
      end
    end
    wait_idle(10);

    // Prefetched word replaced by a write-back before a merge uses it. Word Y
    // is fetched and evicted by word X, then Y comes back from WB, so X moves
    // to WB while the prefetch register still holds the X fetched before its
    // first byte. X is written back, and its next byte finds X only in the
    // prefetch register. Reads on other sequences keep the side table busy
    // in some rounds, so the write-backs wait for the 4-cycle rule.
    for (int round = 0; round < 24; round++) begin
      int half;
      int busy;
      token = 4 * int'($urandom_range(6, 0));
      half  = 4 * int'($urandom_range(1, 0));
      busy  = round % 3;
      lag   = int'($urandom_range(3, 0));
      push_write(12, token + 2, half + lag, mixed_group());
      push_write(12, token, half + lag, mixed_group());
      push_write(12, token + 2, half + (lag + 1) % 4, mixed_group());
      wait_writes_accepted();
      for (int index = 0; index < 16 * busy; index++) begin
        push_read(10 + index % 2, int'($urandom_range(15, 0)), int'($urandom_range(7, 0)));
      end
      wait_idle(int'($urandom_range(30, 12)));
      push_write(12, token, half + (lag + 2) % 4, mixed_group());
      wait_idle(20);
      for (int index = 0; index < 4; index++) begin
        push_read(12, token, half + index);
        push_read(12, token + 2, half + index);
      end
      wait_idle(0);
    end
    wait_idle(10);
    three_words_in_a_row();
    overtaken_scale_fetch();

    // Reads and writes on one bank in alternate cycles
    for (int round = 0; round < 96; round++) begin
      token = int'($urandom_range(31, 0));
      push_write(12, token, 2, mixed_group());
      @(posedge clk);
      push_read(11, int'($urandom_range(15, 0)), 2);
      @(posedge clk);
      if (round % 4 == 3) begin
        push_read(12, token, 2);
      end
    end
    wait_idle(10);

    // Tail page reads during appends, read scale registers against write-backs
    for (int token_index = 0; token_index < 32; token_index++) begin
      for (int group = 0; group < 8; group++) begin
        push_write(12, token_index, group, mixed_group());
        if (group > 0) begin
          push_read(12, token_index, group - 1);
        end
        if (token_index > 0 && percent(50)) begin
          push_read(12, token_index - 1, group);
        end
        @(posedge clk);
      end
    end
    exact_reads_begin();
    read_tokens(12, 0, 32);
    exact_reads_end();

    // Each read on another sequence or page than the one before, so every
    // read looks up the block table, still at the latency of 8
    exact_reads_begin();
    for (int index = 0; index < 128; index++) begin
      case (index % 4)
        0:       push_read(10, int'($urandom_range(15, 0)), int'($urandom_range(7, 0)));
        1:       push_read(12, int'($urandom_range(15, 0)), int'($urandom_range(7, 0)));
        2:       push_read(11, int'($urandom_range(15, 0)), int'($urandom_range(7, 0)));
        default: push_read(12, 16 + int'($urandom_range(15, 0)), int'($urandom_range(7, 0)));
      endcase
    end
    exact_reads_end();
    check_registers();
  endtask

  // ==========================================================================
  // Test: DMA fill and spill, reuse, remap and errors
  // ==========================================================================

  // DMA requests right behind writes dropped for an unmapped page, with no
  // later write to move the merged count on. A dropped write counts as
  // merged as it leaves W5, six edges after its acceptance while the other
  // ports are idle. The request then needs one bank or four side-table
  // cycles and the DMA stages up to its response, well within 24 cycles.
  task automatic dma_behind_dropped_writes();
    int lag;
    dma_response_bound = DROP_DMA_BOUND;
    dma_slowest        = 0;
    for (int round = 0; round < 24; round++) begin
      lag = round % 4;
      fork
        begin
          push_write(20, 16 + int'($urandom_range(15, 0)), int'($urandom_range(7, 0)), mixed_group());
          if (round >= 12) begin
            push_write(20, 16 + int'($urandom_range(15, 0)), int'($urandom_range(7, 0)), mixed_group());
          end
        end
        begin
          wait_cycles(lag);
          case (round % 3)
            0:       push_dma(1'b0, 4, int'($urandom_range(127, 0)), random_bits256());
            1:       push_dma(1'b1, 4, 128 + int'($urandom_range(3, 0)), random_scale_beat(0));
            default: push_dma(1'b0, 4, 128 + int'($urandom_range(3, 0)), random_bits256());
          endcase
        end
      join
      wait_idle(0);
    end
    dma_response_bound = 0;
    note($sformatf("slowest DMA request behind a dropped write answered in %0d cycles", dma_slowest));
  endtask

  // A scale spill of a word that the write port rewrites in every cycle,
  // while reads of another page take the side table in every cycle. A
  // write-back of the word is followed at once by the next merge, so only
  // the drain lets the spill have a clean word. The bound from the spill's
  // acceptance to its response follows from the specification's waits:
  //   writes accepted before the spill committed     189
  //   waiting cycles before the drain starts            4
  //   writes left in W4 and W5, 6 + 22 + 1 each        58
  //   forced write-back of the word, 6 + 7 + 1         14
  //   four side-table accesses, 10 + 1 each            44
  //   D2 to D4 and the response register                6
  //   total                                           315
  // The rewrites keep each byte at the scale that the stream's first writes
  // gave it, so the whole beat is checked. The stream runs far past the bound.
  task automatic dma_spill_rewritten_word();
    int token;
    int exponent [8];
    token = 2 * int'($urandom_range(7, 0));
    wait_idle(20);
    for (int index = 0; index < 8; index++) begin
      exponent[index] = fresh_exponent(20, token + index / 4, index % 4);
    end
    dma_response_bound = DRAIN_DMA_BOUND;
    dma_slowest        = 0;
    fork
      begin
        for (int index = 0; index < 640; index++) begin
          push_write(20, token + (index % 8) / 4, index % 4, scaled_group(exponent[index % 8]));
          push_read(20, 16 + 2 * (index % 4) + int'($urandom_range(1, 0)), 4 + int'($urandom_range(1, 0)));
          @(posedge clk);
        end
      end
      begin
        wait_cycles(60);
        push_dma(1'b0, 2, 128 + token / 4, random_bits256());
      end
    join
    wait_idle(0);
    dma_response_bound = 0;
    note($sformatf("scale spill of a rewritten word answered in %0d cycles", dma_slowest));
  endtask

  // A scale spill beside a write held in W3 whose scale word is already in
  // the prefetch register. Reads of one value word of page 1 take bank 4 in
  // every cycle and never the side table, so write a (group 4) loses its
  // bank in W4 for six cycles and holds write c in W3. Word c is fetched
  // early from W2 while the spill waits for a response buffer credit, and
  // the merge unit then makes no side-table request while c waits, because
  // c's word is in PF and a's word is clean in MR. The credit returns at a
  // chosen edge after a's acceptance, so the spill's four accesses fall in
  // that wait. Its response must come at the same edge as in a run whose
  // write c hits MR instead.
  task automatic dma_beside_prefetched_write();
    int unsigned answered [2];
    map_page(24, 0, 0, 1'b1);
    map_page(25, 0, 1, 1'b1);
    push_write(25, 0, 4, mixed_group());
    push_write(25, 1, 4, mixed_group());
    wait_idle(20);
    for (int round = 0; round < 8; round++) begin
      for (int variant = 0; variant < 2; variant++) begin
        // Word of a clean in MR, the read value register on page 1's word
        push_write(24, 0, 4, mixed_group());
        wait_idle(30);
        push_read(25, 0, 4);
        wait_idle(4);

        // Five responses held back fill the response register and buffer
        dma_ready_edge = 32'hFFFF_FFFF;
        for (int beat = 0; beat < 5; beat++) begin
          push_dma(1'b0, 5, 8 * beat + beat % 4, random_bits256());
        end
        push_dma(1'b0, 5, 128 + round % 4, random_bits256());
        do begin
          @(posedge clk);
        end while (dma_queue.size() > 0 || dma_req_valid);
        wait_cycles(12);

        for (int index = 0; index < 24; index++) begin
          push_read(25, index % 2, 4);
        end
        wait_cycles(6);
        ready_offset = 4 + round % 4;
        ready_armed  = 1'b1;
        push_write(24, 0, 4, mixed_group());
        if (variant == 0) begin
          push_write(24, 1, 5, mixed_group());
        end else begin
          push_write(24, 2 + 2 * (round % 7), 1, mixed_group());
        end
        wait_idle(0);
        answered[variant] = dma_last_edge - armed_write_edge;
        dma_ready_edge    = 0;
      end
      if (answered[1] != answered[0]) begin
        fail($sformatf("scale spill beside a write whose word is prefetched answered %0d cycles after the write, %0d %s",
                       answered[1], answered[0], $sformatf("when the write hits MR (credit at +%0d)", 4 + round % 4)));
      end
    end
  endtask

  task automatic test_dma();
    int          token;
    int          group;
    int          word;
    logic [31:0] holds;

    map_page(20, 0, 2, 1'b1);
    map_page(20, 1, 3, 1'b1);
    clear_registers();

    // Port-written page spilled
    write_tokens(20, 0, 16);
    wait_idle(20);
    check_pages_by_spill(2, 1);

    // Spill right behind the writes of its groups
    for (int round = 0; round < 40; round++) begin
      token = (round < 4) ? 15 : int'($urandom_range(15, 0));
      group = (round < 4) ? 7 : int'($urandom_range(7, 0));
      if (round % 4 == 1) begin
        for (int index = 0; index < 8; index++) begin
          push_write(20, token, index, mixed_group());
        end
      end else begin
        push_write(20, token, group, mixed_group());
      end
      wait_writes_accepted();
      if (round % 4 == 1) begin
        for (int index = 7; index >= 0; index--) begin
          push_dma(1'b0, 2, 8 * token + index, random_bits256());
        end
        push_dma(1'b0, 2, 128 + (2 * (token / 2)) / 4, random_bits256());
        push_dma(1'b0, 2, 128 + (2 * (token / 2) + 1) / 4, random_bits256());
      end else begin
        push_dma(1'b0, 2, 128 + (2 * (token / 2) + group / 4) / 4, random_bits256());
        push_dma(1'b0, 2, 8 * token + group, random_bits256());
      end
      wait_idle(0);
    end
    wait_idle(10);

    // Scale fill right behind writes to the same words
    for (int round = 0; round < 16; round++) begin
      token = int'($urandom_range(15, 0));
      for (int index = 0; index < 4; index++) begin
        push_write(20, token, index, mixed_group());
      end
      wait_writes_accepted();
      push_dma(1'b1, 2, 128 + (2 * (token / 2)) / 4, random_scale_beat(0));
      wait_idle(0);
      for (int index = 0; index < 4; index++) begin
        push_read(20, token, index);
      end
      wait_idle(0);
    end
    // Scale spill or fill of a word that the write port keeps dirty, with
    // reads of another page taking the side table. The DMA access waits for
    // the word, and the write stream stops at W4 until MR has let it go.
    for (int round = 0; round < 6; round++) begin
      token = 2 * int'($urandom_range(7, 0));
      fork
        begin
          for (int index = 0; index < 48; index++) begin
            push_write(20, token + (index % 8) / 4, index % 4, mixed_group());
            push_read(20, 16 + int'($urandom_range(15, 0)), int'($urandom_range(7, 0)));
            @(posedge clk);
          end
        end
        begin
          wait_cycles(int'($urandom_range(24, 8)));
          push_dma(1'(round % 2), 2, 128 + token / 4, random_scale_beat(0));
        end
      join
      wait_idle(0);
      for (int index = 0; index < 4; index++) begin
        push_read(20, token, index);
        push_read(20, token + 1, index);
      end
      wait_idle(0);
    end
    dma_spill_rewritten_word();
    exact_reads_begin();
    read_tokens(20, 0, 16);
    exact_reads_end();

    // Remap, refill the page through the DMA and read it on another sequence
    map_page(20, 0, 4, 1'b1);
    map_page(20, 1, 3, 1'b0);
    dma_ready_percent = 60;
    fill_page(2, 12);
    wait_idle(4);
    map_page(21, 3, 2, 1'b1);
    exact_reads_begin();
    read_tokens(21, 48, 16);
    exact_reads_end();
    check_pages_by_spill(2, 1);
    fill_page(2, 0);
    for (int beat = 0; beat < 64; beat++) begin
      push_dma(1'b1, 2, int'($urandom_range(127, 0)), random_fp8_group(20));
    end
    dma_ready_percent = 100;
    exact_reads_begin();
    read_tokens(21, 48, 16);
    exact_reads_end();

    // Unmapped pages on both ports
    for (int index = 0; index < 10; index++) begin
      push_write(20, 16 + int'($urandom_range(15, 0)), int'($urandom_range(7, 0)), mixed_group());
      push_read(20, 16 + int'($urandom_range(15, 0)), int'($urandom_range(7, 0)));
      push_read(21, 48 + int'($urandom_range(15, 0)), int'($urandom_range(7, 0)));
    end
    wait_idle(20);
    check_registers();
    dma_behind_dropped_writes();
    check_registers();

    // Out of range beats and pages, in order with good requests
    push_dma(1'b0, 2, 131, '0);
    push_dma(1'b0, 2, 132, '0);
    push_dma(1'b1, 2, 132, random_bits256());
    push_dma(1'b1, 2, 255, random_bits256());
    push_dma(1'b0, 2, 128, '0);
    if (num_pages < 16) begin
      push_dma(1'b0, num_pages, 0, '0);
      push_dma(1'b1, num_pages, 5, random_bits256());
      push_dma(1'b0, num_pages - 1, 0, '0);
    end
    for (int index = 0; index < 40; index++) begin
      if (percent(40)) begin
        push_dma(1'($urandom), 2, int'($urandom_range(255, 132)), random_bits256());
      end else if (num_pages < 16 && percent(30)) begin
        push_dma(1'($urandom), int'($urandom_range(15, num_pages)), int'($urandom_range(131, 0)), random_bits256());
      end else begin
        push_dma(1'b0, 2, int'($urandom_range(131, 0)), random_bits256());
      end
    end
    wait_idle(10);
    check_registers();
    dma_beside_prefetched_write();
    check_registers();
    apb_read(ADDR_HOLDS, holds, 1'b0);
    note($sformatf("write pipeline held %0d cycles", holds));
  endtask

  // ==========================================================================
  // Test: APB register map and block table access under read traffic
  // ==========================================================================

  task automatic test_apb();
    logic [31:0] value;
    int          word;
    int          slowest;

    check_identity();

    // Counters and flags from one event of each kind
    map_page(30, 0, 0, 1'b1);
    map_page(31, 0, 1, 1'b1);
    map_page(30, 1, 9, 1'b0);
    clear_registers();
    write_tokens(30, 0, 4);
    write_tokens(31, 0, 4);
    wait_idle(20);
    push_write(30, 16, 3, mixed_group());
    wait_idle(20);
    check_registers();
    push_read(30, 17, 2);
    wait_idle(20);
    check_registers();
    push_dma(1'b0, 3, 200, '0);
    wait_idle(20);
    check_registers();
    apb_write(ADDR_FLAGS, 32'h0000_0001, 1'b0);
    expect_flags[0] = 1'b0;
    check_registers();
    apb_write(ADDR_FLAGS, 32'h0000_0004, 1'b0);
    expect_flags[2] = 1'b0;
    check_registers();
    apb_write(ADDR_DROPPED, 32'h0000_0005, 1'b0);
    expect_dropped = 0;
    check_registers();
    for (int index = 0; index < 3; index++) begin
      push_write(30, 16 + index, index, mixed_group());
      push_read(30, 20 + index, index);
    end
    wait_idle(20);
    check_registers();
    clear_registers();

    // Addresses outside the map
    table_check(4 * 30);
    for (int index = 0; index < 8; index++) begin
      case (index)
        0:       word = 12'h418;
        1:       word = 12'h41C;
        2:       word = 12'h420;
        3:       word = 12'h500;
        4:       word = 12'h7FC;
        5:       word = 12'h800;
        6:       word = 12'hA00;
        default: word = 12'hFFC;
      endcase
      apb_local(1'b0, 12'(word), 1'b1);
      apb_local(1'b1, 12'(word), 1'b1);
      apb_local(1'b0, 12'(word & 12'h3FC) | 12'($urandom_range(3, 1)), 1'b1);
    end
    apb_local(1'b1, ADDR_ID, 1'b1);
    apb_local(1'b1, ADDR_FLAGS | 12'h2, 1'b1);
    apb_local(1'b0, 12'h001, 1'b1);
    apb_local(1'b0, ADDR_ID, 1'b0);
    check_registers();
    table_check(4 * 30);
    table_check(4 * 31);

    // Refused entries, possible only below eight banks
    if (num_pages < 16) begin
      table_write(4 * 40, 32'h0081_0283);
      table_write(4 * 40, {8'h00, 8'h80 | 8'(num_pages), 8'h00, 8'h81});
      table_check(4 * 40);
      table_write(4 * 40, {8'h8F, 8'h00, 8'h00, 8'h00});
      table_check(4 * 40);
      check_registers();
      clear_registers();
    end

    // Block table writes and reads against reads that miss their translation
    slowest = 0;
    feeding = 1'b1;
    fork
      begin
        int index;
        index = 0;
        while (feeding) begin
          if (read_queue.size() < 2) begin
            push_read(30 + index % 2, int'($urandom_range(3, 0)), int'($urandom_range(7, 0)));
            index++;
          end
          @(posedge clk);
        end
      end
      begin
        for (int access = 0; access < 40; access++) begin
          word = 4 * int'($urandom_range(63, 32)) + int'($urandom_range(3, 0));
          case (access % 4)
            0: begin
              table_write(word, {4{1'($urandom), 3'b000, 4'($urandom_range(num_pages - 1, 0))}});
            end
            1: begin
              if (table_known[word]) begin
                table_check(word);
              end else begin
                apb_read(12'(4 * word), value, 1'b0);
              end
            end
            2: begin
              table_write(4 * 30, table_word[4 * 30]);
            end
            default: begin
              apb_check(ADDR_ID, {16'h4B56, 8'h01, 4'h0, 4'(num_banks)});
            end
          endcase
          if (apb_last_wait > slowest) begin
            slowest = apb_last_wait;
          end
        end
        feeding = 1'b0;
      end
    join
    wait_idle(20);
    note($sformatf("slowest APB access under read traffic waited %0d cycles", slowest));

    // Accesses back to back, so each starts before the last acknowledge falls
    apb_burst(4 * 30, 4 * 31, 12, 1'b0);
    wait_idle(20);

    // Writes that miss their translation against block table traffic
    feeding = 1'b1;
    fork
      begin
        int index;
        index = 0;
        while (feeding) begin
          if (write_queue.size() < 2) begin
            push_write(30 + index % 2, int'($urandom_range(3, 0)), int'($urandom_range(7, 0)), mixed_group());
            push_read(31 - index % 2, int'($urandom_range(3, 0)), int'($urandom_range(7, 0)));
            index++;
          end
          @(posedge clk);
        end
      end
      begin
        for (int access = 0; access < 12; access++) begin
          table_write(4 * 31, table_word[4 * 31]);
          table_check(4 * 30);
        end
        feeding = 1'b0;
      end
    join
    exact_reads_begin();
    read_tokens(30, 0, 4);
    read_tokens(31, 0, 4);
    exact_reads_end();

    // Token-order writes across page changes, while reads of four logical
    // pages in turn (three unmapped) miss their translation in every cycle
    // and block table accesses run back to back. The block table is free
    // only in the gaps that the APB accesses win, so the next page's entry
    // must not be read ahead in those.
    map_page(31, 1, 2, 1'b1);
    feeding = 1'b1;
    fork
      begin
        int index;
        int read_index;
        index      = 0;
        read_index = 0;
        while (feeding) begin
          if (write_queue.size() < 2) begin
            push_write(31, (index / 8) % 32, index % 8, mixed_group());
            index++;
          end
          while (read_queue.size() < 2) begin
            push_read(30, 16 * (read_index % 4) + int'($urandom_range(15, 0)), int'($urandom_range(7, 0)));
            read_index++;
          end
          @(posedge clk);
        end
      end
      begin
        apb_burst(4 * 30, 4 * 31, 60, 1'b0);
        feeding = 1'b0;
      end
    join
    exact_reads_begin();
    read_tokens(31, 0, 32);
    exact_reads_end();

    // An access that the master abandons before its acknowledge, then
    // another, which must get its own data
    for (int round = 0; round < 4; round++) begin
      logic [31:0] value;
      logic        slave_error;
      while (apb_busy) begin
        @(posedge apb_clk);
      end
      apb_busy = 1'b1;
      @(posedge apb_clk);
      #1;
      apb_psel    = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite  = 1'b0;
      apb_paddr   = 12'(16 * 30);
      @(posedge apb_clk);
      #1;
      apb_penable = 1'b1;
      repeat (round) @(posedge apb_clk);
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
      apb_busy    = 1'b0;
      apb_access(1'b0, 12'(16 * 31), 32'h0, value, slave_error, APB_CUT_LIMIT);
      if (slave_error || value !== table_word[4 * 31]) begin
        fail($sformatf("APB read after an abandoned access gave %08h error %0b, expected %08h",
                       value, slave_error, table_word[4 * 31]));
      end
    end
    check_registers();
  endtask

  // ==========================================================================
  // Test: core reset alone in mid-traffic
  // ==========================================================================

  // One request of each kind for the core reset traffic
  int alternate_step;
  int read_step;

  function automatic void reset_write(input int round, input int hot_token, input int index);
    int token;
    int group;
    case (round)
      0: begin
        push_write(7, (index / 8) % 32, index % 8, mixed_group());
      end
      1: begin
        push_write(7, (index / 8) % 32, 0, mixed_group());
      end
      2: begin
        push_write(7, hot_token + (index % 7 + 1) / 4, (index % 7 + 1) % 4, mixed_group());
      end
      default: begin
        // Key and value words of one token pair in turn, all sixteen groups
        // with new scales first, then groups 0 and 4 of both tokens
        if (alternate_step < 16) begin
          token = hot_token + alternate_step / 8;
          group = 4 * (alternate_step % 2) + (alternate_step % 8) / 2;
          push_write(7, token, group, fresh_group(7, token, group));
        end else begin
          push_write(7, hot_token + (alternate_step % 4) / 2, 4 * (alternate_step % 2), mixed_group());
        end
        alternate_step++;
      end
    endcase
  endfunction

  // Round 3 reads four key words of another page in turn, so that every
  // read fetches its scale word
  function automatic void reset_read(input int round);
    if (round == 3) begin
      push_read(8, 2 * (read_step % 4) + int'($urandom_range(1, 0)), 1 + int'($urandom_range(2, 0)));
      read_step++;
    end else begin
      push_read(8, int'($urandom_range(31, 0)), (round == 1) ? 0 : int'($urandom_range(7, 0)));
    end
  endfunction

  // Round 3 keeps the DMA off the side table, since a scale beat that
  // drains the write pipeline leaves gaps in which both words are written back
  function automatic void reset_dma(input int round);
    push_dma(1'($urandom), 6, int'($urandom_range((round == 3) ? 127 : 131, 0)), random_fp8_group(5));
  endfunction

  // An APB block table access that a core reset meets. It completes with
  // pslverr, or normally if it was done before the reset, and a write may or
  // may not have taken effect.
  int cut_wait;
  bit cut_error;

  task automatic apb_across_reset(input bit write, input int word, input logic [31:0] value);
    logic [31:0] read_data;
    logic        slave_error;
    logic [31:0] old_value;
    old_value = table_word[word];
    apb_access(write, 12'(4 * word), value, read_data, slave_error, APB_CUT_LIMIT);
    cut_wait  = apb_last_wait;
    cut_error = slave_error;
    if (slave_error && read_data !== 32'h0) begin
      fail($sformatf("APB error response across a core reset with prdata %08h", read_data));
    end
    if (!slave_error && !write && read_data !== old_value) begin
      fail($sformatf("APB read of block table word %0d across a core reset gave %08h, expected %08h",
                     word, read_data, old_value));
    end
    if (write) begin
      repeat (4) @(posedge apb_clk);
      apb_read(12'(4 * word), read_data, 1'b0);
      if (read_data !== old_value && read_data !== value) begin
        fail($sformatf("block table word %0d is %08h after a write cut by a core reset, expected %08h or %08h",
                       word, read_data, old_value, value));
      end
      table_word[word] = read_data;
    end
  endtask

  task automatic test_core_reset();
    int hot_token;
    int index;

    map_page(7, 0, 0, 1'b1);
    map_page(7, 1, 1, 1'b1);
    map_page(8, 0, 2, 1'b1);
    map_page(8, 1, 3, 1'b1);
    write_tokens(7, 0, 32);
    write_tokens(8, 0, 32);
    wait_idle(20);
    fill_page(6, 5);
    wait_idle(4);
    table_write(4 * 28, 32'h0000_8180);
    clear_registers();

    for (int round = 0; round < 4; round++) begin
      // Round 2 writes one key scale byte once, then keeps the other seven
      // bytes of its word merging into MR until the reset. Only the forced
      // write-back of MR can then store that byte before the reset. Round 3
      // writes the key and value words of one token pair in turn while the
      // reads take the side table, so the two words swap between MR and WB
      // at every merge. Their dirty age must move with them, or neither is
      // forced out and the reset loses bytes merged long before its window.
      hot_token      = 2 * int'($urandom_range(15, 0));
      alternate_step = 0;
      read_step      = 0;
      if (round == 2) begin
        push_write(7, hot_token, 0, mixed_group());
        wait_writes_accepted();
      end

      // Traffic on every port, round 1 with reads and writes all on bank 0
      rsp_ready_percent = 80;
      dma_ready_percent = 80;
      feeding = 1'b1;
      index = 0;
      fork
        begin
          while (feeding) begin
            if (write_queue.size() < 2) begin
              reset_write(round, hot_token, index);
            end
            if (read_queue.size() < 2) begin
              reset_read(round);
            end
            if (dma_queue.size() < 2) begin
              reset_dma(round);
            end
            if (index % 37 == 5) begin
              push_write(8, 48 + int'($urandom_range(3, 0)), 0, mixed_group());
            end
            index++;
            @(posedge clk);
          end
        end
        begin
          wait_cycles(300 + int'($urandom_range(40, 0)));

          // Block table accesses with the core as the reset begins, back to
          // back in round 2
          fork
            if (round == 2) begin
              apb_burst(4 * 7, 4 * 8, 8, 1'b1);
            end else begin
              apb_across_reset(1'b0, 4 * (7 + round % 2), 32'h0);
            end
          join_none
          wait_cycles((round == 2) ? int'($urandom_range(200, 60)) : int'($urandom_range(40, 15)));

          // Reset between edges, in a cycle with every valid high
          do begin
            @(posedge clk);
            #(period_ns * (0.3 + 0.05 * round));
          end while (!wr_valid || !rd_req_valid || !dma_req_valid);
          rst_n   = 1'b0;
          feeding = 1'b0;
        end
      join

      // Requests wait on every port until after the release, beyond the
      // transfers that may still take place up to A3
      while (write_queue.size() < 6) begin
        index++;
        reset_write(round, hot_token, index);
      end
      while (read_queue.size() < 6) begin
        reset_read(round);
      end
      while (dma_queue.size() < 6) begin
        reset_dma(round);
      end

      // APB during the core reset
      wait_cycles(40);
      apb_check(ADDR_ID, {16'h4B56, 8'h01, 4'h0, 4'(num_banks)});
      apb_local(1'b0, 12'(4 * 28), 1'b1);
      apb_local(1'b1, 12'(4 * 28), 1'b1);
      apb_local(1'b0, ADDR_DROPPED, 1'b1);
      apb_local(1'b1, ADDR_HOLDS, 1'b1);
      apb_local(1'b0, ADDR_FLAGS, 1'b1);
      apb_local(1'b0, ADDR_ID, 1'b0);
      wait_cycles(10);

      // Release with the requests held since the reset began
      if (!wr_valid || !rd_req_valid || !dma_req_valid) begin
        fail($sformatf("requests not held through the core reset: valid %b%b%b",
                       wr_valid, rd_req_valid, dma_req_valid));
      end
      wait_cycles(2);
      #(period_ns * 0.6);
      rst_n = 1'b1;
      wait_idle(40);
      rsp_ready_percent = 100;
      dma_ready_percent = 100;

      // Every group older than the loss window, the DMA page and the counters
      exact_reads_begin();
      read_tokens(7, 0, 32);
      read_tokens(8, 0, 32);
      exact_reads_end();
      check_pages_by_spill(6, 1);
      wait_cycles(60);
      check_registers();
      table_check(4 * 7);
      table_check(4 * 8);
    end

    // The shortest core reset, five edges, during a block table write that
    // the APB side may not see in reset. The access then ends by its timeout.
    // In round 2 the reset falls 2.6 ns before the first access edge, so the
    // core logic resets before it can answer, while the reset state of the
    // core (A3 to B6) lies between two APB edges.
    for (int round = 0; round < 3; round++) begin
      fork
        apb_across_reset(1'b1, 4 * 28, (round == 1) ? 32'h0000_8281 : 32'h0083_0082);
        begin
          if (round == 2) begin
            @(posedge apb_psel);
            #(2.0 * APB_HALF_NS - 3.6);
          end else begin
            wait_cycles(int'($urandom_range(40, 12)) + 20 * round);
            #(period_ns * 0.4);
          end
          rst_n = 1'b0;
          wait_cycles(5);
          #(period_ns * 0.4);
          rst_n = 1'b1;
        end
      join

      // An access that lost its acknowledge ends only by the timeout of 15
      // cycles. The APB side answers at once when it sees the reset.
      note($sformatf("access cut by a short core reset: pslverr %0b after %0d wait states", cut_error, cut_wait));
      if (cut_error && cut_wait > APB_WAIT_LIMIT && cut_wait < 15) begin
        fail($sformatf("access that lost its acknowledge ended after %0d wait states, before the timeout of 15",
                       cut_wait));
      end
      if (round == 2 && !(cut_error && cut_wait >= 15)) begin
        fail($sformatf("access cut before the core answered: pslverr %0b after %0d wait states, expected the timeout",
                       cut_error, cut_wait));
      end
      wait_idle(20);
      exact_reads_begin();
      read_tokens(7, 0, 2);
      read_tokens(8, 0, 2);
      exact_reads_end();
      check_registers();
    end

    // A core reset that the APB side sees while a back-to-back access still
    // waits for the acknowledge of the one before to fall. The first access
    // completes at the edge after apb_pready rises and the second starts in
    // the next cycle. The reset falls 2 ns after apb_pready rises, so its
    // synchronized state reaches the APB side in the second access's wait.
    fork
      apb_burst(4 * 7, 4 * 8, 2, 1'b1);
      begin
        @(posedge apb_pready);
        #2.0;
        rst_n = 1'b0;
        wait_cycles(20);
        #(period_ns * 0.4);
        rst_n = 1'b1;
      end
    join
    wait_idle(20);
    exact_reads_begin();
    read_tokens(7, 0, 2);
    exact_reads_end();
    check_registers();
  endtask

  // ==========================================================================
  // Test: APB reset alone in mid-access
  // ==========================================================================

  task automatic test_apb_reset();
    logic [31:0] value;
    logic        slave_error;

    map_page(50, 0, 10, 1'b1);
    map_page(51, 0, 11, 1'b1);
    table_write(4 * 13, 32'h0385_8A01);
    write_tokens(50, 0, 16);
    wait_idle(20);
    clear_registers();

    feeding = 1'b1;
    fork
      begin
        int index;
        index = 0;
        while (feeding) begin
          if (write_queue.size() < 2) begin
            push_write(51, (index / 8) % 16, index % 8, mixed_group());
          end
          if (read_queue.size() < 2) begin
            push_read(50, int'($urandom_range(15, 0)), int'($urandom_range(7, 0)));
          end
          index++;
          @(posedge clk);
        end
      end
      begin
        for (int round = 0; round < 9; round++) begin
          bit keep;
          int waited;

          // Access abandoned in its access phase, or kept up through the reset
          keep = (round % 3 == 2);
          @(posedge apb_clk);
          #1;
          apb_busy    = 1'b1;
          apb_psel    = 1'b1;
          apb_penable = 1'b0;
          apb_pwrite  = round[0] && round < 6;
          apb_paddr   = (round < 6) ? 12'(4 * 4 * 13) : ((round == 6) ? ADDR_ID : ADDR_READERR);
          apb_pwdata  = table_word[4 * 13];
          @(posedge apb_clk);
          #1;
          apb_penable = 1'b1;
          repeat (round % 2) @(posedge apb_clk);
          #(2.3 + 0.7 * round);
          apb_rst_n = 1'b0;
          if (!keep) begin
            @(posedge apb_clk);
            #1;
            apb_psel    = 1'b0;
            apb_penable = 1'b0;
          end
          repeat (6) @(posedge apb_clk);
          #(1.1 + 0.9 * round);
          apb_rst_n = 1'b1;

          // The kept access is served after the release
          if (keep) begin
            waited = 0;
            @(posedge apb_clk);
            #1;
            forever begin
              #(2.0 * APB_HALF_NS - 2.0);
              if (apb_pready) begin
                break;
              end
              @(posedge apb_clk);
              #1;
              waited++;
              if (waited > APB_RESET_LIMIT) begin
                fail("APB access kept through an APB reset was not served");
                break;
              end
            end
            if (apb_pslverr || (!apb_pwrite && apb_paddr == 12'(4 * 4 * 13) && apb_prdata !== table_word[4 * 13])) begin
              fail($sformatf("APB access kept through an APB reset: pslverr %b prdata %08h", apb_pslverr, apb_prdata));
            end
            @(posedge apb_clk);
            #1;
            apb_psel    = 1'b0;
            apb_penable = 1'b0;
          end
          apb_busy = 1'b0;

          // Access in the first cycle after release
          if (round % 2 == 0 || keep) begin
            apb_access(1'b0, 12'(16 * 50), 32'h0, value, slave_error, APB_RESET_LIMIT);
            if (slave_error || value !== table_word[4 * 50]) begin
              fail($sformatf("first APB read after APB reset gave %08h error %0b", value, slave_error));
            end
          end else begin
            apb_access(1'b1, 12'(4 * 4 * 13), table_word[4 * 13], value, slave_error, APB_RESET_LIMIT);
            if (slave_error) begin
              fail("first APB write after APB reset gave pslverr");
            end
          end
          table_check(4 * 50);
          table_check(4 * 51);
          apb_check(ADDR_ID, {16'h4B56, 8'h01, 4'h0, 4'(num_banks)});
        end
        feeding = 1'b0;
      end
    join
    exact_reads_begin();
    read_tokens(50, 0, 16);
    read_tokens(51, 0, 16);
    exact_reads_end();
    check_registers();
  endtask

  // ==========================================================================
  // Reference model vectors
  // ==========================================================================

  logic [1287:0] quantizer_vectors [200];
  logic [255:0]  fill_vectors      [132];
  logic [519:0]  fill_read_vectors [128];
  logic [23:0]   bank_map_vectors  [2048];

  // A vector file that is missing or short leaves unknown lines
  task automatic load_vectors();
    string bank_map_file;
    bank_map_file = $sformatf("tests/cases/bank_map_nb%0d.hex", num_banks);
    foreach (quantizer_vectors[index]) begin
      quantizer_vectors[index] = 'x;
    end
    foreach (fill_vectors[index]) begin
      fill_vectors[index] = 'x;
    end
    foreach (fill_read_vectors[index]) begin
      fill_read_vectors[index] = 'x;
    end
    foreach (bank_map_vectors[index]) begin
      bank_map_vectors[index] = 'x;
    end
    $readmemh("tests/cases/quantizer.hex", quantizer_vectors);
    $readmemh("tests/cases/dma_fill_page.hex", fill_vectors);
    $readmemh("tests/cases/dma_fill_reads.hex", fill_read_vectors);
    $readmemh(bank_map_file, bank_map_vectors, 0, 128 * num_pages - 1);
    if ($isunknown(quantizer_vectors[0]) || $isunknown(quantizer_vectors[199])) begin
      fail("tests/cases/quantizer.hex not read");
    end
    if ($isunknown(fill_vectors[0]) || $isunknown(fill_vectors[131])) begin
      fail("tests/cases/dma_fill_page.hex not read");
    end
    if ($isunknown(fill_read_vectors[0]) || $isunknown(fill_read_vectors[127])) begin
      fail("tests/cases/dma_fill_reads.hex not read");
    end
    if ($isunknown(bank_map_vectors[0]) || $isunknown(bank_map_vectors[128 * num_pages - 1])) begin
      fail($sformatf("%s not read", bank_map_file));
    end
  endtask

  // The bench's numerics and mapping against the reference model
  function automatic void check_vectors();
    logic [255:0] fp8;
    logic [7:0]   scale;
    logic [511:0] back;
    logic [23:0]  location;
    int           token;
    int           group;
    int           word;
    foreach (quantizer_vectors[index]) begin
      quantize_group(quantizer_vectors[index][1287:776], fp8, scale);
      back = rescale_group(fp8, scale);
      if (scale !== quantizer_vectors[index][775:768] || fp8 !== quantizer_vectors[index][767:512]
          || back !== quantizer_vectors[index][511:0]) begin
        fail($sformatf("bench numerics differ from quantizer vector %0d", index));
      end
    end
    for (int beat = 0; beat < 128; beat++) begin
      token = beat / 8;
      group = beat % 8;
      word  = 2 * (token / 2) + group / 4;
      scale = fill_vectors[128 + word / 4][64 * (word % 4) + 8 * (4 * (token % 2) + group % 4) +: 8];
      if (scale !== fill_read_vectors[beat][519:512]
          || rescale_group(fill_vectors[beat], scale) !== fill_read_vectors[beat][511:0]) begin
        fail($sformatf("bench rescale or scale layout differs from DMA read vector %0d", beat));
      end
    end
    for (int line = 0; line < 128 * num_pages; line++) begin
      location = bank_map_vectors[line];
      token    = (line / 8) % 16;
      group    = line % 8;
      if (int'(location[21:19]) != bank_of(line / 128, group)
          || int'(location[10:3]) != 16 * (line / 128) + 2 * (token / 2) + group / 4
          || int'(location[2:0]) != 4 * (token % 2) + group % 4) begin
        fail($sformatf("bench bank or scale mapping differs from bank map vector %0d", line));
      end
    end
  endfunction

  // ==========================================================================
  // Test: numeric corners
  // ==========================================================================

  task automatic test_numeric();
    logic [511:0] group;
    logic [255:0] codes;
    int           count;

    map_page(60, 0, 0, 1'b1);
    map_page(60, 1, 1, 1'b1);
    map_page(61, 0, 2, 1'b1);

    // Corner groups through the write port
    count = 0;
    for (int kind = 0; kind < 7; kind++) begin
      for (int index = 0; index < 16; index++) begin
        push_write(60, count % 32, (count / 32) % 8, random_group(kind));
        count++;
      end
    end
    for (int index = 0; index < 16; index++) begin
      for (int lane = 0; lane < 32; lane++) begin
        group[16*lane +: 16] = 16'h3F80;
      end
      case (index)
        0:  group[15:0] = 16'h3FFF;
        1:  group[15:0] = 16'h3F88;
        2:  group[15:0] = 16'h3F98;
        3:  group[15:0] = 16'h3780;
        4:  group[15:0] = 16'hB580;
        5:  group = {32{16'h0280}};
        6:  group[15:0] = 16'h7F80;
        7:  group[15:0] = 16'hFFC1;
        8:  group = {32{16'h0000}};
        9:  group = {32{16'h8000}};
        10: group = {32{16'h7F7F}};
        11: group = {32{16'h0001}};
        12: group = {16{16'h0400, 16'h8001}};
        13: group = {16{16'h0380, 16'h0001}};
        14: group = {32{16'hFF7F}};
        default: group[15:0] = 16'h7FC0;
      endcase
      push_write(60, 16 + index, index % 8, group);
    end
    exact_reads_begin();
    read_tokens(60, 0, 32);
    exact_reads_end();

    // Every FP8 code at chosen scales through a DMA fill
    for (int beat = 0; beat < 128; beat++) begin
      for (int lane = 0; lane < 32; lane++) begin
        codes[8*lane +: 8] = 8'(32 * (beat % 8) + lane);
      end
      push_dma(1'b1, 2, beat, codes);
    end
    for (int beat = 128; beat < 132; beat++) begin
      for (int lane = 0; lane < 32; lane++) begin
        case ((beat * 32 + lane) % 12)
          0:       codes[8*lane +: 8] = 8'h00;
          1:       codes[8*lane +: 8] = 8'h01;
          2:       codes[8*lane +: 8] = 8'h7F;
          3:       codes[8*lane +: 8] = 8'h80;
          4:       codes[8*lane +: 8] = 8'hFE;
          5:       codes[8*lane +: 8] = 8'hFF;
          6:       codes[8*lane +: 8] = 8'hF6;
          7:       codes[8*lane +: 8] = 8'h05;
          8:       codes[8*lane +: 8] = 8'h3C;
          9:       codes[8*lane +: 8] = 8'hE0;
          10:      codes[8*lane +: 8] = 8'h11;
          default: codes[8*lane +: 8] = 8'($urandom_range(254, 0));
        endcase
      end
      push_dma(1'b1, 2, beat, codes);
    end
    exact_reads_begin();
    read_tokens(61, 0, 16);
    exact_reads_end();

    // Exponent maximum on every lane and every level of both exponent
    // nibbles. Group k has its one largest element on lane k mod 32, with
    // the low nibble k div 32 and a high nibble that runs through all 16
    // values for each lane. The other lanes hold smaller exponents.
    map_page(59, 0, 6, 1'b1);
    map_page(59, 1, 7, 1'b1);
    map_page(59, 2, 8, 1'b1);
    map_page(59, 3, 9, 1'b1);
    for (int index = 0; index < 512; index++) begin
      int top_lane;
      int top_exponent;
      int other;
      top_lane     = index % 32;
      top_exponent = 16 * ((index / 32 + 7 * top_lane) % 16) + index / 32;
      if (top_exponent == 255) begin
        top_exponent = 254;
      end
      for (int lane = 0; lane < 32; lane++) begin
        other = top_exponent - 1 - int'($urandom_range(12, 0));
        group[16*lane +: 16] = {1'($urandom), 8'((other < 0) ? 0 : other), 7'($urandom)};
      end
      group[16*top_lane +: 16] = {1'($urandom), 8'(top_exponent), 7'($urandom)};
      push_write(59, index / 8, index % 8, group);
    end
    exact_reads_begin();
    read_tokens(59, 0, 64);
    exact_reads_end();

    // The model's corner vectors through both ports and the DMA
    load_vectors();
    check_vectors();
    map_page(62, 0, 3, 1'b1);
    map_page(62, 1, 4, 1'b1);
    map_page(63, 0, 5, 1'b1);
    foreach (quantizer_vectors[index]) begin
      push_write(62, index / 8, index % 8, quantizer_vectors[index][1287:776]);
    end
    foreach (fill_vectors[beat]) begin
      push_dma(1'b1, 5, beat, fill_vectors[beat]);
    end
    exact_reads_begin();
    read_tokens(62, 0, 25);
    read_tokens(63, 0, 16);
    exact_reads_end();
    check_pages_by_spill(0, 6);
    check_registers();
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin : watchdog
    real limit_ns;
    limit_ns = 60000.0;
    void'($value$plusargs("watchdog_ns=%f", limit_ns));
    #(limit_ns);
    fail($sformatf("watchdog: run not finished after %0.0f ns", limit_ns));
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

  initial begin : main
    test_name   = "workload";
    seed        = 1;
    max_errors  = 1;
    error_count = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    trace         = $test$plusargs("trace");
    void'($urandom(seed));

    // Inputs idle, both resets asserted
    rst_n             = 1'b0;
    apb_rst_n         = 1'b0;
    wr_valid          = 1'b0;
    rd_req_valid      = 1'b0;
    dma_req_valid     = 1'b0;
    rd_rsp_ready      = 1'b0;
    dma_rsp_ready     = 1'b0;
    apb_psel          = 1'b0;
    apb_penable       = 1'b0;
    apb_pwrite        = 1'b0;
    apb_paddr         = 12'h0;
    apb_pwdata        = 32'h0;
    scan_en           = 1'b0;
    scan_in           = 16'h0;
    judging           = 1'b0;
    expect_flags      = '0;
    expect_dropped    = 0;
    expect_read_errors = 0;
    expect_dma_errors = 0;
    holds_cleared_cycle = 0;
    settled_edge      = 0;
    exact_latency_enable = 1'b0;
    withdraw_percent  = 0;
    reads_checked     = 0;
    reads_unchecked   = 0;
    reads_exact       = 0;
    dma_checked       = 0;
    write_fired       = 1'b0;
    read_fired        = 1'b0;
    dma_fired         = 1'b0;
    stats_armed       = 1'b0;
    stats_first       = 0;
    stats_start       = 0;
    stats_writes      = 0;
    stats_reads       = 0;
    stats_latency     = 0;
    stats_read_count  = 0;
    core_low_edges    = 0;
    core_high_edges   = 0;
    core_reset_seen   = 1'b0;
    release_waiting   = 3'b000;
    core_reset_a0     = 0;
    apb_low_edges     = 0;
    apb_high_edges    = 0;
    apb_reset_seen    = 1'b0;
    read_rsp_pending  = 1'b0;
    read_rsp_last_data = '0;
    read_rsp_last_error = 1'b0;
    read_rsp_first_seen = 1'b0;
    read_last_pop     = 0;
    dma_rsp_pending   = 1'b0;
    dma_rsp_last_data = '0;
    dma_rsp_last_error = 1'b0;
    apb_last_wait     = 0;
    dma_ready_edge    = 0;
    dma_response_bound = 0;
    dma_last_edge     = 0;
    dma_slowest       = 0;
    ready_armed       = 1'b0;
    ready_offset      = 0;
    armed_write_edge  = 0;
    apb_busy          = 1'b0;
    apb_request       = 1'b0;
    apb_request_write = 1'b0;
    apb_request_address = 12'h0;
    apb_request_data  = 32'h0;
    apb_request_limit = 0;
    apb_result_data   = 32'h0;
    apb_result_error  = 1'b0;
    feeding           = 1'b0;
    num_banks         = 8;
    num_pages         = 16;
    write_gap_percent = 0;
    read_gap_percent  = 0;
    dma_gap_percent   = 0;
    rsp_ready_percent = 100;
    dma_ready_percent = 100;
    foreach (table_known[word]) begin
      table_known[word] = 1'b0;
      table_word[word]  = '0;
    end
    foreach (data_known[page, token, group]) begin
      data_known[page][token][group]  = 1'b0;
      scale_known[page][token][group] = 1'b0;
      cache_data[page][token][group]  = '0;
      cache_scale[page][token][group] = '0;
    end
    foreach (last_write_edge[index]) begin
      last_write_edge[index] = 0;
    end
    self_check_numerics();

    // Power-on reset, at least five edges of each clock
    #(80.0 * period_ns + 0.3);
    apb_rst_n = 1'b1;
    #(3.0 * period_ns);
    rst_n = 1'b1;
    wait_cycles(PORT_RELEASE_EDGE + FIRST_READY_EDGE);
    if (!wr_ready || !rd_req_ready || !dma_req_ready) begin
      fail($sformatf("readies %b%b%b not up after reset", wr_ready, rd_req_ready, dma_req_ready));
    end
    repeat (PORT_RELEASE_EDGE + 2) @(posedge apb_clk);
    check_identity();
    note($sformatf("test %s, seed %0d, %0d banks", test_name, seed, num_banks));
    clear_registers();

    case (test_name)
      "workload":   test_workload();
      "random":     test_random(3, 1500);
      "raw":        test_read_after_write();
      "contention": test_contention();
      "dma":        test_dma();
      "apb":        test_apb();
      "core_reset": test_core_reset();
      "apb_reset":  test_apb_reset();
      "numeric":    test_numeric();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    note($sformatf("reads checked %0d, unchecked %0d, at exact latency %0d, DMA responses checked %0d",
                   reads_checked, reads_unchecked, reads_exact, dma_checked));
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatches", error_count);
    end
    $finish;
  end

endmodule
