// ============================================================================
// tap_rotator.sv
// Log shifter selecting one floating tap's decision window
// ============================================================================

module tap_rotator
  import dfe_pkg::*;
(
  input  logic [HISTORY*LANES*2-1:2] history,
  input  logic [SELECT_COPIES-1:0]   select,
  output logic [LANES*2-1:0]         rotated
);

  // Symbol x of the history is in bits 2x+1:2x, and output lane i is symbol
  // 256 + i - offset, so symbol 0 is never selected. The largest shift comes
  // first to keep each level only as wide as the remaining shifts can reach.
  // Offset bit L arrives as select_count(L) equal copies from
  // select_base(L) on; copy k steers symbols 16k to 16k+15 of the level's
  // window, counted from its low end.
  localparam int SYMBOLS = HISTORY * LANES;
  localparam int NEWEST  = SYMBOLS - LANES;

  for (genvar level = OFFSET_BITS - 1; level >= 0; level--) begin : gen_level
    localparam int SHIFT   = 1 << level;
    localparam int LOW_IN  = NEWEST - (2 * SHIFT - 1);
    localparam int LOW_OUT = NEWEST - (SHIFT - 1);
    localparam int BASE    = select_base(level);

    logic [2*(SYMBOLS-LOW_IN)-1:0]  source;
    logic [2*(SYMBOLS-LOW_OUT)-1:0] window;

    if (level == OFFSET_BITS - 1) begin : gen_first
      assign source = history[2*SYMBOLS-1:2*LOW_IN];
    end else begin : gen_next
      assign source = gen_level[level+1].window;
    end

    for (genvar x = LOW_OUT; x < SYMBOLS; x++) begin : gen_symbol
      localparam int COPY = BASE + (x - LOW_OUT) / SELECT_SLICE;
      assign window[2*(x-LOW_OUT) +: 2] = select[COPY] ? source[2*(x-SHIFT-LOW_IN) +: 2] : source[2*(x-LOW_IN) +: 2];
    end
  end

  assign rotated = gen_level[0].window;

endmodule
