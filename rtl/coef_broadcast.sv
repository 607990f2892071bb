// ============================================================================
// coef_broadcast.sv
// Coefficient register stage broadcast to the tiles
// ============================================================================

module coef_broadcast
  import dfe_pkg::*;
(
  input  logic                            clk,
  input  logic [FFE_TAPS*COEF_BITS-1:0]   ffe_code,
  input  logic [COEF_BITS-1:0]            first_tap_code,
  input  logic [FLOAT_TAPS*COEF_BITS-1:0] float_code,
  input  logic [3*LEVEL_BITS-1:0]         threshold,
  input  logic [LEVEL_BITS-1:0]           data_level,
  output logic [FFE_TAPS*COEF_BITS-1:0]   coef_ffe,
  output logic [COEF_BITS-1:0]            coef_first_tap,
  output logic [FLOAT_TAPS*COEF_BITS-1:0] coef_float_weight,
  output logic [3*LEVEL_BITS-1:0]         coef_threshold,
  output logic [LEVEL_BITS-1:0]           coef_data_level
);

  // Broadcast stage, loaded every cycle
  always_ff @(posedge clk) begin
    coef_ffe          <= ffe_code;
    coef_first_tap    <= first_tap_code;
    coef_float_weight <= float_code;
    coef_threshold    <= threshold;
    coef_data_level   <= data_level;
  end

endmodule
