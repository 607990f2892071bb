// ============================================================================
// coef_broadcast.sv
// Coefficient register stage broadcast to the tiles
// ============================================================================

module coef_broadcast
  import dfe_pkg::*;
(
  input  logic                                        clk,
  input  logic [FFE_TAPS*COEF_BITS-1:0]               ffe_code,
  input  logic [COEF_BITS-1:0]                        first_tap_code,
  input  logic [FLOAT_TAPS*COEF_BITS-1:0]             float_code,
  input  logic [3*LEVEL_BITS-1:0]                     threshold,
  input  logic [LEVEL_BITS-1:0]                       data_level,
  output logic [COEF_COPIES*FFE_TAPS*COEF_BITS-1:0]   coef_ffe,
  output logic [COEF_COPIES*COEF_BITS-1:0]            coef_first_tap,
  output logic [COEF_COPIES*FLOAT_TAPS*COEF_BITS-1:0] coef_float_weight,
  output logic [COEF_COPIES*3*LEVEL_BITS-1:0]         coef_threshold,
  output logic [COEF_COPIES*LEVEL_BITS-1:0]           coef_data_level
);

  // Broadcast stage, loaded every cycle. Copy c feeds the four tiles of
  // tile column c, so that no register drives a net across all sixteen
  // tiles; synthesis keeps the equal copies apart
  // (flow/dfe_top/synth_memory.tcl).
  for (genvar c = 0; c < COEF_COPIES; c++) begin : gen_copy
    always_ff @(posedge clk) begin
      coef_ffe[FFE_TAPS*COEF_BITS*c +: FFE_TAPS*COEF_BITS]       <= ffe_code;
      coef_first_tap[COEF_BITS*c +: COEF_BITS]                    <= first_tap_code;
      coef_float_weight[FLOAT_TAPS*COEF_BITS*c +: FLOAT_TAPS*COEF_BITS] <= float_code;
      coef_threshold[3*LEVEL_BITS*c +: 3*LEVEL_BITS]              <= threshold;
      coef_data_level[LEVEL_BITS*c +: LEVEL_BITS]                 <= data_level;
    end
  end

endmodule
