// ============================================================================
// kvc_register_file.sv
// Core-domain status registers and block table access
// ============================================================================

module kvc_register_file
  import kvc_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  // Access from the bridge
  input  logic        access_valid,
  input  logic [11:0] access_addr,
  input  logic        access_write,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [31:0] access_rdata,
  output logic        access_error,

  // Block table
  output logic        table_request,
  output logic        table_write,
  output logic [7:0]  table_word,
  output logic [31:0] table_wdata,
  input  logic        table_grant,
  input  logic [31:0] table_rdata,

  // Events
  input  logic        dropped_write_event,
  input  logic        read_error_event,
  input  logic        dma_error_event,
  input  logic        write_hold_event
);

  typedef enum logic [1:0] {
    IDLE       = 2'd0,
    TABLE_READ = 2'd1,
    WAIT       = 2'd2
  } state_t;

  localparam logic [9:0] FLAGS_WORD     = 10'h101;
  localparam logic [9:0] DROPPED_WORD   = 10'h102;
  localparam logic [9:0] READ_WORD      = 10'h103;
  localparam logic [9:0] DMA_WORD       = 10'h104;
  localparam logic [9:0] HOLDS_WORD     = 10'h105;

  state_t      state;
  logic        start;
  logic        aligned;
  logic        is_table;
  logic [9:0]  word_address;
  logic [3:0]  entry_refused;
  logic        table_refused;
  logic        register_hit;
  logic [31:0] register_value;
  logic        register_write;
  logic [3:0]  events;
  logic [3:0]  flags;
  logic [3:0]  flags_clear;
  logic [31:0] counter [4];
  logic [3:0]  counter_clear;

  // ==========================================================================
  // Decode
  // ==========================================================================

  assign start        = access_valid & (state == IDLE);
  assign aligned      = (access_addr[1:0] == 2'd0);
  assign word_address = access_addr[11:2];
  assign is_table     = aligned & (access_addr[11:10] == 2'd0);

  // A write whose valid entry points past the last physical page is refused
  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      entry_refused[entry] = access_wdata[8*entry+7] & ~page_in_range(NUM_BANKS, access_wdata[8*entry +: 4]);
    end
  end

  assign table_refused = access_write & (|entry_refused);

  always_comb begin
    register_hit   = aligned;
    register_value = 32'd0;
    case (word_address)
      FLAGS_WORD:   register_value = {28'd0, flags};
      DROPPED_WORD: register_value = counter[0];
      READ_WORD:    register_value = counter[1];
      DMA_WORD:     register_value = counter[2];
      HOLDS_WORD:   register_value = counter[3];
      default:      register_hit   = 1'b0;
    endcase
  end

  // ==========================================================================
  // Block table request
  // ==========================================================================

  assign table_request = start & is_table & ~table_refused;
  assign table_write   = access_write;
  assign table_word    = access_addr[9:2];
  assign table_wdata   = access_wdata & 32'h8F8F_8F8F;

  // ==========================================================================
  // Access sequence
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      access_done <= 1'b0;
    end else begin
      access_done <= 1'b0;
      case (state)
        IDLE: begin
          if (start && is_table && !table_refused) begin
            if (table_grant && access_write) begin
              state       <= WAIT;
              access_done <= 1'b1;
            end else if (table_grant) begin
              state <= TABLE_READ;
            end
          end else if (start) begin
            state       <= WAIT;
            access_done <= 1'b1;
          end
        end
        TABLE_READ: begin
          state       <= WAIT;
          access_done <= 1'b1;
        end
        WAIT: begin
          if (!access_valid) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == TABLE_READ) begin
      access_rdata <= table_rdata;
      access_error <= 1'b0;
    end else if (start) begin
      access_rdata <= access_write ? 32'd0 : register_value;
      access_error <= is_table ? table_refused : ~register_hit;
    end
  end

  // ==========================================================================
  // Events, flags and counters
  // ==========================================================================

  // Events are registered once so the counters sit off the pipeline paths
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events <= 4'd0;
    end else begin
      events <= {write_hold_event, dma_error_event, read_error_event, dropped_write_event};
    end
  end

  assign register_write = start & access_write & ~is_table;
  assign flags_clear    = (register_write && (word_address == FLAGS_WORD)) ? access_wdata[3:0] : 4'd0;
  assign counter_clear  = {register_write && (word_address == HOLDS_WORD),
                           register_write && (word_address == DMA_WORD),
                           register_write && (word_address == READ_WORD),
                           register_write && (word_address == DROPPED_WORD)};

  // A flag set and cleared in one cycle stays set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags <= 4'd0;
    end else begin
      flags[2:0] <= (flags[2:0] & ~flags_clear[2:0]) | events[2:0];
      flags[3]   <= (flags[3] & ~flags_clear[3]) | (start & is_table & table_refused);
    end
  end

  // Saturating counters. The increment is a prefix AND per bit and the
  // saturation test is registered, so the counters stay off the long paths.
  for (genvar index = 0; index < 4; index++) begin : g_counter
    logic [31:0] incremented;
    logic        saturated;

    always_comb begin
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        incremented[bit_index] = counter[index][bit_index] ^ (&(counter[index] | (32'hFFFF_FFFF << bit_index)));
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counter[index] <= 32'd0;
        saturated      <= 1'b0;
      end else if (counter_clear[index]) begin
        counter[index] <= 32'd0;
        saturated      <= 1'b0;
      end else if (events[index] && !saturated) begin
        counter[index] <= incremented;
        saturated      <= (incremented == 32'hFFFF_FFFF);
      end
    end
  end

endmodule
