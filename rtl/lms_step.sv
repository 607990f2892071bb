// ============================================================================
// lms_step.sv
// Saturating sign-sign step candidates of one weight
// ============================================================================

module lms_step
  import dfe_pkg::*;
(
  input  logic [WEIGHT_BITS-1:0] weight,
  input  logic [7:0]             step,
  output logic [WEIGHT_BITS-1:0] raised,
  output logic [WEIGHT_BITS-1:0] lowered
);

  logic [WEIGHT_BITS:0] up_sum;
  logic [WEIGHT_BITS:0] down_sum;

  // Both directions
  // The sign of the block sum arrives late, so both results are formed
  // before it and selected afterwards.
  assign up_sum   = {weight[WEIGHT_BITS-1], weight} + (WEIGHT_BITS+1)'(step);
  assign down_sum = {weight[WEIGHT_BITS-1], weight} - (WEIGHT_BITS+1)'(step);

  // Saturate to 16 bits signed
  assign raised  = (up_sum[WEIGHT_BITS] != up_sum[WEIGHT_BITS-1])
                 ? {1'b0, {(WEIGHT_BITS-1){1'b1}}} : up_sum[WEIGHT_BITS-1:0];
  assign lowered = (down_sum[WEIGHT_BITS] != down_sum[WEIGHT_BITS-1])
                 ? {1'b1, {(WEIGHT_BITS-1){1'b0}}} : down_sum[WEIGHT_BITS-1:0];

endmodule
