// ============================================================================
// kvc_apb_slave.sv
// APB3 slave with identity register and core request
// ============================================================================

module kvc_apb_slave (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        cfg_req,
  output logic [11:0] cfg_addr,
  output logic        cfg_write,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_ack,
  input  logic [31:0] cfg_rdata,
  input  logic        cfg_error,
  input  logic        core_in_reset,
  input  logic [3:0]  num_banks
);

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    PENDING = 2'd1,
    REQUEST = 2'd2,
    DRAIN   = 2'd3
  } state_t;

  localparam logic [11:0] ID_ADDRESS = 12'h400;
  localparam logic [15:0] ID_MARKER  = 16'h4B56;
  localparam logic [7:0]  ID_VERSION = 8'h01;

  logic        port_rst_n;
  logic        logic_rst_n;
  logic        ack_sync;
  logic        core_reset_sync;
  state_t      state_q;
  logic        req_q;
  logic [3:0]  count_q;
  logic        abandoned_q;
  logic [11:0] addr_q;
  logic        write_q;
  logic [31:0] wdata_q;
  logic        ready_q;
  logic        error_q;
  logic [31:0] rdata_q;
  logic        aligned;
  logic        is_table;
  logic        is_core_register;
  logic        is_id_read;
  logic        needs_core;
  logic        core_access;
  logic        busy;
  logic        start;
  logic        owned;
  logic        quiet;
  logic        timeout;
  logic [31:0] id_value;

  // Reset and crossings
  kvc_reset_sync u_reset_sync (
    .clk         (apb_clk),
    .raw_rst_n   (apb_rst_n),
    .port_rst_n  (port_rst_n),
    .logic_rst_n (logic_rst_n)
  );

  kvc_sync2 #(
    .WIDTH (2)
  ) u_sync (
    .clk      (apb_clk),
    .async_in ({cfg_ack, core_in_reset}),
    .sync_out ({ack_sync, core_reset_sync})
  );

  // Address decode
  assign aligned          = (apb_paddr[1:0] == 2'd0);
  assign is_table         = aligned && (apb_paddr[11:10] == 2'd0);
  assign is_core_register = aligned && (apb_paddr[11:5] == 7'h20) && (apb_paddr[4:2] >= 3'd1) && (apb_paddr[4:2] <= 3'd5);
  assign is_id_read       = (apb_paddr == ID_ADDRESS) && !apb_pwrite;
  assign needs_core       = is_table || is_core_register;
  assign core_access      = needs_core && !core_reset_sync;
  assign id_value         = {ID_MARKER, ID_VERSION, 4'd0, num_banks};

  // A transfer starts in its setup phase, or in its access phase when the setup phase fell in
  // the port reset. While the handshake drains, only transfers answered locally can start.
  assign busy  = (state_q == PENDING) || (state_q == REQUEST);
  assign start = apb_psel && !ready_q && port_rst_n && ((state_q == IDLE) || ((state_q == DRAIN) && !core_access));

  // A transfer that leaves its access phase early was abandoned by a master reset. Its core
  // access still completes, but without a response, so a later transfer never takes it.
  assign owned = apb_psel && apb_penable && !abandoned_q;

  always_ff @(posedge apb_clk) begin
    if (!logic_rst_n) begin
      abandoned_q <= 1'b0;
    end else begin
      abandoned_q <= busy && (abandoned_q || !(apb_psel && apb_penable));
    end
  end

  // A request dropped before its acknowledge, by a core reset or an APB reset, can still be
  // acknowledged late. No new request is raised until the acknowledge has stayed low and the
  // core has been out of reset for three cycles, which covers the core's completion bound.
  // A request left unanswered for 15 cycles was lost in a core reset too short to be seen.
  assign quiet   = !ack_sync && !core_reset_sync;
  assign timeout = (count_q == 4'd15);

  always_ff @(posedge apb_clk) begin
    if (!logic_rst_n) begin
      count_q <= 4'd0;
    end else if (((state_q == DRAIN) && quiet) || (state_q == REQUEST)) begin
      count_q <= count_q + 4'd1;
    end else begin
      count_q <= 4'd0;
    end
  end

  // Request control
  always_ff @(posedge apb_clk) begin
    if (!logic_rst_n) begin
      state_q <= DRAIN;
      req_q   <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (start && core_access && ack_sync) begin
            state_q <= PENDING;
          end else if (start && core_access) begin
            state_q <= REQUEST;
            req_q   <= 1'b1;
          end
        end
        PENDING: begin
          if (core_reset_sync) begin
            state_q <= IDLE;
          end else if (!ack_sync) begin
            state_q <= REQUEST;
            req_q   <= 1'b1;
          end
        end
        REQUEST: begin
          if (ack_sync) begin
            state_q <= IDLE;
            req_q   <= 1'b0;
          end else if (core_reset_sync || timeout) begin
            state_q <= DRAIN;
            req_q   <= 1'b0;
          end
        end
        DRAIN: begin
          if (quiet && (count_q >= 4'd2)) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= DRAIN;
          req_q   <= 1'b0;
        end
      endcase
    end
  end

  // Access held while the request is up
  always_ff @(posedge apb_clk) begin
    if (start && core_access) begin
      addr_q  <= apb_paddr;
      write_q <= apb_pwrite;
      wdata_q <= apb_pwdata;
    end
  end

  // Response
  always_ff @(posedge apb_clk) begin
    if (!port_rst_n) begin
      ready_q <= 1'b0;
      error_q <= 1'b0;
      rdata_q <= 32'd0;
    end else begin
      ready_q <= 1'b0;
      if (start && !needs_core) begin
        ready_q <= 1'b1;
        error_q <= !is_id_read;
        rdata_q <= is_id_read ? id_value : 32'd0;
      end else if (start && !core_access) begin
        ready_q <= 1'b1;
        error_q <= 1'b1;
        rdata_q <= 32'd0;
      end else if (owned && (state_q == PENDING) && core_reset_sync) begin
        ready_q <= 1'b1;
        error_q <= 1'b1;
        rdata_q <= 32'd0;
      end else if (owned && (state_q == REQUEST) && ack_sync) begin
        ready_q <= 1'b1;
        error_q <= cfg_error;
        rdata_q <= write_q ? 32'd0 : cfg_rdata;
      end else if (owned && (state_q == REQUEST) && (core_reset_sync || timeout)) begin
        ready_q <= 1'b1;
        error_q <= 1'b1;
        rdata_q <= 32'd0;
      end
    end
  end

  assign apb_prdata  = rdata_q;
  assign apb_pready  = ready_q;
  assign apb_pslverr = error_q;
  assign cfg_req     = req_q;
  assign cfg_addr    = addr_q;
  assign cfg_write   = write_q;
  assign cfg_wdata   = wdata_q;

endmodule
