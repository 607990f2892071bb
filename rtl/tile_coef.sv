// ============================================================================
// tile_coef.sv
// Coefficient registers and derived slicer terms of a tile
// ============================================================================

module tile_coef
  import dfe_pkg::*;
#(
  localparam int TERM_BITS         = COEF_BITS + 2,
  localparam int SLICE_OFFSET_BITS = LEVEL_BITS + 1,
  localparam int LEVEL_TERM_BITS   = LEVEL_BITS + 2
) (
  input  logic                                        clk,
  input  logic [COEF_BITS*FFE_TAPS-1:0]               coef_ffe,
  input  logic [COEF_BITS-1:0]                        coef_first_tap,
  input  logic [COEF_BITS*FLOAT_TAPS-1:0]             coef_float_weight,
  input  logic [3*LEVEL_BITS-1:0]                     coef_threshold,
  input  logic [LEVEL_BITS-1:0]                       coef_data_level,
  output logic [FFE_TAPS-1:0][COEF_BITS-1:0]          ffe_code,
  output logic [FLOAT_TAPS-1:0][3:0][TERM_BITS-1:0]   float_term,
  output logic [3:0][2:0][SLICE_OFFSET_BITS-1:0]      slice_offset,
  output logic [3:0][TERM_BITS-1:0]                   first_tap_term,
  output logic [3:0][LEVEL_TERM_BITS-1:0]             data_level_term
);

  // Pin registers
  logic [COEF_BITS*FFE_TAPS-1:0]   coef_ffe_q;
  logic [COEF_BITS-1:0]            coef_first_tap_q;
  logic [COEF_BITS*FLOAT_TAPS-1:0] coef_float_weight_q;
  logic [3*LEVEL_BITS-1:0]         coef_threshold_q;
  logic [LEVEL_BITS-1:0]           coef_data_level_q;

  always_ff @(posedge clk) begin
    coef_ffe_q          <= coef_ffe;
    coef_first_tap_q    <= coef_first_tap;
    coef_float_weight_q <= coef_float_weight;
    coef_threshold_q    <= coef_threshold;
    coef_data_level_q   <= coef_data_level;
  end

  // FFE codes go straight to the carry-save stage
  assign ffe_code = coef_ffe_q;

  // Floating terms -w * level(q) for q = 0 .. 3
  for (genvar t = 0; t < FLOAT_TAPS; t++) begin : float_tap
    logic signed [TERM_BITS-1:0] weight;
    logic signed [TERM_BITS-1:0] weight_triple;

    assign weight        = TERM_BITS'(signed'(coef_float_weight_q[COEF_BITS*t +: COEF_BITS]));
    assign weight_triple = weight + (weight <<< 1);

    always_ff @(posedge clk) begin
      float_term[t][0] <= weight_triple;
      float_term[t][1] <= weight;
      float_term[t][2] <= -weight;
      float_term[t][3] <= -weight_triple;
    end
  end

  // First-tap terms -h * level(p) at slicing
  logic signed [TERM_BITS-1:0]   first_tap;
  logic signed [TERM_BITS-1:0]   first_tap_triple;
  logic [3:0][TERM_BITS-1:0]     first_tap_slice;

  assign first_tap          = TERM_BITS'(signed'(coef_first_tap_q));
  assign first_tap_triple   = first_tap + (first_tap <<< 1);
  assign first_tap_slice[0] = first_tap_triple;
  assign first_tap_slice[1] = first_tap;
  assign first_tap_slice[2] = -first_tap;
  assign first_tap_slice[3] = -first_tap_triple;

  // Slicer offsets -(th[k] + h * level(p))
  logic [2:0][SLICE_OFFSET_BITS-1:0] threshold_negated;

  for (genvar k = 0; k < 3; k++) begin : threshold
    assign threshold_negated[k] = -SLICE_OFFSET_BITS'(signed'(coef_threshold_q[LEVEL_BITS*k +: LEVEL_BITS]));
  end

  for (genvar p = 0; p < 4; p++) begin : candidate
    logic [SLICE_OFFSET_BITS-1:0] first_tap_offset;

    assign first_tap_offset = SLICE_OFFSET_BITS'(signed'(first_tap_slice[p]));

    for (genvar k = 0; k < 3; k++) begin : threshold
      always_ff @(posedge clk) begin
        slice_offset[p][k] <= threshold_negated[k] + first_tap_offset;
      end
    end
  end

  // First tap and data level delayed to the error stage
  logic [COEF_BITS-1:0]  first_tap_stage3;
  logic [COEF_BITS-1:0]  first_tap_stage4;
  logic [COEF_BITS-1:0]  first_tap_stage5;
  logic [LEVEL_BITS-1:0] data_level_stage3;
  logic [LEVEL_BITS-1:0] data_level_stage4;
  logic [LEVEL_BITS-1:0] data_level_stage5;

  always_ff @(posedge clk) begin
    first_tap_stage3  <= coef_first_tap_q;
    first_tap_stage4  <= first_tap_stage3;
    first_tap_stage5  <= first_tap_stage4;
    data_level_stage3 <= coef_data_level_q;
    data_level_stage4 <= data_level_stage3;
    data_level_stage5 <= data_level_stage4;
  end

  // Error terms -h * level(p) and -L * level(q)
  logic signed [TERM_BITS-1:0]       error_first_tap;
  logic signed [TERM_BITS-1:0]       error_first_tap_triple;
  logic signed [LEVEL_TERM_BITS-1:0] data_level;
  logic signed [LEVEL_TERM_BITS-1:0] data_level_triple;

  assign error_first_tap        = TERM_BITS'(signed'(first_tap_stage5));
  assign error_first_tap_triple = error_first_tap + (error_first_tap <<< 1);
  assign data_level             = LEVEL_TERM_BITS'(signed'(data_level_stage5));
  assign data_level_triple      = data_level + (data_level <<< 1);

  always_ff @(posedge clk) begin
    first_tap_term[0]  <= error_first_tap_triple;
    first_tap_term[1]  <= error_first_tap;
    first_tap_term[2]  <= -error_first_tap;
    first_tap_term[3]  <= -error_first_tap_triple;
    data_level_term[0] <= data_level_triple;
    data_level_term[1] <= data_level;
    data_level_term[2] <= -data_level;
    data_level_term[3] <= -data_level_triple;
  end

endmodule
