// ============================================================================
// lms_accumulator.sv
// Block sum of one weight over sixteen tiles
// ============================================================================

module lms_accumulator
  import dfe_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          boundary,
  input  logic                          discard,
  input  logic [TILES*PARTIAL_BITS-1:0] partial,
  output logic [ACCUM_BITS-1:0]         block_sum
);

  logic [PARTIAL_BITS:0]   pair_sum [8];
  logic [PARTIAL_BITS+1:0] quad_sum [4];
  logic [PARTIAL_BITS+2:0] octet_sum [2];
  logic [PARTIAL_BITS+3:0] tile_sum;
  logic [PARTIAL_BITS+3:0] tile_sum_q;
  logic [ACCUM_BITS-1:0]   accumulator_q;

  // Balanced tree over the tiles
  for (genvar i = 0; i < 8; i++) begin : pair
    assign pair_sum[i] = {partial[PARTIAL_BITS*(2*i+1)-1], partial[PARTIAL_BITS*2*i +: PARTIAL_BITS]}
                       + {partial[PARTIAL_BITS*(2*i+2)-1], partial[PARTIAL_BITS*(2*i+1) +: PARTIAL_BITS]};
  end

  for (genvar i = 0; i < 4; i++) begin : quad
    assign quad_sum[i] = {pair_sum[2*i][PARTIAL_BITS], pair_sum[2*i]}
                       + {pair_sum[2*i+1][PARTIAL_BITS], pair_sum[2*i+1]};
  end

  for (genvar i = 0; i < 2; i++) begin : octet
    assign octet_sum[i] = {quad_sum[2*i][PARTIAL_BITS+1], quad_sum[2*i]}
                        + {quad_sum[2*i+1][PARTIAL_BITS+1], quad_sum[2*i+1]};
  end

  assign tile_sum = {octet_sum[0][PARTIAL_BITS+2], octet_sum[0]}
                  + {octet_sum[1][PARTIAL_BITS+2], octet_sum[1]};

  // Newest contribution
  // The tile sum and the accumulator add get a cycle each, so the block sum
  // is the accumulator plus the contribution registered last.
  always_ff @(posedge clk) begin
    if (!reset_n || discard) begin
      tile_sum_q <= '0;
    end else begin
      tile_sum_q <= tile_sum;
    end
  end

  // Block sum
  assign block_sum = accumulator_q
                   + {{(ACCUM_BITS-PARTIAL_BITS-4){tile_sum_q[PARTIAL_BITS+3]}}, tile_sum_q};

  // Restart at each boundary
  always_ff @(posedge clk) begin
    if (!reset_n || boundary) begin
      accumulator_q <= '0;
    end else begin
      accumulator_q <= block_sum;
    end
  end

endmodule
