// ============================================================================
// kvc_cfg_bridge.sv
// Core side of the APB four-phase handshake
// ============================================================================

module kvc_cfg_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_req,
  input  logic [11:0] cfg_addr,
  input  logic        cfg_write,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        cfg_error,
  output logic        access_valid,
  output logic [11:0] access_addr,
  output logic        access_write,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  typedef enum logic [1:0] {
    IDLE        = 2'd0,
    BUSY        = 2'd1,
    ACKNOWLEDGE = 2'd2
  } state_t;

  logic        req_sync;
  state_t      state_q;
  logic        valid_q;
  logic        ack_q;
  logic        error_q;
  logic [11:0] addr_q;
  logic        write_q;
  logic [31:0] wdata_q;
  logic [31:0] rdata_q;
  logic        latch;
  logic        finish;

  // Request crossing
  kvc_sync2 #(
    .WIDTH (1)
  ) u_req_sync (
    .clk      (clk),
    .async_in (cfg_req),
    .sync_out (req_sync)
  );

  assign latch  = (state_q == IDLE) && req_sync;
  assign finish = (state_q == BUSY) && access_done;

  // Handshake. Reset leaves the bridge waiting for the request to fall, so a request that was
  // up across a core reset is never served twice and never acknowledged a second time.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= ACKNOWLEDGE;
      valid_q <= 1'b0;
      ack_q   <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (req_sync) begin
            state_q <= BUSY;
            valid_q <= 1'b1;
          end
        end
        BUSY: begin
          if (access_done) begin
            state_q <= ACKNOWLEDGE;
            valid_q <= 1'b0;
            ack_q   <= 1'b1;
          end
        end
        ACKNOWLEDGE: begin
          if (!req_sync) begin
            state_q <= IDLE;
            ack_q   <= 1'b0;
          end
        end
        default: begin
          state_q <= IDLE;
          valid_q <= 1'b0;
          ack_q   <= 1'b0;
        end
      endcase
    end
  end

  // Access latched from the held request fields
  always_ff @(posedge clk) begin
    if (latch) begin
      addr_q  <= cfg_addr;
      write_q <= cfg_write;
      wdata_q <= cfg_wdata;
    end
  end

  // Result held while the acknowledge is up
  always_ff @(posedge clk) begin
    if (finish) begin
      rdata_q <= access_rdata;
      error_q <= access_error;
    end
  end

  assign cfg_ack      = ack_q;
  assign cfg_rdata    = rdata_q;
  assign cfg_error    = error_q;
  assign access_valid = valid_q;
  assign access_addr  = addr_q;
  assign access_write = write_q;
  assign access_wdata = wdata_q;

endmodule
