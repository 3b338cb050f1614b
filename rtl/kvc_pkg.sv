// ============================================================================
// kvc_pkg.sv
// Shared constants and address mapping functions
// ============================================================================

package kvc_pkg;

  // ==========================================================================
  // Field widths
  // ==========================================================================

  localparam int SEQ_WIDTH   = 6;
  localparam int TOKEN_WIDTH = 8;
  localparam int GROUP_WIDTH = 3;
  localparam int TAG_WIDTH   = SEQ_WIDTH + TOKEN_WIDTH + GROUP_WIDTH;

  // ==========================================================================
  // Physical page range
  // ==========================================================================

  function automatic logic page_in_range(input int num_banks, input logic [3:0] ppage);
    return ({1'b0, ppage} < 5'(2 * num_banks));
  endfunction

  // ==========================================================================
  // Bank of a group
  // ==========================================================================

  // Groups below NUM_BANKS keep their own bank. The remaining groups are spread
  // over the low banks by page, q = NB / (8 - NB) pages per bank set.
  function automatic logic [2:0] bank_of(input int num_banks, input logic [3:0] ppage, input logic [2:0] group);
    logic [2:0] bank;
    int         spare;
    int         pages_per_set;

    bank = group;
    if (num_banks < 8) begin
      spare         = 8 - num_banks;
      pages_per_set = num_banks / spare;
      if ({1'b0, group} >= 4'(num_banks)) begin
        for (int page = 0; page < 16; page++) begin
          if (ppage == 4'(page)) begin
            bank = 3'((page % pages_per_set) * spare + (int'(group) - num_banks));
          end
        end
      end
    end
    return bank;
  endfunction

  // ==========================================================================
  // Bank word of a group
  // ==========================================================================

  function automatic logic [7:0] word_of(input int num_banks, input logic [3:0] ppage, input logic [3:0] token, input logic [2:0] group);
    logic [7:0] word;
    int         spare;
    int         pages_per_set;

    word = {ppage, token};
    if (num_banks < 8) begin
      spare         = 8 - num_banks;
      pages_per_set = num_banks / spare;
      if ({1'b0, group} >= 4'(num_banks)) begin
        for (int page = 0; page < 16; page++) begin
          if (ppage == 4'(page)) begin
            word = 8'(32 * num_banks + 16 * (page / pages_per_set)) + {4'd0, token};
          end
        end
      end
    end
    return word;
  endfunction

endpackage
