// ============================================================================
// dfe_tile_tb.sv
// Tile testbench against its own reference of the tile
// ============================================================================

module dfe_tile_tb;

  timeunit 1ns;
  timeprecision 1fs;

  // Sizes
  localparam int TAPS        = dfe_pkg::FFE_TAPS;
  localparam int SAMPLES     = TAPS + 3;
  localparam int WEIGHTS     = TAPS + 5;
  localparam int LANES       = 4;
  localparam int FLOAT_TAPS  = 4;

  // Run limits
  localparam int MAX_CYCLES  = 8192;
  localparam int FIRST_CHECK = 12;
  localparam int PRINT_LIMIT = 20;

  // Value profiles
  localparam int FULL        = 0;
  localparam int EXTREME     = 1;
  localparam int SMALL       = 2;

  // Ports
  logic                   clk;
  logic                   rst_n;
  logic                   scan_en;
  logic [3:0]             scan_in;
  logic [3:0]             scan_out;
  logic [7*SAMPLES-1:0]   sample_in;
  logic [8*TAPS-1:0]      coef_ffe;
  logic [7:0]             coef_first_tap;
  logic [31:0]            coef_float_weight;
  logic [29:0]            coef_threshold;
  logic [9:0]             coef_data_level;
  logic [31:0]            tap_decision;
  logic [31:0]            cand_decision;
  logic [9:0]             resolved_decision;
  logic [3:0]             error_sign;
  logic [4*WEIGHTS-1:0]   lms_partial;

  dfe_tile dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .sample_in         (sample_in),
    .coef_ffe          (coef_ffe),
    .coef_first_tap    (coef_first_tap),
    .coef_float_weight (coef_float_weight),
    .coef_threshold    (coef_threshold),
    .coef_data_level   (coef_data_level),
    .tap_decision      (tap_decision),
    .cand_decision     (cand_decision),
    .resolved_decision (resolved_decision),
    .error_sign        (error_sign),
    .lms_partial       (lms_partial)
  );

  // Pin values driven in each cycle
  logic [7*SAMPLES-1:0]   sample_history      [MAX_CYCLES];
  logic [8*TAPS-1:0]      ffe_history         [MAX_CYCLES];
  logic [7:0]             first_tap_history   [MAX_CYCLES];
  logic [31:0]            float_history       [MAX_CYCLES];
  logic [29:0]            threshold_history   [MAX_CYCLES];
  logic [9:0]             level_history       [MAX_CYCLES];
  logic [31:0]            tap_history         [MAX_CYCLES];
  logic [9:0]             resolved_history    [MAX_CYCLES];
  logic                   reset_history       [MAX_CYCLES];

  // Run settings
  real         period_ns;
  string       test_name;
  int          run_cycles;
  longint      seed;
  int          reset_rate;
  int          reset_length;
  int          hold_length;
  int          profile_weights [3];
  logic        setup_done        = 1'b0;
  logic        run_failed        = 1'b0;

  // Run state, set at the declarations because Verilator 5.046 drops
  // changes made by a timed task called under an if when the same
  // initial block assigned the variable before
  longint unsigned random_state;
  int          segment_remaining = 0;
  int          segment_profile   = FULL;
  int          hold_remaining    = 0;
  int          reset_remaining   = 0;
  int          mismatch_count    = 0;
  int          checked_cycles    = 0;
  int          valid_cand_count  = 0;
  int          valid_error_count = 0;

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // xorshift64, so every simulator draws the same stimulus for a seed
  function automatic longint unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % longint'(limit));
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic int pick_profile();
    int draw;
    draw = random_below(profile_weights[0] + profile_weights[1] + profile_weights[2]);
    if (draw < profile_weights[0]) begin
      return FULL;
    end
    if (draw < profile_weights[0] + profile_weights[1]) begin
      return EXTREME;
    end
    return SMALL;
  endfunction

  // Field of the segment's profile, now and then of another one
  function automatic int field_profile();
    if (random_below(4) == 0) begin
      return pick_profile();
    end
    return segment_profile;
  endfunction

  // Signed value of a width, as bits of that width
  function automatic int draw_value(input int width, input int profile, input int small_limit);
    int lowest;
    int highest;
    lowest = -(1 << (width - 1));
    highest = (1 << (width - 1)) - 1;
    if (profile == EXTREME) begin
      case (random_below(8))
        0: return lowest;
        1: return lowest + 1;
        2: return highest;
        3: return highest - 1;
        4: return 0;
        5: return -1;
        6: return 1;
        default: return random_range(lowest, highest);
      endcase
    end
    if (profile == SMALL) begin
      return random_range(-small_limit, small_limit);
    end
    return random_range(lowest, highest);
  endfunction

  // ==========================================================================
  // Reference of the tile
  // ==========================================================================

  function automatic int signed_value(input int bits, input int width);
    int masked;
    masked = bits & ((1 << width) - 1);
    if (masked >= (1 << (width - 1))) begin
      return masked - (1 << width);
    end
    return masked;
  endfunction

  function automatic int level(input logic [1:0] index);
    return 2 * int'(index) - 3;
  endfunction

  function automatic int sign_of(input int value);
    return (value >= 0) ? 1 : -1;
  endfunction

  // Round to nearest with ties away from zero, saturate to 9 bits
  function automatic int ffe_round(input int sum);
    int rounded;
    if (sum >= 0) begin
      rounded = (sum + 32) >>> 6;
    end
    else begin
      rounded = -((32 - sum) >>> 6);
    end
    if (rounded > 255) begin
      return 255;
    end
    if (rounded < -256) begin
      return -256;
    end
    return rounded;
  endfunction

  // Sample x[n-k] of a lane
  function automatic int sample_value(input int vector, input int lane, input int tap);
    return signed_value(int'(sample_history[vector][7*(lane+TAPS-1-tap) +: 7]), 7);
  endfunction

  // FFE codes as driven with the samples
  function automatic int ffe_code(input int vector, input int tap);
    return signed_value(int'(ffe_history[vector][8*tap +: 8]), 8);
  endfunction

  // Slicing codes as driven one cycle after the samples
  function automatic int first_tap_code(input int vector);
    return signed_value(int'(first_tap_history[vector+1]), 8);
  endfunction

  function automatic int float_code(input int vector, input int tap);
    return signed_value(int'(float_history[vector+1][8*tap +: 8]), 8);
  endfunction

  function automatic int threshold_code(input int vector, input int index);
    return signed_value(int'(threshold_history[vector+1][10*index +: 10]), 10);
  endfunction

  function automatic int data_level_code(input int vector);
    return signed_value(int'(level_history[vector+1]), 10);
  endfunction

  // Tap decisions registered at t+3, resolved decisions at t+6
  function automatic logic [1:0] tap_index(input int vector, input int tap, input int lane);
    return tap_history[vector+2][8*tap+2*lane +: 2];
  endfunction

  function automatic logic [1:0] resolved_index(input int vector, input int element);
    return resolved_history[vector+5][2*element +: 2];
  endfunction

  // Tile reset edge e follows rst_n low in cycle e-2
  function automatic logic valid_in_tile(input int vector, input int stages);
    for (int edge_index = vector + 1; edge_index <= vector + stages; edge_index++) begin
      if (reset_history[edge_index-2] == 1'b0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Equalized sample z[n]
  function automatic int equalized(input int vector, input int lane);
    int sum;
    int result;
    sum = 0;
    for (int tap = 0; tap < TAPS; tap++) begin
      sum = sum + ffe_code(vector, tap) * sample_value(vector, lane, tap);
    end
    result = ffe_round(sum);
    for (int tap = 0; tap < FLOAT_TAPS; tap++) begin
      result = result - float_code(vector, tap) * level(tap_index(vector, tap, lane));
    end
    return result;
  endfunction

  function automatic logic [31:0] reference_cand(input int vector);
    logic [31:0] result;
    int          slice_input;
    int          count;
    result = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int previous = 0; previous < 4; previous++) begin
        slice_input = equalized(vector, lane) - first_tap_code(vector) * level(2'(previous));
        count = 0;
        for (int index = 0; index < 3; index++) begin
          if (slice_input >= threshold_code(vector, index)) begin
            count = count + 1;
          end
        end
        result[8*lane+2*previous +: 2] = 2'(count);
      end
    end
    return result;
  endfunction

  // Error e[n] with the h and L that sliced the vector
  function automatic int error_value(input int vector, input int lane);
    int previous_level;
    int current_level;
    previous_level = level(resolved_index(vector, lane));
    current_level = level(resolved_index(vector, lane + 1));
    return equalized(vector, lane) - first_tap_code(vector) * previous_level - data_level_code(vector) * current_level;
  endfunction

  function automatic logic [3:0] reference_error_sign(input int vector);
    logic [3:0] result;
    for (int lane = 0; lane < LANES; lane++) begin
      result[lane] = (error_value(vector, lane) < 0);
    end
    return result;
  endfunction

  function automatic logic [4*WEIGHTS-1:0] reference_partial(input int vector);
    logic [4*WEIGHTS-1:0] result;
    int                   sum;
    int                   error_sign_value;
    result = '0;

    // FFE coefficients
    for (int tap = 0; tap < TAPS; tap++) begin
      sum = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        error_sign_value = sign_of(error_value(vector, lane));
        sum = sum + error_sign_value * sign_of(sample_value(vector, lane, tap));
      end
      result[4*tap +: 4] = 4'(sum);
    end

    // First tap
    sum = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      error_sign_value = sign_of(error_value(vector, lane));
      sum = sum + error_sign_value * sign_of(level(resolved_index(vector, lane)));
    end
    result[4*TAPS +: 4] = 4'(sum);

    // Floating taps
    for (int tap = 0; tap < FLOAT_TAPS; tap++) begin
      sum = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        error_sign_value = sign_of(error_value(vector, lane));
        sum = sum + error_sign_value * sign_of(level(tap_index(vector, tap, lane)));
      end
      result[4*(TAPS+1+tap) +: 4] = 4'(sum);
    end
    return result;
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Every code at one end of its range, for the widest equalized sample
  task automatic corner_coefficients();
    logic high;
    high = 1'(random_below(2));
    for (int tap = 0; tap < TAPS; tap++) begin
      coef_ffe[8*tap +: 8] = high ? 8'h7F : 8'h80;
    end
    coef_first_tap = (random_below(2) == 0) ? 8'h7F : 8'h80;
    for (int tap = 0; tap < FLOAT_TAPS; tap++) begin
      coef_float_weight[8*tap +: 8] = high ? 8'h80 : 8'h7F;
    end
    for (int index = 0; index < 3; index++) begin
      coef_threshold[10*index +: 10] = (random_below(2) == 0) ? 10'h1FF : 10'h200;
    end
    coef_data_level = (random_below(2) == 0) ? 10'h1FF : 10'h200;
  endtask

  task automatic change_coefficients();
    for (int tap = 0; tap < TAPS; tap++) begin
      if (random_below(2) == 0) begin
        coef_ffe[8*tap +: 8] = 8'(draw_value(8, field_profile(), 70));
      end
    end
    if (random_below(2) == 0) begin
      coef_first_tap = 8'(draw_value(8, field_profile(), 8));
    end
    for (int tap = 0; tap < FLOAT_TAPS; tap++) begin
      if (random_below(2) == 0) begin
        coef_float_weight[8*tap +: 8] = 8'(draw_value(8, field_profile(), 4));
      end
    end
    for (int index = 0; index < 3; index++) begin
      if (random_below(2) == 0) begin
        coef_threshold[10*index +: 10] = 10'(draw_value(10, field_profile(), 32));
      end
    end
    if (random_below(2) == 0) begin
      coef_data_level = 10'(draw_value(10, field_profile(), 8));
    end
  endtask

  task automatic drive_inputs(input int cycle);

    // Profile segments
    if (segment_remaining == 0) begin
      segment_profile = pick_profile();
      segment_remaining = random_range(16, 256);
    end
    segment_remaining = segment_remaining - 1;

    // Samples and decisions, new in every cycle
    for (int index = 0; index < SAMPLES; index++) begin
      sample_in[7*index +: 7] = 7'(draw_value(7, field_profile(), 4));
    end
    tap_decision = 32'(next_random());
    resolved_decision = 10'(next_random());
    if (segment_profile == EXTREME && random_below(2) == 0) begin
      tap_decision = (random_below(2) == 0) ? '1 : '0;
      resolved_decision = (random_below(2) == 0) ? '1 : '0;
    end

    // Coefficients, mostly held
    if (hold_remaining == 0 && segment_profile == EXTREME && random_below(4) == 0) begin
      corner_coefficients();
      hold_remaining = random_range(0, hold_length);
    end
    else if (hold_remaining == 0) begin
      change_coefficients();
      hold_remaining = random_range(0, hold_length);
    end
    else begin
      hold_remaining = hold_remaining - 1;
    end

    // Resets, the first one 10 cycles long
    if (cycle < 10) begin
      rst_n = 1'b0;
    end
    else if (reset_remaining > 0) begin
      rst_n = 1'b0;
      reset_remaining = reset_remaining - 1;
    end
    else if (cycle == run_cycles / 2 || random_below(reset_rate) == 0) begin
      rst_n = 1'b0;
      reset_remaining = random_range(0, reset_length - 1);
    end
    else begin
      rst_n = 1'b1;
    end

    // Record the pins of this cycle
    sample_history[cycle] = sample_in;
    ffe_history[cycle] = coef_ffe;
    first_tap_history[cycle] = coef_first_tap;
    float_history[cycle] = coef_float_weight;
    threshold_history[cycle] = coef_threshold;
    level_history[cycle] = coef_data_level;
    tap_history[cycle] = tap_decision;
    resolved_history[cycle] = resolved_decision;
    reset_history[cycle] = rst_n;
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================

  task automatic report_mismatch(input int cycle, input int vector, input string field, input logic [63:0] expected, input logic [63:0] actual);
    mismatch_count = mismatch_count + 1;
    if (mismatch_count <= PRINT_LIMIT) begin
      $display("mismatch cycle %0d vector %0d %s expected %h actual %h", cycle, vector, field, expected, actual);
    end
  endtask

  task automatic check_outputs(input int cycle);
    logic [31:0]          expected_cand;
    logic [3:0]           expected_sign;
    logic [4*WEIGHTS-1:0] expected_partial;
    int                   vector;

    // Candidates of the vector from cycle-4
    vector = cycle - 4;
    expected_cand = '0;
    if (valid_in_tile(vector, 4)) begin
      expected_cand = reference_cand(vector);
      valid_cand_count = valid_cand_count + 1;
    end
    if (cand_decision !== expected_cand) begin
      report_mismatch(cycle, vector, "cand_decision", 64'(expected_cand), 64'(cand_decision));
    end

    // Error signs and partial sums of the vector from cycle-7
    vector = cycle - 7;
    expected_sign = '0;
    expected_partial = '0;
    if (valid_in_tile(vector, 7)) begin
      expected_sign = reference_error_sign(vector);
      expected_partial = reference_partial(vector);
      valid_error_count = valid_error_count + 1;
    end
    if (error_sign !== expected_sign) begin
      report_mismatch(cycle, vector, "error_sign", 64'(expected_sign), 64'(error_sign));
    end
    if (lms_partial !== expected_partial) begin
      report_mismatch(cycle, vector, "lms_partial", 64'(expected_partial), 64'(lms_partial));
    end
    checked_cycles = checked_cycles + 1;
  endtask

  // ==========================================================================
  // Run settings
  // ==========================================================================

  task automatic select_test(output logic known);
    known = 1'b1;
    reset_rate = 1500;
    reset_length = 12;
    run_cycles = 3000;
    if (test_name == "random") begin
      run_cycles = 4000;
      seed = 1;
      hold_length = 64;
      profile_weights = '{2, 1, 1};
    end
    else if (test_name == "extremes") begin
      seed = 2;
      hold_length = 16;
      profile_weights = '{1, 6, 1};
    end
    else if (test_name == "resets") begin
      seed = 3;
      reset_rate = 30;
      hold_length = 32;
      profile_weights = '{2, 1, 1};
    end
    else if (test_name == "coef_changes") begin
      seed = 4;
      hold_length = 0;
      profile_weights = '{2, 1, 1};
    end
    else if (test_name == "ties") begin
      seed = 5;
      hold_length = 8;
      profile_weights = '{1, 0, 6};
    end
    else begin
      known = 1'b0;
    end
  endtask

  // Drive after each edge, check just before the next
  task automatic run_test();
    for (int cycle = 0; cycle < run_cycles; cycle++) begin
      @(posedge clk);
      #(period_ns * 0.1);
      drive_inputs(cycle);
      #(period_ns * 0.8);
      if (cycle >= FIRST_CHECK) begin
        check_outputs(cycle);
      end
    end
  endtask

  // ==========================================================================
  // Clock
  // ==========================================================================

  initial begin
    clk = 1'b0;
    wait (setup_done);
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin
    wait (setup_done);
    #(period_ns * (run_cycles + 64));
    $display("watchdog: run did not end after %0d cycles", run_cycles + 64);
    $display("BENCH FAIL");
    $finish;
  end

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    logic known;
    int   requested_cycles;

    // Idle pins in reset
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    sample_in = '0;
    coef_ffe = '0;
    coef_first_tap = '0;
    coef_float_weight = '0;
    coef_threshold = '0;
    coef_data_level = '0;
    tap_decision = '0;
    resolved_decision = '0;

    // Plusargs
    period_ns = 1.2047;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("period %0.4f ns", period_ns);
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    select_test(known);
    if (!known) begin
      $display("unknown test %s", test_name);
      run_failed = 1'b1;
    end
    if ($value$plusargs("cycles=%d", requested_cycles)) begin
      run_cycles = requested_cycles;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end
    if (known && (run_cycles < FIRST_CHECK + 100 || run_cycles > MAX_CYCLES)) begin
      $display("cycles %0d outside %0d to %0d", run_cycles, FIRST_CHECK + 100, MAX_CYCLES);
      run_failed = 1'b1;
    end

    // A run that can't start runs no cycle
    if (run_failed) begin
      run_cycles = 0;
    end
    else begin
      $display("test %s, %0d cycles, FFE_TAPS %0d", test_name, run_cycles, TAPS);
    end
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed);
    setup_done = 1'b1;
    run_test();
    if (!run_failed) begin
      $display("checked %0d cycles, %0d valid candidate vectors, %0d valid error vectors", checked_cycles, valid_cand_count, valid_error_count);
    end

    // A run that hardly leaves reset judges too little
    if (!run_failed && (valid_cand_count < run_cycles / 4 || valid_error_count < run_cycles / 4)) begin
      $display("too few valid vectors to judge the tile");
      run_failed = 1'b1;
    end

    // Verdict
    if (mismatch_count > 0) begin
      $display("%0d mismatches", mismatch_count);
      $display("BENCH FAIL");
    end
    else if (run_failed) begin
      $display("BENCH FAIL");
    end
    else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
