// ============================================================================
// search_best.sv
// Five strongest offsets and the strongest free one
// ============================================================================

module search_best
  import dfe_pkg::*;
#(
  parameter int OFFSETS  = 16,
  parameter int SUM_BITS = 14
) (
  input  logic                               clk,
  input  logic                               reset_n,
  input  logic                               scan_en,
  input  logic                               clear,
  input  logic                               candidate_select,
  input  logic [3:0]                         candidate_index,
  input  logic [3:0]                         pass,
  input  logic [OFFSETS*SUM_BITS-1:0]        accumulators,
  input  logic [FLOAT_TAPS*OFFSET_BITS-1:0]  tap_offset,
  output logic [OFFSET_BITS-1:0]             chosen_offset,
  output logic [SUM_BITS-1:0]                chosen_magnitude
);

  // Four taps hold at most four offsets, so one of the best five is free
  localparam int ENTRIES = FLOAT_TAPS + 1;

  // An accumulator counts agreeing lanes over 249 error words, so the
  // correlation is twice its distance from the midpoint
  localparam int ERROR_WORDS = CAPTURE_WORDS - 7;
  localparam int MIDPOINT    = ERROR_WORDS * LANES / 2;
  localparam int HALF_BITS   = SUM_BITS - 1;

  logic                      candidate_clock;
  logic                      list_clock;

  logic [SUM_BITS-1:0]       candidate_count;
  logic [HALF_BITS-1:0]      candidate_half;
  logic                      candidate_valid_q;
  logic [OFFSET_BITS-1:0]    candidate_offset_q;
  logic [HALF_BITS-1:0]      candidate_half_q;

  logic                      entry_valid_q  [ENTRIES];
  logic [OFFSET_BITS-1:0]    entry_offset_q [ENTRIES];
  logic [HALF_BITS-1:0]      entry_half_q   [ENTRIES];
  logic                      beaten         [ENTRIES];
  logic                      insert         [ENTRIES];
  logic                      shift          [ENTRIES];

  logic                      held           [ENTRIES];
  logic [OFFSET_BITS-1:0]    free_offset;
  logic [HALF_BITS-1:0]      free_half;
  logic [OFFSET_BITS-1:0]    chosen_offset_q;
  logic [HALF_BITS-1:0]      chosen_half_q;

  // Candidate magnitude
  assign candidate_count = accumulators[SUM_BITS*candidate_index +: SUM_BITS];

  always_comb begin
    if (candidate_count >= SUM_BITS'(MIDPOINT)) begin
      candidate_half = HALF_BITS'(candidate_count - SUM_BITS'(MIDPOINT));
    end else begin
      candidate_half = HALF_BITS'(SUM_BITS'(MIDPOINT) - candidate_count);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      candidate_valid_q <= 1'b0;
    end else begin
      candidate_valid_q <= candidate_select;
    end
  end

  clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (candidate_select | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (candidate_clock)
  );

  always_ff @(posedge candidate_clock) begin
    candidate_offset_q <= {pass, candidate_index};
    candidate_half_q   <= candidate_half;
  end

  // Sorted insertion
  // Candidates arrive in rising offset order and only a strictly larger
  // magnitude moves an entry down, so the lower offset stays first in a tie.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      beaten[e] = ~entry_valid_q[e] | (candidate_half_q > entry_half_q[e]);
    end
    insert[0] = beaten[0];
    shift[0]  = 1'b0;
    for (int e = 1; e < ENTRIES; e++) begin
      insert[e] = beaten[e] & ~beaten[e-1];
      shift[e]  = beaten[e] & beaten[e-1];
    end
  end

  clock_gate u_list_gate (
    .clk         (clk),
    .enable      (candidate_valid_q | clear | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (list_clock)
  );

  always_ff @(posedge list_clock) begin
    if (!reset_n || clear) begin
      for (int e = 0; e < ENTRIES; e++) begin
        entry_valid_q[e]  <= 1'b0;
        entry_offset_q[e] <= '0;
        entry_half_q[e]   <= '0;
      end
    end else if (candidate_valid_q) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (insert[e]) begin
          entry_valid_q[e]  <= 1'b1;
          entry_offset_q[e] <= candidate_offset_q;
          entry_half_q[e]   <= candidate_half_q;
        end
      end
      for (int e = 1; e < ENTRIES; e++) begin
        if (shift[e]) begin
          entry_valid_q[e]  <= entry_valid_q[e-1];
          entry_offset_q[e] <= entry_offset_q[e-1];
          entry_half_q[e]   <= entry_half_q[e-1];
        end
      end
    end
  end

  // First entry that no tap holds
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      held[e] = 1'b0;
      for (int t = 0; t < FLOAT_TAPS; t++) begin
        held[e] = held[e] | (entry_offset_q[e] == tap_offset[OFFSET_BITS*t +: OFFSET_BITS]);
      end
    end
    free_offset = entry_offset_q[ENTRIES-1];
    free_half   = entry_half_q[ENTRIES-1];
    for (int e = ENTRIES - 2; e >= 0; e--) begin
      if (!held[e]) begin
        free_offset = entry_offset_q[e];
        free_half   = entry_half_q[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      chosen_offset_q <= '0;
      chosen_half_q   <= '0;
    end else begin
      chosen_offset_q <= free_offset;
      chosen_half_q   <= free_half;
    end
  end

  assign chosen_offset    = chosen_offset_q;
  assign chosen_magnitude = {chosen_half_q, 1'b0};

endmodule
