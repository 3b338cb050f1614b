// ============================================================================
// kvc_dma_port.sv
// DMA fill and spill port with response buffer
// ============================================================================

module kvc_dma_port
  import kvc_pkg::*;
#(
  parameter int NUM_BANKS = 8,
  parameter int DEPTH     = 4
) (
  input  logic                     clk,
  input  logic                     port_rst_n,
  input  logic                     logic_rst_n,
  input  logic                     scan_en,

  // DMA request port
  input  logic                     dma_req_valid,
  output logic                     dma_req_ready,
  input  logic                     dma_req_write,
  input  logic [3:0]               dma_req_page,
  input  logic [7:0]               dma_req_beat,
  input  logic [255:0]             dma_req_data,

  // DMA response port
  output logic                     dma_rsp_valid,
  input  logic                     dma_rsp_ready,
  output logic [255:0]             dma_rsp_data,
  output logic                     dma_rsp_error,

  // Write ordering
  input  logic                     write_accepted,
  input  logic                     write_merged,

  // Bank access
  output logic                     bank_request,
  output logic                     bank_write,
  output logic [2:0]               bank,
  output logic [7:0]               bank_word,
  output logic [255:0]             bank_wdata,
  input  logic                     bank_grant,
  input  logic [NUM_BANKS*256-1:0] capture_data,

  // Side-table access
  output logic                     table_request,
  output logic                     table_write,
  output logic [7:0]               table_word,
  output logic [63:0]              table_wdata,
  input  logic                     table_grant,
  input  logic                     table_wait,
  input  logic [63:0]              table_rdata,

  // Four-cycle rule and status
  output logic                     urgent,
  output logic                     block_read,
  output logic                     error_event
);

  localparam int REQUEST_WIDTH = 1 + 1 + 3 + 8 + 1 + 4 + 8 + 256;
  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH   = $clog2(DEPTH + 1);

  logic                     head_valid;
  logic                     head_ready;
  logic [REQUEST_WIDTH-1:0] head_request;
  logic                     head_write;
  logic [3:0]               head_page;
  logic [7:0]               head_beat;
  logic [255:0]             head_data;
  logic                     input_error;
  logic                     input_scale;
  logic [2:0]               input_bank;
  logic [7:0]               input_word;

  logic [3:0]               writes_accepted;
  logic [3:0]               writes_merged;
  logic [3:0]               accepted_next;
  logic                     input_fire;
  logic                     head_free;
  logic                     head_load;
  logic                     mirror_head_valid;
  logic                     mirror_tail_valid;
  logic                     head_valid_next;
  logic                     tail_valid_next;
  logic [3:0]               head_count;
  logic                     head_reached;
  logic [3:0]               tail_count;
  logic                     tail_reached;
  logic                     ordered;

  logic                     head_error;
  logic                     head_scale;
  logic [1:0]               scale_index;
  logic                     can_issue;
  logic                     access_done;
  logic                     last_access;
  logic                     lost;

  logic                     t1_valid;
  logic                     t1_push;
  logic                     t1_error;
  logic                     t1_fill;
  logic                     t1_scale;
  logic [1:0]               t1_index;
  logic [2:0]               t1_bank;
  logic                     t2_valid;
  logic                     t2_push;
  logic                     t2_error;
  logic                     t2_fill;
  logic                     t2_scale;
  logic [1:0]               t2_index;
  logic [2:0]               t2_bank;
  logic                     t3_push;
  logic                     t3_error;
  logic                     t3_fill;
  logic                     t3_scale;
  logic [2:0]               t3_bank;
  logic [3:0]               assembly_clk;
  logic [255:0]             assembly;
  logic [255:0]             t3_bank_data;
  logic [255:0]             t3_data;

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   count;
  logic [COUNT_WIDTH-1:0]   credits;
  logic [COUNT_WIDTH-1:0]   credits_next;
  logic                     credit_ok;
  logic [255:0]             entry_data  [DEPTH];
  logic [DEPTH-1:0]         entry_error;
  logic [DEPTH-1:0]         entry_clk;
  logic                     pop;

  // ==========================================================================
  // Beat decode
  // ==========================================================================

  // The beat is decoded before the skid buffer, so bank arbitration starts
  // from registers
  assign input_error = ~page_in_range(NUM_BANKS, dma_req_page) | (dma_req_beat >= 8'd132);
  assign input_scale = dma_req_beat[7];
  assign input_bank  = bank_of(NUM_BANKS, dma_req_page, dma_req_beat[2:0]);
  assign input_word  = word_of(NUM_BANKS, dma_req_page, dma_req_beat[6:3], dma_req_beat[2:0]);

  // ==========================================================================
  // Request skid buffer
  // ==========================================================================

  // The buffer's output register is the request being served
  kvc_skid_buffer #(
    .WIDTH (REQUEST_WIDTH)
  ) u_skid (
    .clk       (clk),
    .rst_n     (port_rst_n),
    .scan_en   (scan_en),
    .in_valid  (dma_req_valid),
    .in_ready  (dma_req_ready),
    .in_data   ({input_error, input_scale, input_bank, input_word,
                  dma_req_write, dma_req_page, dma_req_beat, dma_req_data}),
    .out_valid (head_valid),
    .out_ready (head_ready),
    .out_data  (head_request)
  );

  assign head_error = head_request[281];
  assign head_scale = head_request[280];
  assign bank       = head_request[277 +: 3];
  assign bank_word  = head_request[269 +: 8];
  assign head_write = head_request[268];
  assign head_page  = head_request[264 +: 4];
  assign head_beat  = head_request[256 +: 8];
  assign head_data  = head_request[255:0];

  // ==========================================================================
  // Write ordering
  // ==========================================================================

  // Each request records the count of writes accepted up to its own edge and
  // waits until that many writes have merged. The merged count passes every
  // value on its way, so a sticky flag per entry keeps the four-bit counts
  // exact however long the request waits.
  assign accepted_next = writes_accepted + 4'(write_accepted);

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      writes_accepted <= 4'd0;
      writes_merged   <= 4'd0;
    end else begin
      writes_accepted <= accepted_next;
      writes_merged   <= writes_merged + 4'(write_merged);
    end
  end

  assign input_fire      = dma_req_valid & dma_req_ready;
  assign head_free       = ~mirror_head_valid | head_ready;
  assign head_load       = head_free & (mirror_tail_valid | dma_req_valid);
  assign head_valid_next = head_free ? (mirror_tail_valid | input_fire) : 1'b1;
  assign tail_valid_next = mirror_tail_valid ? ~head_free : (input_fire & ~head_free);

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      mirror_head_valid <= 1'b0;
      mirror_tail_valid <= 1'b0;
    end else begin
      mirror_head_valid <= head_valid_next;
      mirror_tail_valid <= tail_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_count   <= mirror_tail_valid ? tail_count : accepted_next;
      head_reached <= mirror_tail_valid & (tail_reached | (writes_merged == tail_count));
    end else begin
      head_reached <= head_reached | (writes_merged == head_count);
    end
  end

  always_ff @(posedge clk) begin
    if (input_fire) begin
      tail_count   <= accepted_next;
      tail_reached <= 1'b0;
    end else begin
      tail_reached <= tail_reached | (writes_merged == tail_count);
    end
  end

  assign ordered = head_reached | (writes_merged == head_count);

  // ==========================================================================
  // Access fields
  // ==========================================================================

  assign bank_write  = head_write;
  assign bank_wdata  = head_data;
  assign table_word  = {head_page, head_beat[1:0], scale_index};
  assign table_write = head_write;
  assign table_wdata = head_data[64*scale_index +: 64];

  // ==========================================================================
  // Issue
  // ==========================================================================

  // A scale beat makes four side-table accesses, one word each
  assign can_issue     = head_valid & ordered & credit_ok;
  assign bank_request  = can_issue & ~head_error & ~head_scale;
  assign table_request = can_issue & ~head_error & head_scale;
  assign last_access   = head_error | ~head_scale | (scale_index == 2'd3);

  always_comb begin
    if (head_error) begin
      access_done = can_issue;
    end else if (head_scale) begin
      access_done = table_grant;
    end else begin
      access_done = bank_grant;
    end
  end

  assign head_ready = access_done & last_access;

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      scale_index <= 2'd0;
    end else if (access_done & head_scale & ~head_error) begin
      scale_index <= scale_index + 2'd1;
    end
  end

  assign lost = (bank_request & ~bank_grant) | (table_request & ~table_grant & ~table_wait);

  kvc_wait_counter u_wait (
    .clk        (clk),
    .rst_n      (logic_rst_n),
    .lost       (lost),
    .urgent     (urgent),
    .block_read (block_read)
  );

  // ==========================================================================
  // Access tracking, T1 channel, T2 macro output, T3 response
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      t1_valid <= 1'b0;
      t2_valid <= 1'b0;
      t3_push  <= 1'b0;
    end else begin
      t1_valid <= access_done;
      t2_valid <= t1_valid;
      t3_push  <= t2_valid & t2_push;
    end
  end

  always_ff @(posedge clk) begin
    t1_push  <= head_ready;
    t1_error <= head_error;
    t1_fill  <= head_write;
    t1_scale <= head_scale;
    t1_index <= scale_index;
    t1_bank  <= bank;
    t2_push  <= t1_push;
    t2_error <= t1_error;
    t2_fill  <= t1_fill;
    t2_scale <= t1_scale;
    t2_index <= t1_index;
    t2_bank  <= t1_bank;
    t3_error <= t2_error;
    t3_fill  <= t2_fill;
    t3_scale <= t2_scale;
    t3_bank  <= t2_bank;
  end

  // Scale words of a spill, one per access
  for (genvar slice = 0; slice < 4; slice++) begin : g_assembly
    kvc_clock_gate u_gate (
      .clk         (clk),
      .enable      (t2_valid & t2_scale & ~t2_fill & ~t2_error & (t2_index == 2'(slice))),
      .test_enable (scan_en),
      .gated_clk   (assembly_clk[slice])
    );

    logic [63:0] word_q;

    always_ff @(posedge assembly_clk[slice]) begin
      word_q <= table_rdata;
    end

    assign assembly[64*slice +: 64] = word_q;
  end

  always_comb begin
    t3_bank_data = capture_data[255:0];
    for (int index = 1; index < NUM_BANKS; index++) begin
      if (t3_bank == 3'(index)) begin
        t3_bank_data = capture_data[index*256 +: 256];
      end
    end
  end

  always_comb begin
    if (t3_error || t3_fill) begin
      t3_data = 256'd0;
    end else if (t3_scale) begin
      t3_data = assembly;
    end else begin
      t3_data = t3_bank_data;
    end
  end

  assign error_event = t3_push & t3_error;

  // ==========================================================================
  // Response buffer
  // ==========================================================================

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    kvc_clock_gate u_gate (
      .clk         (clk),
      .enable      (t3_push & (write_pointer == POINTER_WIDTH'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    logic [255:0] data_q;
    logic         error_q;

    always_ff @(posedge entry_clk[entry]) begin
      data_q  <= t3_data;
      error_q <= t3_error;
    end

    assign entry_data[entry]  = data_q;
    assign entry_error[entry] = error_q;
  end

  // dma_rsp_ready drives the pop directly
  assign pop = (count != '0) & (~dma_rsp_valid | dma_rsp_ready);

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (t3_push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + COUNT_WIDTH'(t3_push) - COUNT_WIDTH'(pop);
    end
  end

  // One credit per entry, taken as a request completes its last access
  assign credits_next = credits - COUNT_WIDTH'(head_ready) + COUNT_WIDTH'(pop);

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
  // Response register
  // ==========================================================================

  // dma_rsp_ready reaches this register as a load enable, not through a
  // clock gate, whose early clock would take most of the port's budget
  always_ff @(posedge clk) begin
    if (pop) begin
      dma_rsp_data  <= entry_data[read_pointer];
      dma_rsp_error <= entry_error[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      dma_rsp_valid <= 1'b0;
    end else begin
      dma_rsp_valid <= pop | (dma_rsp_valid & ~dma_rsp_ready);
    end
  end

endmodule
