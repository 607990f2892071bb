// ============================================================================
// dfe_tile.sv
// Four-lane FFE, floating-tap slicer and LMS tile
// ============================================================================

module dfe_tile
  import dfe_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,
  input  logic [TILE_CHAINS-1:0]                    scan_in,
  output logic [TILE_CHAINS-1:0]                    scan_out,
  input  logic [SAMPLE_BITS*TILE_SAMPLES-1:0]       sample_in,
  input  logic [COEF_BITS*FFE_TAPS-1:0]             coef_ffe,
  input  logic [COEF_BITS-1:0]                      coef_first_tap,
  input  logic [COEF_BITS*FLOAT_TAPS-1:0]           coef_float_weight,
  input  logic [3*LEVEL_BITS-1:0]                   coef_threshold,
  input  logic [LEVEL_BITS-1:0]                     coef_data_level,
  input  logic [2*FLOAT_TAPS*TILE_LANES-1:0]        tap_decision,
  output logic [2*4*TILE_LANES-1:0]                 cand_decision,
  input  logic [2*(TILE_LANES+1)-1:0]               resolved_decision,
  output logic [TILE_LANES-1:0]                     error_sign,
  output logic [PARTIAL_BITS*LMS_WEIGHTS-1:0]       lms_partial
);

  localparam int TERM_BITS         = COEF_BITS + 2;
  localparam int SLICE_OFFSET_BITS = LEVEL_BITS + 1;
  localparam int LEVEL_TERM_BITS   = LEVEL_BITS + 2;

  // Scan chains are stitched by the flow
  // verilator lint_off UNUSEDSIGNAL
  logic                   scan_enable_unused;
  logic [TILE_CHAINS-1:0] scan_in_unused;
  // verilator lint_on UNUSEDSIGNAL

  assign scan_enable_unused = scan_en;
  assign scan_in_unused     = scan_in;
  assign scan_out           = '0;

  // Tile reset stage
  logic reset_tile_n;

  always_ff @(posedge clk) begin
    reset_tile_n <= rst_n;
  end

  // Valid chain from edge t+1 to t+6
  // The output stages (cand_q at t+4, outputs at t+7) are cleared by the
  // same condition, so stage t+7 needs no register of its own.
  logic [6:1] valid;

  always_ff @(posedge clk) begin
    if (!reset_tile_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[5:1], 1'b1};
    end
  end

  logic cand_enable;
  logic output_enable;

  assign cand_enable   = reset_tile_n & valid[3];
  assign output_enable = reset_tile_n & valid[6];

  // Input registers
  logic [TILE_SAMPLES-1:0][SAMPLE_BITS-1:0]     sample_in_q;
  logic [FLOAT_TAPS-1:0][TILE_LANES-1:0][1:0]   tap_decision_q;
  logic [TILE_LANES:0][1:0]                     resolved_q;

  always_ff @(posedge clk) begin
    sample_in_q    <= sample_in;
    tap_decision_q <= tap_decision;
    resolved_q     <= resolved_decision;
  end

  // Coefficient stages
  logic [FFE_TAPS-1:0][COEF_BITS-1:0]           ffe_code;
  logic [FLOAT_TAPS-1:0][3:0][TERM_BITS-1:0]    float_term;
  logic [3:0][2:0][SLICE_OFFSET_BITS-1:0]       slice_offset;
  logic [3:0][TERM_BITS-1:0]                    first_tap_term;
  logic [3:0][LEVEL_TERM_BITS-1:0]              data_level_term;

  tile_coef coef (
    .clk               (clk),
    .coef_ffe          (coef_ffe),
    .coef_first_tap    (coef_first_tap),
    .coef_float_weight (coef_float_weight),
    .coef_threshold    (coef_threshold),
    .coef_data_level   (coef_data_level),
    .ffe_code          (ffe_code),
    .float_term        (float_term),
    .slice_offset      (slice_offset),
    .first_tap_term    (first_tap_term),
    .data_level_term   (data_level_term)
  );

  // Lanes
  logic [TILE_LANES-1:0][3:0][1:0] cand_q;
  logic [TILE_LANES-1:0]           error_negative;

  for (genvar l = 0; l < TILE_LANES; l++) begin : lane
    logic [FFE_TAPS-1:0][SAMPLE_BITS-1:0] sample;
    logic [FLOAT_TAPS-1:0][1:0]           tap_index;

    // Tap k takes x[n-k], element l + T - 1 - k
    for (genvar k = 0; k < FFE_TAPS; k++) begin : ffe_tap
      assign sample[k] = sample_in_q[l+FFE_TAPS-1-k];
    end

    for (genvar t = 0; t < FLOAT_TAPS; t++) begin : float_tap
      assign tap_index[t] = tap_decision_q[t][l];
    end

    tile_lane datapath (
      .clk             (clk),
      .cand_enable     (cand_enable),
      .sample          (sample),
      .ffe_code        (ffe_code),
      .float_term      (float_term),
      .slice_offset    (slice_offset),
      .first_tap_term  (first_tap_term),
      .data_level_term (data_level_term),
      .tap_index       (tap_index),
      .decision_before (resolved_q[l]),
      .decision        (resolved_q[l+1]),
      .cand_q          (cand_q[l]),
      .error_negative  (error_negative[l])
    );
  end

  assign cand_decision = cand_q;

  // Error signs and LMS partial sums
  logic [TILE_SAMPLES-1:0]               sample_negative;
  logic [FLOAT_TAPS-1:0][TILE_LANES-1:0] tap_negative;

  for (genvar i = 0; i < TILE_SAMPLES; i++) begin : sample_sign
    assign sample_negative[i] = sample_in_q[i][SAMPLE_BITS-1];
  end

  for (genvar t = 0; t < FLOAT_TAPS; t++) begin : tap_sign
    for (genvar l = 0; l < TILE_LANES; l++) begin : lane_sign
      assign tap_negative[t][l] = ~tap_decision_q[t][l][1];
    end
  end

  tile_lms lms (
    .clk             (clk),
    .output_enable   (output_enable),
    .sample_negative (sample_negative),
    .tap_negative    (tap_negative),
    .decision_before (resolved_q[TILE_LANES-1:0]),
    .error_negative  (error_negative),
    .error_sign      (error_sign),
    .lms_partial     (lms_partial)
  );

endmodule
