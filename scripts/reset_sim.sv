// ============================================================================
// reset_sim.sv
// Four-state reset check of the gate-level netlist
// ============================================================================

`timescale 1ps / 1ps

`ifndef RESET_SIM_TOP
`define RESET_SIM_TOP pongola_kvc
`endif

module reset_sim #(
  parameter logic [7:0] DMA_BEAT = 8'd0
);

  // --------------------------------------------------------------------------
  // Timing
  // --------------------------------------------------------------------------
  localparam int CORE_PERIOD   = 889;
  localparam int APB_PERIOD    = 10000;
  localparam int RESET_TIME    = 12 * APB_PERIOD + 300;
  localparam int END_TIME      = RESET_TIME + 20 * APB_PERIOD;

  // Outputs are judged once each reset has been held for this many of its
  // own edges, which covers the reset synchronizer and a few stages behind it
  localparam int CORE_SETTLE   = 32;
  localparam int APB_SETTLE    = 8;

  // --------------------------------------------------------------------------
  // Ports, idle inputs
  // --------------------------------------------------------------------------
  logic         clk           = 1'b0;
  logic         rst_n         = 1'b0;
  logic         wr_valid      = 1'b0;
  logic         wr_ready;
  logic [511:0] wr_data       = '0;
  logic [5:0]   wr_seq        = '0;
  logic [7:0]   wr_token      = '0;
  logic [2:0]   wr_group      = '0;
  logic         rd_req_valid  = 1'b0;
  logic         rd_req_ready;
  logic [5:0]   rd_req_seq    = '0;
  logic [7:0]   rd_req_token  = '0;
  logic [2:0]   rd_req_group  = '0;
  logic         rd_rsp_valid;
  logic         rd_rsp_ready  = 1'b1;
  logic [511:0] rd_rsp_data;
  logic         rd_rsp_error;
  logic         dma_req_valid = 1'b0;
  logic         dma_req_ready;
  logic         dma_req_write = 1'b0;
  logic [3:0]   dma_req_page  = '0;
  logic [7:0]   dma_req_beat  = '0;
  logic [255:0] dma_req_data  = '0;
  logic         dma_rsp_valid;
  logic         dma_rsp_ready = 1'b1;
  logic [255:0] dma_rsp_data;
  logic         dma_rsp_error;
  logic         apb_clk       = 1'b0;
  logic         apb_rst_n     = 1'b0;
  logic         apb_psel      = 1'b0;
  logic         apb_penable   = 1'b0;
  logic         apb_pwrite    = 1'b0;
  logic [11:0]  apb_paddr     = '0;
  logic [31:0]  apb_pwdata    = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en       = 1'b0;
  logic [15:0]  scan_in       = '0;
  logic [15:0]  scan_out;

  `RESET_SIM_TOP dut (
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

  // --------------------------------------------------------------------------
  // Clocks, asynchronous to each other
  // --------------------------------------------------------------------------
  always begin
    #(CORE_PERIOD / 2) clk = 1'b1;
    #(CORE_PERIOD - CORE_PERIOD / 2) clk = 1'b0;
  end

  always begin
    #(APB_PERIOD / 2 + 1300) apb_clk = 1'b1;
    #(APB_PERIOD / 2 - 1300) apb_clk = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Both resets from time zero, released apart
  // --------------------------------------------------------------------------
  initial begin
    #(RESET_TIME) rst_n = 1'b1;
    #(3 * CORE_PERIOD + 170) apb_rst_n = 1'b1;
  end

  // --------------------------------------------------------------------------
  // One DMA request after the core reset
  // --------------------------------------------------------------------------
  // Page 15 is out of range below eight banks. At eight banks every page is
  // in range, so that run sets DMA_BEAT to 132, which no bank count accepts.
  // Either way the request makes no macro access and its response carries
  // dma_rsp_error, which then has to be known. Ready is a register output and
  // is sampled between edges.
  initial begin
    wait (rst_n === 1'b1);
    repeat (CORE_SETTLE) @(negedge clk);
    dma_req_page  = 4'd15;
    dma_req_beat  = DMA_BEAT;
    dma_req_valid = 1'b1;
    while (dma_req_ready !== 1'b1)
      @(negedge clk);
    @(negedge clk);
    dma_req_valid = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Control outputs checked once each reset has acted, to the end
  // --------------------------------------------------------------------------
  // The response error flags are undefined while their valid is low, as the
  // interface states for the values during reset, so each is judged only in
  // the samples where its valid is not low.
  localparam int CORE_OUTPUTS = 7;
  localparam int OUTPUTS      = 9;

  string names [OUTPUTS] = '{"wr_ready", "rd_req_ready", "rd_rsp_valid", "rd_rsp_error",
                             "dma_req_ready", "dma_rsp_valid", "dma_rsp_error",
                             "apb_pready", "apb_pslverr"};
  logic  [OUTPUTS-1:0] controls;
  logic  [OUTPUTS-1:0] judged;
  int    judged_count  [OUTPUTS];
  int    unknown_count [OUTPUTS];
  time   first_unknown [OUTPUTS];
  int    core_edges = 0;
  int    apb_edges  = 0;
  int    unknown    = 0;

  assign controls = {apb_pslverr, apb_pready,
                     dma_rsp_error, dma_rsp_valid, dma_req_ready,
                     rd_rsp_error, rd_rsp_valid, rd_req_ready, wr_ready};
  assign judged   = {1'b1, 1'b1,
                     dma_rsp_valid, 1'b1, 1'b1,
                     rd_rsp_valid, 1'b1, 1'b1, 1'b1};

  task automatic check(input int first, input int last);
    for (int index = first; index <= last; index++) begin
      if (judged[index] !== 1'b0) begin
        judged_count[index]++;
        if ($isunknown(controls[index])) begin
          if (unknown_count[index] == 0)
            first_unknown[index] = $time;
          unknown_count[index]++;
          unknown++;
        end
      end
    end
  endtask

  always @(negedge clk) begin
    core_edges++;
    if (core_edges > CORE_SETTLE)
      check(0, CORE_OUTPUTS - 1);
  end

  always @(negedge apb_clk) begin
    apb_edges++;
    if (apb_edges > APB_SETTLE)
      check(CORE_OUTPUTS, OUTPUTS - 1);
  end

  initial begin
    #(END_TIME);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (judged_count[index] == 0)
        $display("%-14s not judged, its valid stayed low", names[index]);
      else if (unknown_count[index] == 0)
        $display("%-14s known in %0d samples", names[index], judged_count[index]);
      else
        $display("%-14s UNKNOWN in %0d of %0d samples, first at %0t ps", names[index],
                 unknown_count[index], judged_count[index], first_unknown[index]);
    end
    $display("core edges %0d, apb edges %0d, unknown samples %0d", core_edges, apb_edges, unknown);
    if (unknown == 0)
      $display("RESET SIM PASS");
    else
      $display("RESET SIM FAIL");
    $finish;
  end

endmodule
