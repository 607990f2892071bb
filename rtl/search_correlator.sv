// ============================================================================
// search_correlator.sv
// Sign correlation of sixteen offsets over streamed words
// ============================================================================

module search_correlator
  import dfe_pkg::*;
#(
  parameter int OFFSETS  = 16,
  parameter int SUM_BITS = 14
) (
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         scan_en,
  input  logic                         decision_read,
  input  logic                         error_read,
  input  logic                         error_first,
  input  logic [1:0]                   window_select,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2*LANES-1:0]           decision_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [LANES-1:0]             error_data,
  output logic [OFFSETS*SUM_BITS-1:0]  accumulators
);

  // Window of 64 + 15 decision signs starting at lane 64 - 16r - 15 of the
  // two-word pair, so offset i of the pass sees lane k at window bit 15 + k - i
  localparam int WINDOW        = LANES + OFFSETS - 1;
  localparam int WINDOW_BASE   = LANES - OFFSETS + 1;
  localparam int QUARTERS      = 4;
  localparam int QUARTER_LANES = LANES / QUARTERS;
  localparam int COUNT_BITS    = $clog2(QUARTER_LANES + 1);
  localparam int WORD_BITS     = $clog2(LANES + 1);

  logic                         decision_arrive_q;
  logic                         error_arrive_q;
  logic                         error_arrive_first_q;
  logic                         count_valid_q;
  logic                         count_first_q;
  logic                         accumulate_valid_q;
  logic                         accumulate_first_q;

  logic                         decision_clock;
  logic                         window_clock;
  logic                         count_clock;
  logic                         accumulate_clock;

  logic [LANES-1:0]             decision_sign;
  logic [LANES-1:0]             decision_sign_q;
  logic [LANES-1:0]             previous_sign_q;
  logic [2*LANES-1:0]           sign_pair;
  logic [WINDOW-1:0]            window;
  logic [WINDOW-1:0]            window_q;
  logic [LANES-1:0]             error_q;

  logic [COUNT_BITS-1:0]        quarter_count_q [OFFSETS][QUARTERS];
  logic [WORD_BITS-1:0]         word_count [OFFSETS];
  logic [SUM_BITS-1:0]          accumulator_q [OFFSETS];

  // Sixteen-bit population count as an adder tree
  function automatic logic [4:0] count_ones(input logic [15:0] bits);
    logic [1:0] pair [8];
    logic [2:0] quad [4];
    logic [3:0] octet [2];
    for (int p = 0; p < 8; p++) begin
      pair[p] = {1'b0, bits[2*p]} + {1'b0, bits[2*p+1]};
    end
    for (int p = 0; p < 4; p++) begin
      quad[p] = {1'b0, pair[2*p]} + {1'b0, pair[2*p+1]};
    end
    for (int p = 0; p < 2; p++) begin
      octet[p] = {1'b0, quad[2*p]} + {1'b0, quad[2*p+1]};
    end
    return {1'b0, octet[0]} + {1'b0, octet[1]};
  endfunction

  // Stage valid flags
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decision_arrive_q    <= 1'b0;
      error_arrive_q       <= 1'b0;
      error_arrive_first_q <= 1'b0;
      count_valid_q        <= 1'b0;
      count_first_q        <= 1'b0;
      accumulate_valid_q   <= 1'b0;
      accumulate_first_q   <= 1'b0;
    end else begin
      decision_arrive_q    <= decision_read;
      error_arrive_q       <= error_read;
      error_arrive_first_q <= error_first;
      count_valid_q        <= error_arrive_q;
      count_first_q        <= error_arrive_first_q;
      accumulate_valid_q   <= count_valid_q;
      accumulate_first_q   <= count_first_q;
    end
  end

  // Decision signs of the newest two words
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      decision_sign[k] = decision_data[2*k+1];
    end
  end

  clock_gate u_decision_gate (
    .clk         (clk),
    .enable      (decision_arrive_q | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (decision_clock)
  );

  always_ff @(posedge decision_clock) begin
    decision_sign_q <= decision_sign;
    previous_sign_q <= decision_sign_q;
  end

  // Window and error word
  assign sign_pair = {decision_sign_q, previous_sign_q};
  assign window    = sign_pair[WINDOW_BASE - OFFSETS * window_select +: WINDOW];

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (error_arrive_q | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (window_clock)
  );

  always_ff @(posedge window_clock) begin
    window_q <= window;
    error_q  <= error_data;
  end

  // Agreement counts by quarter word
  // A lane agrees when its error sign bit differs from its decision sign bit,
  // which is a product of +1 in the correlation.
  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_valid_q | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (count_clock)
  );

  always_ff @(posedge count_clock) begin
    for (int i = 0; i < OFFSETS; i++) begin
      for (int j = 0; j < QUARTERS; j++) begin
        quarter_count_q[i][j] <= count_ones(error_q[QUARTER_LANES*j +: QUARTER_LANES]
                                            ^ window_q[OFFSETS-1-i+QUARTER_LANES*j +: QUARTER_LANES]);
      end
    end
  end

  // Accumulate over the error words of the pass
  always_comb begin
    for (int i = 0; i < OFFSETS; i++) begin
      word_count[i] = (WORD_BITS'(quarter_count_q[i][0]) + WORD_BITS'(quarter_count_q[i][1]))
                    + (WORD_BITS'(quarter_count_q[i][2]) + WORD_BITS'(quarter_count_q[i][3]));
    end
  end

  clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (accumulate_valid_q | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clock)
  );

  always_ff @(posedge accumulate_clock) begin
    for (int i = 0; i < OFFSETS; i++) begin
      if (accumulate_first_q) begin
        accumulator_q[i] <= SUM_BITS'(word_count[i]);
      end else begin
        accumulator_q[i] <= accumulator_q[i] + SUM_BITS'(word_count[i]);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < OFFSETS; i++) begin
      accumulators[SUM_BITS*i +: SUM_BITS] = accumulator_q[i];
    end
  end

endmodule
