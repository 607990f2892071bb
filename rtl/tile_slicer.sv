// ============================================================================
// tile_slicer.sv
// Floating-tap subtraction and speculative slicing of one lane
// ============================================================================

module tile_slicer
  import dfe_pkg::*;
#(
  localparam int TERM_BITS         = COEF_BITS + 2,
  localparam int SLICE_OFFSET_BITS = LEVEL_BITS + 1
) (
  input  logic                                      clk,
  input  logic                                      cand_enable,
  input  logic [FFE_OUT_BITS-1:0]                   ffe,
  input  logic [FLOAT_TAPS-1:0][1:0]                tap_index,
  input  logic [FLOAT_TAPS-1:0][3:0][TERM_BITS-1:0] float_term,
  input  logic [3:0][2:0][SLICE_OFFSET_BITS-1:0]    slice_offset,
  output logic [3:0][1:0]                           cand_q,
  output logic [SLICE_BITS-1:0]                     equalized_q
);

  // Floating term select
  // The terms come first and the FFE result last, so the late terms pass
  // the same three counter levels and the FFE result only one.
  logic [FLOAT_TAPS:0][SLICE_BITS-1:0] operand;

  for (genvar t = 0; t < FLOAT_TAPS; t++) begin : float_tap
    assign operand[t] = SLICE_BITS'(signed'(float_term[t][tap_index[t]]));
  end

  assign operand[FLOAT_TAPS] = SLICE_BITS'(signed'(ffe));

  // Carry-save z
  logic [1:0][SLICE_BITS-1:0] equalized_carry_save;

  tile_compress #(
    .WIDTH    (SLICE_BITS),
    .IN_ROWS  (FLOAT_TAPS + 1),
    .OUT_ROWS (2)
  ) term_tree (
    .row_in  (operand),
    .row_out (equalized_carry_save)
  );

  // Equalized sample z
  logic [SLICE_BITS-1:0] equalized;

  tile_adder #(
    .WIDTH (SLICE_BITS)
  ) equalized_adder (
    .a        (equalized_carry_save[0]),
    .b        (equalized_carry_save[1]),
    .carry_in (1'b0),
    .sum      (equalized)
  );

  // Comparisons z >= th[k] + h * level(p) as the sign of z + offset
  logic [3:0][1:0] cand;

  for (genvar p = 0; p < 4; p++) begin : candidate
    logic [2:0] reached;

    for (genvar k = 0; k < 3; k++) begin : threshold
      logic [SLICE_BITS-1:0] offset;
      logic [SLICE_BITS-1:0] compare_sum;
      logic [SLICE_BITS-1:0] compare_carry;
      logic [SLICE_BITS-1:0] difference;

      assign offset        = SLICE_BITS'(signed'(slice_offset[p][k]));
      assign compare_sum   = equalized_carry_save[0] ^ equalized_carry_save[1] ^ offset;
      assign compare_carry = ((equalized_carry_save[0] & equalized_carry_save[1])
                            | (equalized_carry_save[0] & offset)
                            | (equalized_carry_save[1] & offset)) << 1;

      tile_adder #(
        .WIDTH (SLICE_BITS)
      ) compare_adder (
        .a        (compare_sum),
        .b        (compare_carry),
        .carry_in (1'b0),
        .sum      (difference)
      );

      assign reached[k] = ~difference[SLICE_BITS-1];
    end

    // Count of thresholds reached
    assign cand[p][0] = reached[0] ^ reached[1] ^ reached[2];
    assign cand[p][1] = (reached[0] & reached[1]) | (reached[0] & reached[2]) | (reached[1] & reached[2]);
  end

  // Candidate and z registers
  always_ff @(posedge clk) begin
    if (cand_enable) begin
      cand_q <= cand;
    end else begin
      cand_q <= '0;
    end
  end

  always_ff @(posedge clk) begin
    equalized_q <= equalized;
  end

endmodule
