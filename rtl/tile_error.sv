// ============================================================================
// tile_error.sv
// Error sign of the resolved decision of one lane
// ============================================================================

module tile_error
  import dfe_pkg::*;
#(
  localparam int TERM_BITS       = COEF_BITS + 2,
  localparam int LEVEL_TERM_BITS = LEVEL_BITS + 2
) (
  input  logic                            clk,
  input  logic [SLICE_BITS-1:0]           equalized_q,
  input  logic [3:0][TERM_BITS-1:0]       first_tap_term,
  input  logic [3:0][LEVEL_TERM_BITS-1:0] data_level_term,
  input  logic [1:0]                      decision_before,
  input  logic [1:0]                      decision,
  output logic                            error_negative
);

  // z delayed to the resolved decision
  logic [SLICE_BITS-1:0] equalized_stage5;
  logic [SLICE_BITS-1:0] equalized_stage6;

  always_ff @(posedge clk) begin
    equalized_stage5 <= equalized_q;
    equalized_stage6 <= equalized_stage5;
  end

  // e = z - h * level(d[n-1]) - L * level(d[n])
  // The magnitude of e is at most 1792 + 384 + 1536 = 3712, so it fits the
  // width of z.
  logic [SLICE_BITS-1:0] first_tap_part;
  logic [SLICE_BITS-1:0] data_level_part;
  logic [SLICE_BITS-1:0] error_sum;
  logic [SLICE_BITS-1:0] error_carry;
  logic [SLICE_BITS-1:0] error_value;

  assign first_tap_part  = SLICE_BITS'(signed'(first_tap_term[decision_before]));
  assign data_level_part = SLICE_BITS'(signed'(data_level_term[decision]));
  assign error_sum       = equalized_stage6 ^ first_tap_part ^ data_level_part;
  assign error_carry     = ((equalized_stage6 & first_tap_part)
                          | (equalized_stage6 & data_level_part)
                          | (first_tap_part & data_level_part)) << 1;

  tile_adder #(
    .WIDTH (SLICE_BITS)
  ) error_adder (
    .a        (error_sum),
    .b        (error_carry),
    .carry_in (1'b0),
    .sum      (error_value)
  );

  assign error_negative = error_value[SLICE_BITS-1];

endmodule
