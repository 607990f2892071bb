// ============================================================================
// prefix_resolve.sv
// Parallel-prefix resolution of the first-tap decision chain
// ============================================================================

module prefix_resolve
  import dfe_pkg::*;
(
  input  logic [LANES*8-1:0] cand_decision,
  input  logic [1:0]         carry,
  output logic [LANES*2-1:0] decision
);

  // A lane map holds the decision for each previous index p in bits 2p+1:2p.
  // Kogge-Stone keeps every node at a fanout of two on the loop path.
  localparam int LEVELS = $clog2(LANES);

  logic [7:0] lane_map [LEVELS+1][LANES];

  // Map of a later lane range applied after an earlier one
  function automatic logic [7:0] compose(input logic [7:0] later, input logic [7:0] earlier);
    logic [7:0] result;
    for (int p = 0; p < 4; p++) begin
      result[2*p +: 2] = later[2*earlier[2*p +: 2] +: 2];
    end
    return result;
  endfunction

  // Single-lane maps
  for (genvar k = 0; k < LANES; k++) begin : gen_lane
    assign lane_map[0][k] = cand_decision[8*k +: 8];
  end

  // Prefix levels
  for (genvar level = 1; level <= LEVELS; level++) begin : gen_level
    localparam int DISTANCE = 1 << (level - 1);
    for (genvar k = 0; k < LANES; k++) begin : gen_node
      if (k >= DISTANCE) begin : gen_compose
        assign lane_map[level][k] = compose(lane_map[level-1][k], lane_map[level-1][k-DISTANCE]);
      end else begin : gen_pass
        assign lane_map[level][k] = lane_map[level-1][k];
      end
    end
  end

  // Carry from lane 63 of the previous vector
  for (genvar k = 0; k < LANES; k++) begin : gen_resolve
    assign decision[2*k +: 2] = lane_map[LEVELS][k][2*carry +: 2];
  end

endmodule
