// ============================================================================
// kvc_tb_pkg.sv
// Testbench numerics, stimulus helpers and shared types
// ============================================================================

package kvc_tb_pkg;

  // ==========================================================================
  // Shared types
  // ==========================================================================

  typedef struct {
    logic [511:0] data;
    logic [5:0]   seq;
    logic [7:0]   token;
    logic [2:0]   group;
  } write_item_t;

  typedef struct {
    logic [5:0]   seq;
    logic [7:0]   token;
    logic [2:0]   group;
  } read_item_t;

  typedef struct {
    logic         write;
    logic [3:0]   page;
    logic [7:0]   beat;
    logic [255:0] data;
  } dma_item_t;

  // Expected read response, with the outcomes of later writes of the group
  typedef struct {
    logic [511:0]       data;
    logic               error;
    bit                 check;
    int                 other_count;
    logic [7:0][511:0]  other_data;
    int unsigned        accept_cycle;
    bit                 exact_latency;
    logic [5:0]   seq;
    logic [7:0]   token;
    logic [2:0]   group;
  } read_expect_t;

  // Expected DMA response, checked bit by bit under a mask
  typedef struct {
    logic [255:0] data;
    logic [255:0] mask;
    logic         error;
    logic         write;
    logic [3:0]   page;
    logic [7:0]   beat;
    int unsigned  accept_cycle;
  } dma_expect_t;

  // ==========================================================================
  // Rounding helpers
  // ==========================================================================

  // Every function here is kept out of line. Verilator otherwise inlines the
  // 32-lane loops at each call site and the bench no longer compiles in time.

  // Position of the highest set bit, -1 for zero
  function automatic int highest_bit(input longint unsigned value);
    /*verilator no_inline_task*/
    int position;
    position = -1;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      if (value[bit_index]) begin
        position = bit_index;
      end
    end
    return position;
  endfunction

  // Round mantissa * 2^shift to an integer, nearest even
  function automatic longint unsigned round_shift(input longint unsigned mantissa, input int shift);
    /*verilator no_inline_task*/
    longint unsigned quotient;
    longint unsigned remainder;
    longint unsigned half;
    int              distance;
    if (shift >= 0) begin
      return mantissa << shift;
    end
    distance = -shift;
    if (distance > 40) begin
      return 0;
    end
    quotient  = mantissa >> distance;
    remainder = mantissa & ((64'd1 << distance) - 1);
    half      = 64'd1 << (distance - 1);
    if (remainder > half || (remainder == half && quotient[0])) begin
      quotient = quotient + 1;
    end
    return quotient;
  endfunction

  // ==========================================================================
  // Quantizer, BF16 group to E4M3 bytes and an E8M0 scale
  // ==========================================================================

  // Magnitude mantissa * 2^shift, in units of 2^-9, to an E4M3 code
  function automatic logic [7:0] encode_e4m3(input logic sign, input longint unsigned mantissa, input int shift);
    /*verilator no_inline_task*/
    int              level;
    int              exponent;
    longint unsigned rounded;
    logic [7:0]      code;
    if (mantissa == 0) begin
      return {sign, 7'd0};
    end
    level = highest_bit(mantissa) + shift;

    // Subnormal range, step 2^-9
    if (level < 3) begin
      rounded = round_shift(mantissa, shift);
      return {sign, rounded[6:0]};
    end

    // Normal range, three fraction bits
    rounded  = round_shift(mantissa, shift - (level - 3));
    exponent = level - 2;
    if (rounded == 16) begin
      rounded  = 8;
      exponent = exponent + 1;
    end
    if (exponent > 15 || (exponent == 15 && rounded == 15)) begin
      return {sign, 7'h7E};
    end
    code = {sign, exponent[3:0], 3'(rounded - 8)};
    return code;
  endfunction

  // Quantize one group of 32 BF16 elements
  function automatic void quantize_group(input logic [511:0] bf16, output logic [255:0] fp8, output logic [7:0] scale);
    /*verilator no_inline_task*/
    logic [15:0] element;
    int          largest_exponent;
    int          scale_exponent;
    int          field_exponent;
    int          mantissa;
    bit          special;
    largest_exponent = 0;
    special          = 0;
    for (int lane = 0; lane < 32; lane++) begin
      element = bf16[16*lane +: 16];
      if (element[14:7] == 8'hFF) begin
        special = 1;
      end
      if (int'(element[14:7]) > largest_exponent) begin
        largest_exponent = element[14:7];
      end
    end

    // Inf or NaN anywhere
    if (special) begin
      scale = 8'hFF;
      for (int lane = 0; lane < 32; lane++) begin
        fp8[8*lane +: 8] = 8'h7F;
      end
      return;
    end

    scale_exponent = (largest_exponent >= 8) ? largest_exponent - 8 : 0;
    scale          = scale_exponent[7:0];
    for (int lane = 0; lane < 32; lane++) begin
      element        = bf16[16*lane +: 16];
      field_exponent = element[14:7];
      mantissa       = (field_exponent == 0) ? int'(element[6:0]) : 128 + int'(element[6:0]);
      if (field_exponent == 0) begin
        field_exponent = 1;
      end
      fp8[8*lane +: 8] = encode_e4m3(element[15], longint'(mantissa), field_exponent - scale_exponent + 2);
    end
  endfunction

  // ==========================================================================
  // Rescale, E4M3 byte and scale to BF16
  // ==========================================================================

  function automatic logic [15:0] rescale_element(input logic [7:0] code, input logic [7:0] scale);
    /*verilator no_inline_task*/
    int              exponent;
    int              mantissa;
    int              shift;
    int              level;
    longint unsigned fraction;
    logic [15:0]     result;
    if (scale == 8'hFF) begin
      return 16'h7FC0;
    end
    if (code[6:0] == 7'h7F) begin
      return 16'h7FC0;
    end
    exponent = (code[6:3] == 0) ? 1 : int'(code[6:3]);
    mantissa = (code[6:3] == 0) ? int'(code[2:0]) : 8 + int'(code[2:0]);
    if (mantissa == 0) begin
      return {code[7], 15'd0};
    end

    // Value is mantissa * 2^shift
    shift = exponent - 10 + int'(scale) - 127;
    level = highest_bit(longint'(mantissa)) + shift;
    if (level > 127) begin
      return {code[7], 15'h7F80};
    end
    if (level >= -126) begin
      fraction = (longint'(mantissa) << (7 - highest_bit(longint'(mantissa)))) & 64'h7F;
      result   = {code[7], 8'(level + 127), fraction[6:0]};
      return result;
    end

    // Subnormal result, step 2^-133
    fraction = round_shift(longint'(mantissa), shift + 133);
    return {code[7], 15'(fraction)};
  endfunction

  function automatic logic [511:0] rescale_group(input logic [255:0] fp8, input logic [7:0] scale);
    /*verilator no_inline_task*/
    logic [511:0] bf16;
    for (int lane = 0; lane < 32; lane++) begin
      bf16[16*lane +: 16] = rescale_element(fp8[8*lane +: 8], scale);
    end
    return bf16;
  endfunction

  // ==========================================================================
  // Stimulus data
  // ==========================================================================

  // One BF16 element with its exponent field near a chosen centre
  function automatic logic [15:0] random_element(input int centre, input int spread);
    /*verilator no_inline_task*/
    int          exponent;
    logic [15:0] element;
    exponent = centre - int'($urandom_range(spread, 0));
    if (exponent < 0) begin
      exponent = 0;
    end
    if (exponent > 254) begin
      exponent = 254;
    end
    element = {1'($urandom), 8'(exponent), 7'($urandom)};
    return element;
  endfunction

  // A group of 32 BF16 elements, mostly ordinary values with some corners
  function automatic logic [511:0] random_group(input int kind);
    /*verilator no_inline_task*/
    logic [511:0] group;
    int           centre;
    int           choice;
    centre = int'($urandom_range(140, 110));
    for (int lane = 0; lane < 32; lane++) begin
      group[16*lane +: 16] = random_element(centre, 6);
    end
    case (kind)
      1: begin
        // Wide spread, rounding to zero and subnormals
        for (int lane = 0; lane < 32; lane++) begin
          group[16*lane +: 16] = random_element(centre, 24);
        end
      end
      2: begin
        // Zeros of both signs among the values
        for (int lane = 0; lane < 32; lane += 3) begin
          group[16*lane +: 16] = {1'($urandom), 15'd0};
        end
      end
      3: begin
        // Small exponents, scale clamped at zero
        centre = int'($urandom_range(9, 0));
        for (int lane = 0; lane < 32; lane++) begin
          group[16*lane +: 16] = random_element(centre, 9);
        end
      end
      4: begin
        // Largest exponents
        for (int lane = 0; lane < 32; lane++) begin
          group[16*lane +: 16] = random_element(254, 10);
        end
      end
      5: begin
        // One Inf or NaN
        choice = int'($urandom_range(31, 0));
        group[16*choice +: 16] = {1'($urandom), 8'hFF, ($urandom_range(1, 0) == 1) ? 7'd0 : 7'($urandom_range(127, 1))};
      end
      6: begin
        // Exact ties of the E4M3 rounding
        for (int lane = 0; lane < 32; lane++) begin
          group[16*lane +: 16] = {1'($urandom), 8'(centre - int'($urandom_range(3, 0))), 7'($urandom_range(15, 0) << 3)};
        end
      end
      default: begin
      end
    endcase
    return group;
  endfunction

  // Mostly ordinary groups, with a corner group now and then
  function automatic logic [511:0] mixed_group();
    /*verilator no_inline_task*/
    int draw;
    draw = int'($urandom_range(99, 0));
    if (draw < 70) begin
      return random_group(0);
    end
    if (draw < 78) begin
      return random_group(1);
    end
    if (draw < 84) begin
      return random_group(2);
    end
    if (draw < 88) begin
      return random_group(3);
    end
    if (draw < 91) begin
      return random_group(4);
    end
    if (draw < 93) begin
      return random_group(5);
    end
    return random_group(6);
  endfunction

  function automatic logic [255:0] random_bits256();
    /*verilator no_inline_task*/
    logic [255:0] bits;
    for (int word = 0; word < 8; word++) begin
      bits[32*word +: 32] = $urandom;
    end
    return bits;
  endfunction

  function automatic logic [511:0] random_bits512();
    /*verilator no_inline_task*/
    return {random_bits256(), random_bits256()};
  endfunction

  // FP8 bytes for a DMA fill, with NaN codes and corner codes mixed in
  function automatic logic [255:0] random_fp8_group(input int corner_percent);
    /*verilator no_inline_task*/
    logic [255:0] bytes;
    int           draw;
    bytes = random_bits256();
    for (int lane = 0; lane < 32; lane++) begin
      draw = int'($urandom_range(99, 0));
      if (draw < corner_percent) begin
        case ($urandom_range(5, 0))
          0:       bytes[8*lane +: 8] = 8'h7F;
          1:       bytes[8*lane +: 8] = 8'hFF;
          2:       bytes[8*lane +: 8] = 8'h7E;
          3:       bytes[8*lane +: 8] = 8'h01;
          4:       bytes[8*lane +: 8] = 8'h80;
          default: bytes[8*lane +: 8] = 8'h00;
        endcase
      end
    end
    return bytes;
  endfunction

endpackage
