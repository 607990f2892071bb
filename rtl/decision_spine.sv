// ============================================================================
// decision_spine.sv
// Decision resolution, history and floating-tap rotators
// ============================================================================

module decision_spine
  import dfe_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     reset_n,
  input  logic [TILES*TILE_LANES*8-1:0]            cand_decision,
  input  logic [FLOAT_TAPS*OFFSET_BITS-1:0]        tap_offset,
  output logic [LANES*2-1:0]                       decision_q,
  output logic [LANES*2-1:0]                       capture_decision,
  output logic [TILES*FLOAT_TAPS*TILE_LANES*2-1:0] tap_decision,
  output logic [TILES*(TILE_LANES+1)*2-1:0]        resolved_decision
);

  localparam int VECTOR_BITS   = LANES * 2;
  localparam int TILE_BITS     = TILE_LANES * 2;
  localparam int TILE_TAPS     = FLOAT_TAPS * TILE_BITS;
  localparam int TILE_RESOLVED = (TILE_LANES + 1) * 2;

  logic [VECTOR_BITS-1:0]            decision;
  logic [VECTOR_BITS-1:0]            history_1;
  logic [VECTOR_BITS-1:0]            history_2;
  logic [VECTOR_BITS-1:0]            history_3;
  logic [VECTOR_BITS-1:2]            history_4;
  logic [HISTORY*VECTOR_BITS-1:2]    history;
  logic [FLOAT_TAPS*OFFSET_BITS-1:0] rotate_select_1;
  logic [FLOAT_TAPS*SELECT_COPIES-1:0] rotate_select_2;
  logic [VECTOR_BITS-1:0]            rotated [FLOAT_TAPS];

  // First-tap chain, lane 4j+l of the tile ports is lane 4j+l of the vector
  prefix_resolve u_prefix_resolve (
    .cand_decision (cand_decision),
    .carry         (decision_q[VECTOR_BITS-1 -: 2]),
    .decision      (decision)
  );

  // Decision and history registers. Lane 0 of the oldest vector is never
  // selected by a rotator, so it is not kept.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decision_q <= '0;
      history_1  <= '0;
      history_2  <= '0;
      history_3  <= '0;
      history_4  <= '0;
    end else begin
      decision_q <= decision;
      history_1  <= decision_q;
      history_2  <= history_1;
      history_3  <= history_2;
      history_4  <= history_3[VECTOR_BITS-1:2];
    end
  end

  // Rotator selects, two stages so that a tile loads its taps with the delay
  // that was live two edges earlier. The second stage holds select_count(L)
  // equal copies of offset bit L of each tap, each steering one slice of
  // its shift level, so that no register drives a whole level. Synthesis
  // keeps the copies apart (flow/dfe_top/synth_memory.tcl).
  always_ff @(posedge clk) begin
    rotate_select_1 <= tap_offset;
  end

  for (genvar t = 0; t < FLOAT_TAPS; t++) begin : gen_select
    for (genvar level = 0; level < OFFSET_BITS; level++) begin : gen_level
      for (genvar k = 0; k < select_count(level); k++) begin : gen_copy
        always_ff @(posedge clk) begin
          rotate_select_2[t*SELECT_COPIES + select_base(level) + k] <= rotate_select_1[t*OFFSET_BITS + level];
        end
      end
    end
  end

  // Rotators over five vectors, oldest in the low bits
  assign history = {decision_q, history_1, history_2, history_3, history_4};

  for (genvar t = 0; t < FLOAT_TAPS; t++) begin : gen_rotator
    tap_rotator u_tap_rotator (
      .history (history),
      .select  (rotate_select_2[t*SELECT_COPIES +: SELECT_COPIES]),
      .rotated (rotated[t])
    );
  end

  // Tap decisions and resolved decisions to tile j
  for (genvar j = 0; j < TILES; j++) begin : gen_tile_feed
    for (genvar t = 0; t < FLOAT_TAPS; t++) begin : gen_tap
      assign tap_decision[TILE_TAPS*j + TILE_BITS*t +: TILE_BITS] = rotated[t][TILE_BITS*j +: TILE_BITS];
    end

    if (j == 0) begin : gen_first
      assign resolved_decision[1:0] = history_1[VECTOR_BITS-1 -: 2];
    end else begin : gen_other
      assign resolved_decision[TILE_RESOLVED*j +: 2] = decision_q[TILE_BITS*j - 2 +: 2];
    end
    assign resolved_decision[TILE_RESOLVED*j + 2 +: TILE_BITS] = decision_q[TILE_BITS*j +: TILE_BITS];
  end

  // Capture feed holds vector t after edge t+7
  assign capture_decision = history_2;

endmodule
