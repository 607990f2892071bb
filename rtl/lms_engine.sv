// ============================================================================
// lms_engine.sv
// LMS accumulators, live weights and floating-tap delays
// ============================================================================

module lms_engine
  import dfe_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      reset_n,
  input  logic                                      scan_en,

  input  logic [TILES*PARTIAL_BITS*LMS_WEIGHTS-1:0] lms_partial,
  output logic                                      boundary,

  input  logic                                      adapt_ffe,
  input  logic                                      adapt_first_tap,
  input  logic                                      adapt_float,
  input  logic [7:0]                                step_ffe,
  input  logic [7:0]                                step_dfe,
  input  logic [7:0]                                idle_threshold,
  input  logic [15:0]                               search_hold,

  input  logic [WEIGHT_BITS*FFE_TAPS-1:0]           ffe_start,
  input  logic [WEIGHT_BITS-1:0]                    first_tap_start,
  input  logic [WEIGHT_BITS*FLOAT_TAPS-1:0]         float_weight_start,
  input  logic [DELAY_BITS*FLOAT_TAPS-1:0]          float_delay_start,

  input  logic                                      write_strobe,
  input  logic [5:0]                                write_address,
  input  logic [WEIGHT_BITS-1:0]                    write_data,

  input  logic                                      search_end,
  input  logic [OFFSET_BITS-1:0]                    search_offset,
  output logic                                      moved,
  output logic [1:0]                                moved_tap,

  output logic [WEIGHT_BITS*FFE_TAPS-1:0]           ffe_weight,
  output logic [WEIGHT_BITS-1:0]                    first_tap_weight,
  output logic [WEIGHT_BITS*FLOAT_TAPS-1:0]         float_weight,
  output logic [DELAY_BITS*FLOAT_TAPS-1:0]          float_delay
);

  // Weight index: FFE 0 .. T-1, first tap T, floating T+1 .. T+4
  localparam int WEIGHTS         = LMS_WEIGHTS;
  localparam int FIRST_TAP_INDEX = FFE_TAPS;
  localparam int FLOAT_INDEX     = FFE_TAPS + 1;
  localparam int COUNT_BITS      = $clog2(BLOCK_CYCLES);
  localparam int DISCARD_EDGES   = 7;

  // Word addresses of the core registers
  localparam logic [5:0] WORD_FFE_WEIGHT   = 6'h10;
  localparam logic [5:0] WORD_FIRST_TAP    = 6'h18;
  localparam logic [5:0] WORD_FLOAT_WEIGHT = 6'h1C;
  localparam logic [5:0] WORD_FLOAT_DELAY  = 6'h20;

  function automatic logic [5:0] weight_word(input int index);
    if (index < FIRST_TAP_INDEX) begin
      return WORD_FFE_WEIGHT + 6'(index);
    end else if (index == FIRST_TAP_INDEX) begin
      return WORD_FIRST_TAP;
    end else begin
      return WORD_FLOAT_WEIGHT + 6'(index - FLOAT_INDEX);
    end
  endfunction

  // ==========================================================================
  // Block counter
  // ==========================================================================

  logic [COUNT_BITS-1:0] block_count_q;
  logic                  boundary_enable;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      block_count_q <= '0;
    end else begin
      block_count_q <= block_count_q + 1'b1;
    end
  end

  assign boundary = &block_count_q;

  // Gates of the live registers also open for the reset
  assign boundary_enable = boundary | !reset_n;

  // ==========================================================================
  // Search move
  // ==========================================================================

  logic [WEIGHT_BITS-1:0] weight [WEIGHTS];
  logic [FLOAT_TAPS-1:0]  hold_zero;
  logic [FLOAT_TAPS-1:0]  delay_pending;
  logic [7:0]             code [FLOAT_TAPS];
  logic [7:0]             magnitude [FLOAT_TAPS];
  logic [FLOAT_TAPS-1:0]  eligible;
  logic [FLOAT_TAPS-1:0]  first_eligible;
  logic [FLOAT_TAPS-1:0]  tap_moved;
  logic [FLOAT_TAPS-1:0]  delay_write;
  logic [FLOAT_TAPS-1:0]  delay_change;
  logic [DELAY_BITS-1:0]  moved_delay;

  // Idle taps
  // The magnitude is unsigned, so a code of -128 counts as 128.
  for (genvar t = 0; t < FLOAT_TAPS; t++) begin : idle_check
    assign code[t]      = weight[FLOAT_INDEX+t][WEIGHT_BITS-1 -: 8];
    assign magnitude[t] = code[t][7] ? -code[t] : code[t];
    assign eligible[t]  = (magnitude[t] < idle_threshold) && hold_zero[t] && !delay_pending[t];
  end

  // Lowest eligible tap moves
  assign first_eligible[0] = eligible[0];

  for (genvar t = 1; t < FLOAT_TAPS; t++) begin : priority_chain
    assign first_eligible[t] = eligible[t] & ~|eligible[t-1:0];
  end

  assign tap_moved = {FLOAT_TAPS{boundary & search_end}} & first_eligible;
  assign moved     = |tap_moved;
  assign moved_tap = {tap_moved[3] | tap_moved[2], tap_moved[3] | tap_moved[1]};

  assign moved_delay  = DELAY_BITS'(DELAY_MIN) + DELAY_BITS'(search_offset);
  assign delay_write  = {FLOAT_TAPS{boundary}} & delay_pending;
  assign delay_change = delay_write | tap_moved;

  // ==========================================================================
  // Floating-tap delays
  // ==========================================================================

  logic [FLOAT_TAPS-1:0] discard;

  for (genvar t = 0; t < FLOAT_TAPS; t++) begin : tap_slice

    logic                  pending_load;
    logic                  pending_q;
    logic                  pending_clk;
    logic [DELAY_BITS-1:0] pending_value_q;
    logic                  delay_clk;
    logic [DELAY_BITS-1:0] delay_q;
    logic [15:0]           hold_q;
    logic                  hold_zero_q;
    logic [2:0]            discard_q;

    assign pending_load = write_strobe && (write_address == WORD_FLOAT_DELAY + 6'(t));

    // Pending write
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        pending_q <= 1'b0;
      end else if (pending_load) begin
        pending_q <= 1'b1;
      end else if (boundary) begin
        pending_q <= 1'b0;
      end
    end

    assign delay_pending[t] = pending_q;

    // The pending value has no reset, so its gate enable leaves the reset
    // out. The flag above qualifies the value.
    clock_gate pending_gate (
      .clk         (clk),
      .enable      (pending_load),
      .test_enable (scan_en),
      .gated_clk   (pending_clk)
    );

    always_ff @(posedge pending_clk) begin
      pending_value_q <= write_data[DELAY_BITS-1:0];
    end

    // Live delay and hold counter
    clock_gate delay_gate (
      .clk         (clk),
      .enable      (boundary_enable),
      .test_enable (scan_en),
      .gated_clk   (delay_clk)
    );

    always_ff @(posedge delay_clk) begin
      if (!reset_n) begin
        delay_q     <= float_delay_start[DELAY_BITS*t +: DELAY_BITS];
        hold_q      <= '0;
        hold_zero_q <= 1'b1;
      end else begin
        if (delay_write[t]) begin
          delay_q <= pending_value_q;
        end else if (tap_moved[t]) begin
          delay_q <= moved_delay;
        end
        if (delay_change[t]) begin
          hold_q      <= search_hold;
          hold_zero_q <= search_hold == '0;
        end else begin
          if (!hold_zero_q) begin
            hold_q <= hold_q - 1'b1;
          end
          hold_zero_q <= hold_q[15:1] == '0;
        end
      end
    end

    // The zero flag keeps the wide compare off the move path
    assign hold_zero[t] = hold_zero_q;

    // Discard window after a delay change
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        discard_q <= '0;
      end else if (delay_change[t]) begin
        discard_q <= 3'(DISCARD_EDGES);
      end else if (discard_q != '0) begin
        discard_q <= discard_q - 1'b1;
      end
    end

    assign discard[t] = delay_change[t] | (discard_q != '0);

    assign float_delay[DELAY_BITS*t +: DELAY_BITS] = delay_q;

  end

  // ==========================================================================
  // Weights
  // ==========================================================================

  logic [WEIGHT_BITS*WEIGHTS-1:0] start_value;
  logic [WEIGHTS-1:0]             weight_delay_change;
  logic [WEIGHTS-1:0]             weight_discard;

  assign start_value         = {float_weight_start, first_tap_start, ffe_start};
  assign weight_delay_change = {delay_change, {(FLOAT_INDEX){1'b0}}};
  assign weight_discard      = {discard, {(FLOAT_INDEX){1'b0}}};

  for (genvar w = 0; w < WEIGHTS; w++) begin : weight_slice

    logic [TILES*PARTIAL_BITS-1:0] partial;
    logic [ACCUM_BITS-1:0]         block_sum;
    logic                          delay_changed;
    logic                          adapt;
    logic [7:0]                    step;
    logic                          raise;
    logic [WEIGHT_BITS-1:0]        raised;
    logic [WEIGHT_BITS-1:0]        lowered;
    logic [WEIGHT_BITS-1:0]        next_weight;
    logic                          pending_load;
    logic                          pending_q;
    logic                          pending_clk;
    logic [WEIGHT_BITS-1:0]        pending_value_q;
    logic                          weight_clk;
    logic [WEIGHT_BITS-1:0]        weight_q;

    // Partial sums of this weight
    for (genvar j = 0; j < TILES; j++) begin : tile_partial
      assign partial[PARTIAL_BITS*j +: PARTIAL_BITS] =
        lms_partial[PARTIAL_BITS*(WEIGHTS*j+w) +: PARTIAL_BITS];
    end

    lms_accumulator accumulator_unit (
      .clk         (clk),
      .reset_n     (reset_n),
      .boundary    (boundary),
      .discard     (weight_discard[w]),
      .partial     (partial),
      .block_sum   (block_sum)
    );

    // Sign-sign update
    // FFE coefficients move against the correlation, DFE weights with it.
    if (w < FIRST_TAP_INDEX) begin : ffe_group
      assign adapt = adapt_ffe;
      assign step  = step_ffe;
      assign raise = block_sum[ACCUM_BITS-1];
    end else if (w == FIRST_TAP_INDEX) begin : first_tap_group
      assign adapt = adapt_first_tap;
      assign step  = step_dfe;
      assign raise = !block_sum[ACCUM_BITS-1];
    end else begin : float_group
      assign adapt = adapt_float;
      assign step  = step_dfe;
      assign raise = !block_sum[ACCUM_BITS-1];
    end

    lms_step step_unit (
      .weight  (weight_q),
      .step    (step),
      .raised  (raised),
      .lowered (lowered)
    );

    // Pending write
    assign pending_load = write_strobe && (write_address == weight_word(w));

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        pending_q <= 1'b0;
      end else if (pending_load) begin
        pending_q <= 1'b1;
      end else if (boundary) begin
        pending_q <= 1'b0;
      end
    end

    clock_gate pending_gate (
      .clk         (clk),
      .enable      (pending_load),
      .test_enable (scan_en),
      .gated_clk   (pending_clk)
    );

    always_ff @(posedge pending_clk) begin
      pending_value_q <= write_data;
    end

    // Boundary update order
    assign delay_changed = weight_delay_change[w];

    always_comb begin
      if (pending_q) begin
        next_weight = pending_value_q;
      end else if (delay_changed) begin
        next_weight = '0;
      end else if (adapt && (block_sum != '0)) begin
        next_weight = raise ? raised : lowered;
      end else begin
        next_weight = weight_q;
      end
    end

    // Live weight
    clock_gate weight_gate (
      .clk         (clk),
      .enable      (boundary_enable),
      .test_enable (scan_en),
      .gated_clk   (weight_clk)
    );

    always_ff @(posedge weight_clk) begin
      if (!reset_n) begin
        weight_q <= start_value[WEIGHT_BITS*w +: WEIGHT_BITS];
      end else begin
        weight_q <= next_weight;
      end
    end

    assign weight[w] = weight_q;

  end

  // ==========================================================================
  // Live weight outputs
  // ==========================================================================

  for (genvar k = 0; k < FFE_TAPS; k++) begin : ffe_output
    assign ffe_weight[WEIGHT_BITS*k +: WEIGHT_BITS] = weight[k];
  end

  assign first_tap_weight = weight[FIRST_TAP_INDEX];

  for (genvar t = 0; t < FLOAT_TAPS; t++) begin : float_output
    assign float_weight[WEIGHT_BITS*t +: WEIGHT_BITS] = weight[FLOAT_INDEX+t];
  end

endmodule
