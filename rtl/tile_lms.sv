// ============================================================================
// tile_lms.sv
// Error signs and sign-sign LMS partial sums of a tile
// ============================================================================

module tile_lms
  import dfe_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  output_enable,
  input  logic [TILE_SAMPLES-1:0]               sample_negative,
  input  logic [FLOAT_TAPS-1:0][TILE_LANES-1:0] tap_negative,
  input  logic [TILE_LANES-1:0][1:0]            decision_before,
  input  logic [TILE_LANES-1:0]                 error_negative,
  output logic [TILE_LANES-1:0]                 error_sign,
  output logic [LMS_WEIGHTS-1:0][PARTIAL_BITS-1:0] lms_partial
);

  // Sample signs from edge t+2 to t+6
  logic [4:0][TILE_SAMPLES-1:0] sample_negative_stage;

  always_ff @(posedge clk) begin
    sample_negative_stage[0] <= sample_negative;
    for (int stage = 1; stage < 5; stage++) begin
      sample_negative_stage[stage] <= sample_negative_stage[stage-1];
    end
  end

  // Floating regressor signs from edge t+4 to t+6
  logic [2:0][FLOAT_TAPS-1:0][TILE_LANES-1:0] tap_negative_stage;

  always_ff @(posedge clk) begin
    tap_negative_stage[0] <= tap_negative;
    for (int stage = 1; stage < 3; stage++) begin
      tap_negative_stage[stage] <= tap_negative_stage[stage-1];
    end
  end

  // Regressor signs by weight and lane
  logic [LMS_WEIGHTS-1:0][TILE_LANES-1:0] regressor_negative;

  for (genvar l = 0; l < TILE_LANES; l++) begin : lane
    for (genvar k = 0; k < FFE_TAPS; k++) begin : ffe_tap
      assign regressor_negative[k][l] = sample_negative_stage[4][l+FFE_TAPS-1-k];
    end

    assign regressor_negative[FFE_TAPS][l] = ~decision_before[l][1];

    for (genvar t = 0; t < FLOAT_TAPS; t++) begin : float_tap
      assign regressor_negative[FFE_TAPS+1+t][l] = tap_negative_stage[2][t][l];
    end
  end

  // Partial sums 4 - 2 * (lanes with opposite signs)
  // With c opposite lanes the sum is 4, 2, 0, -2 or -4: bit 0 is always 0,
  // bit 1 is the parity of the lanes, and bits 3 and 2 follow c >= 3 and
  // c = 0.
  logic [LMS_WEIGHTS-1:0][PARTIAL_BITS-1:0] partial;

  for (genvar w = 0; w < LMS_WEIGHTS; w++) begin : weight
    logic [TILE_LANES-1:0] opposite;
    logic                  none;
    logic                  most;

    assign opposite = error_negative ^ regressor_negative[w];
    assign none     = ~|opposite;
    assign most     = (opposite[0] & opposite[1] & opposite[2])
                    | (opposite[0] & opposite[1] & opposite[3])
                    | (opposite[0] & opposite[2] & opposite[3])
                    | (opposite[1] & opposite[2] & opposite[3]);

    assign partial[w] = {most, none | most, ^opposite, 1'b0};
  end

  // Output registers
  always_ff @(posedge clk) begin
    if (output_enable) begin
      error_sign  <= error_negative;
      lms_partial <= partial;
    end else begin
      error_sign  <= '0;
      lms_partial <= '0;
    end
  end

endmodule
