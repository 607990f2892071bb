// ============================================================================
// tile_lane.sv
// One symbol lane of a tile
// ============================================================================

module tile_lane
  import dfe_pkg::*;
#(
  localparam int TERM_BITS         = COEF_BITS + 2,
  localparam int SLICE_OFFSET_BITS = LEVEL_BITS + 1,
  localparam int LEVEL_TERM_BITS   = LEVEL_BITS + 2
) (
  input  logic                                        clk,
  input  logic                                        cand_enable,
  input  logic [FFE_TAPS-1:0][SAMPLE_BITS-1:0]        sample,
  input  logic [FFE_TAPS-1:0][COEF_BITS-1:0]          ffe_code,
  input  logic [FLOAT_TAPS-1:0][3:0][TERM_BITS-1:0]   float_term,
  input  logic [3:0][2:0][SLICE_OFFSET_BITS-1:0]      slice_offset,
  input  logic [3:0][TERM_BITS-1:0]                   first_tap_term,
  input  logic [3:0][LEVEL_TERM_BITS-1:0]             data_level_term,
  input  logic [FLOAT_TAPS-1:0][1:0]                  tap_index,
  input  logic [1:0]                                  decision_before,
  input  logic [1:0]                                  decision,
  output logic [3:0][1:0]                             cand_q,
  output logic                                        error_negative
);

  // FFE
  logic [FFE_OUT_BITS-1:0] ffe_q;

  tile_ffe ffe (
    .clk          (clk),
    .sample       (sample),
    .ffe_code     (ffe_code),
    .ffe_q        (ffe_q)
  );

  // Floating taps and slicers
  logic [SLICE_BITS-1:0] equalized_q;

  tile_slicer slicer (
    .clk          (clk),
    .cand_enable  (cand_enable),
    .ffe          (ffe_q),
    .tap_index    (tap_index),
    .float_term   (float_term),
    .slice_offset (slice_offset),
    .cand_q       (cand_q),
    .equalized_q  (equalized_q)
  );

  // Error sign
  tile_error error (
    .clk             (clk),
    .equalized_q     (equalized_q),
    .first_tap_term  (first_tap_term),
    .data_level_term (data_level_term),
    .decision_before (decision_before),
    .decision        (decision),
    .error_negative  (error_negative)
  );

endmodule
