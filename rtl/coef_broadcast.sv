// ============================================================================
// coef_broadcast.sv
// Coefficient register stage broadcast to the tiles
// ============================================================================

module coef_broadcast
  import dfe_pkg::*;
(
  input  logic                              clk,
  input  logic [FFE_TAPS*WEIGHT_BITS-1:0]   ffe_weight,
  input  logic [WEIGHT_BITS-1:0]            first_tap_weight,
  input  logic [FLOAT_TAPS*WEIGHT_BITS-1:0] float_weight,
  input  logic [3*LEVEL_BITS-1:0]           threshold,
  input  logic [LEVEL_BITS-1:0]             data_level,
  output logic [FFE_TAPS*COEF_BITS-1:0]     coef_ffe,
  output logic [COEF_BITS-1:0]              coef_first_tap,
  output logic [FLOAT_TAPS*COEF_BITS-1:0]   coef_float_weight,
  output logic [3*LEVEL_BITS-1:0]           coef_threshold,
  output logic [LEVEL_BITS-1:0]             coef_data_level
);

  logic [FFE_TAPS*COEF_BITS-1:0]   ffe_code;
  logic [FLOAT_TAPS*COEF_BITS-1:0] float_code;

  // Upper byte of each live weight
  for (genvar k = 0; k < FFE_TAPS; k++) begin : gen_ffe_code
    assign ffe_code[k*COEF_BITS +: COEF_BITS] = ffe_weight[k*WEIGHT_BITS + WEIGHT_BITS - 1 -: COEF_BITS];
  end

  for (genvar t = 0; t < FLOAT_TAPS; t++) begin : gen_float_code
    assign float_code[t*COEF_BITS +: COEF_BITS] = float_weight[t*WEIGHT_BITS + WEIGHT_BITS - 1 -: COEF_BITS];
  end

  // Broadcast stage, loaded every cycle
  always_ff @(posedge clk) begin
    coef_ffe          <= ffe_code;
    coef_first_tap    <= first_tap_weight[WEIGHT_BITS-1 -: COEF_BITS];
    coef_float_weight <= float_code;
    coef_threshold    <= threshold;
    coef_data_level   <= data_level;
  end

endmodule
