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
  // Kogge-Stone keeps the fanout on the loop path at two. The carry enters at
  // lane 0 rather than after the last level, so lanes below 2^L are resolved
  // at level L and need no map, which saves about a fifth of the cells.
  localparam int LEVELS = $clog2(LANES);

  // Map of a later lane range applied after an earlier one
  function automatic logic [7:0] compose(input logic [7:0] later, input logic [7:0] earlier);
    logic [7:0] result;
    for (int p = 0; p < 4; p++) begin
      result[2*p +: 2] = later[2*earlier[2*p +: 2] +: 2];
    end
    return result;
  endfunction

  for (genvar level = 0; level <= LEVELS; level++) begin : gen_level
    localparam int RESOLVED = 1 << level;
    localparam int DISTANCE = RESOLVED / 2;

    logic [2*RESOLVED-1:0] lane_decision;

    if (level < LEVELS) begin : gen_open
      logic [8*LANES-1:8*RESOLVED] lane_map;
    end

    // Lane 0 takes the carry from lane 63 of the previous vector
    if (level == 0) begin : gen_carry
      assign lane_decision     = cand_decision[2*carry +: 2];
      assign gen_open.lane_map = cand_decision[8*LANES-1:8];
    end else begin : gen_prefix
      logic [2*DISTANCE-1:0]       previous_decision;
      logic [8*LANES-1:8*DISTANCE] previous_map;

      assign previous_decision = gen_level[level-1].lane_decision;
      assign previous_map      = gen_level[level-1].gen_open.lane_map;

      for (genvar k = 0; k < LANES; k++) begin : gen_node
        if (k < DISTANCE) begin : gen_hold
          assign lane_decision[2*k +: 2] = previous_decision[2*k +: 2];
        end else if (k < RESOLVED) begin : gen_resolve
          assign lane_decision[2*k +: 2] = previous_map[8*k + 2*previous_decision[2*(k-DISTANCE) +: 2] +: 2];
        end else begin : gen_compose
          assign gen_open.lane_map[8*k +: 8] = compose(previous_map[8*k +: 8], previous_map[8*(k-DISTANCE) +: 8]);
        end
      end
    end
  end

  assign decision = gen_level[LEVELS].lane_decision;

endmodule
