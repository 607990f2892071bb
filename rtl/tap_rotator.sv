// ============================================================================
// tap_rotator.sv
// Log shifter selecting one floating tap's decision window
// ============================================================================

module tap_rotator
  import dfe_pkg::*;
(
  input  logic [HISTORY*LANES*2-1:2] history,
  input  logic [OFFSET_BITS-1:0]     offset,
  output logic [LANES*2-1:0]         rotated
);

  // Symbol x of the history is in bits 2x+1:2x, and output lane i is symbol
  // 256 + i - offset, so symbol 0 is never selected. The largest shift comes
  // first to keep each level only as wide as the remaining shifts can reach.
  localparam int SYMBOLS = HISTORY * LANES;
  localparam int NEWEST  = SYMBOLS - LANES;

  for (genvar level = OFFSET_BITS - 1; level >= 0; level--) begin : gen_level
    localparam int SHIFT   = 1 << level;
    localparam int LOW_IN  = NEWEST - (2 * SHIFT - 1);
    localparam int LOW_OUT = NEWEST - (SHIFT - 1);

    logic [2*(SYMBOLS-LOW_IN)-1:0]  source;
    logic [2*(SYMBOLS-LOW_OUT)-1:0] window;

    if (level == OFFSET_BITS - 1) begin : gen_first
      assign source = history[2*SYMBOLS-1:2*LOW_IN];
    end else begin : gen_next
      assign source = gen_level[level+1].window;
    end

    for (genvar x = LOW_OUT; x < SYMBOLS; x++) begin : gen_symbol
      assign window[2*(x-LOW_OUT) +: 2] = offset[level] ? source[2*(x-SHIFT-LOW_IN) +: 2] : source[2*(x-LOW_IN) +: 2];
    end
  end

  assign rotated = gen_level[0].window;

endmodule
