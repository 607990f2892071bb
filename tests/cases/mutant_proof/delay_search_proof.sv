// ============================================================================
// delay_search_proof.sv
// Miter of delay_search and its read-window mutant
// ============================================================================

module delay_search_proof
  import dfe_pkg::*;
(
  input  logic                              reset_free,
  input  logic                              boundary_free,
  input  logic                              search_start_free,
  input  logic                              search_auto_free,
  input  logic [2*LANES-1:0]                capture_decision_free,
  input  logic [LANES-1:0]                  capture_error_free,
  input  logic [FLOAT_TAPS*OFFSET_BITS-1:0] tap_offset_free,
  input  logic                              moved_free,
  input  logic [1:0]                        moved_tap_free
);

  // Core clock, one edge every two solver steps
  logic [1:0] phase;
  logic       started;
  logic       clk;

  proof_clock steps (
    .phase   (phase),
    .started (started)
  );

  assign clk = phase[0];

  // Inputs, changed at core edges only. The first core edge is a reset.
  logic                              reset_n = 1'b0;
  logic                              boundary;
  logic                              search_start;
  logic                              search_auto;
  logic [2*LANES-1:0]                capture_decision;
  logic [LANES-1:0]                  capture_error;
  logic [FLOAT_TAPS*OFFSET_BITS-1:0] tap_offset;
  logic                              moved;
  logic [1:0]                        moved_tap;

  always_ff @(posedge clk) begin
    reset_n          <= reset_free;
    boundary         <= boundary_free;
    search_start     <= search_start_free;
    search_auto      <= search_auto_free;
    capture_decision <= capture_decision_free;
    capture_error    <= capture_error_free;
    tap_offset       <= tap_offset_free;
    moved            <= moved_free;
    moved_tap        <= moved_tap_free;
  end

  // Original and mutant
  // Scan shift is held off, as in functional operation.
  logic                   gold_busy,          mutant_busy;
  logic                   gold_search_end,    mutant_search_end;
  logic [OFFSET_BITS-1:0] gold_result_offset, mutant_result_offset;
  logic [31:0]            gold_search_result, mutant_search_result;
  logic [7:0]             gold_search_count,  mutant_search_count;
  logic [7:0]             gold_move_count,    mutant_move_count;

  delay_search gold (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (1'b0),
    .boundary         (boundary),
    .search_start     (search_start),
    .search_auto      (search_auto),
    .capture_decision (capture_decision),
    .capture_error    (capture_error),
    .tap_offset       (tap_offset),
    .moved            (moved),
    .moved_tap        (moved_tap),
    .busy             (gold_busy),
    .search_end       (gold_search_end),
    .result_offset    (gold_result_offset),
    .search_result    (gold_search_result),
    .search_count     (gold_search_count),
    .move_count       (gold_move_count)
  );

  delay_search_mutant mutant (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (1'b0),
    .boundary         (boundary),
    .search_start     (search_start),
    .search_auto      (search_auto),
    .capture_decision (capture_decision),
    .capture_error    (capture_error),
    .tap_offset       (tap_offset),
    .moved            (moved),
    .moved_tap        (moved_tap),
    .busy             (mutant_busy),
    .search_end       (mutant_search_end),
    .result_offset    (mutant_result_offset),
    .search_result    (mutant_search_result),
    .search_count     (mutant_search_count),
    .move_count       (mutant_move_count)
  );

  // ==========================================================================
  // Memories
  // ==========================================================================

  // Both copies write the same words, as the checks below show, so one
  // address read in one cycle returns one word to both. Every other read
  // word and every output of a cycle without a read is free in each copy.
  logic same_decision_read;
  logic same_error_read;

  always_ff @(posedge clk) begin
    same_decision_read <= gold.u_decision_memory.chip_enable
                        && mutant.u_decision_memory.chip_enable
                        && (gold.u_decision_memory.address == mutant.u_decision_memory.address);
    same_error_read    <= gold.u_error_memory.chip_enable
                        && mutant.u_error_memory.chip_enable
                        && (gold.u_error_memory.address == mutant.u_error_memory.address);
  end

  always_comb begin
    if (same_decision_read) begin
      assume (gold.u_decision_memory.read_data == mutant.u_decision_memory.read_data);
    end
    if (same_error_read) begin
      assume (gold.u_error_memory.read_data == mutant.u_error_memory.read_data);
    end
  end

  // ==========================================================================
  // State relation
  // ==========================================================================

  // Registers that the mutant never changes
  logic same_control;
  logic same_best;

  assign same_control = (gold.busy_q == mutant.busy_q)
                     && (gold.running_q == mutant.running_q)
                     && (gold.step_q == mutant.step_q)
                     && (gold.end_q == mutant.end_q)
                     && (gold.start_q == mutant.start_q)
                     && (gold.capture_enable_q == mutant.capture_enable_q)
                     && (gold.capture_decision_q == mutant.capture_decision_q)
                     && (gold.capture_error_q == mutant.capture_error_q)
                     && (gold.correlate_q == mutant.correlate_q)
                     && (gold.pass_q == mutant.pass_q)
                     && (gold.local_q == mutant.local_q)
                     && (gold.write_q == mutant.write_q)
                     && (gold.error_read_q == mutant.error_read_q)
                     && (gold.error_first_q == mutant.error_first_q)
                     && (gold.error_address_q == mutant.error_address_q)
                     && (gold.candidate_select_q == mutant.candidate_select_q)
                     && (gold.candidate_index_q == mutant.candidate_index_q)
                     && (gold.result_q == mutant.result_q)
                     && (gold.search_count_q == mutant.search_count_q)
                     && (gold.move_count_q == mutant.move_count_q)
                     && (gold.u_correlator.error_arrive_q == mutant.u_correlator.error_arrive_q)
                     && (gold.u_correlator.error_arrive_first_q == mutant.u_correlator.error_arrive_first_q)
                     && (gold.u_correlator.count_valid_q == mutant.u_correlator.count_valid_q)
                     && (gold.u_correlator.count_first_q == mutant.u_correlator.count_first_q)
                     && (gold.u_correlator.accumulate_valid_q == mutant.u_correlator.accumulate_valid_q)
                     && (gold.u_correlator.accumulate_first_q == mutant.u_correlator.accumulate_first_q);

  always_comb begin
    same_best = (gold.u_best.candidate_valid_q == mutant.u_best.candidate_valid_q)
             && (gold.u_best.candidate_offset_q == mutant.u_best.candidate_offset_q)
             && (gold.u_best.chosen_offset_q == mutant.u_best.chosen_offset_q)
             && (gold.u_best.chosen_half_q == mutant.u_best.chosen_half_q);
    for (int e = 0; e < FLOAT_TAPS + 1; e++) begin
      same_best = same_best
               && (gold.u_best.entry_valid_q[e] == mutant.u_best.entry_valid_q[e])
               && (gold.u_best.entry_offset_q[e] == mutant.u_best.entry_offset_q[e])
               && (gold.u_best.entry_half_q[e] == mutant.u_best.entry_half_q[e]);
    end
  end

  // Registers that the mutant changes while no later stage uses them
  logic same_decision_address;
  logic same_decision_read_data;
  logic same_error_read_data;
  logic same_signs;
  logic same_window;
  logic same_counts;
  logic same_accumulators;
  logic same_candidate;

  assign same_decision_address   = gold.decision_address_q == mutant.decision_address_q;
  assign same_decision_read_data = gold.decision_read_data == mutant.decision_read_data;
  assign same_error_read_data    = gold.error_read_data == mutant.error_read_data;
  assign same_signs              = (gold.u_correlator.decision_sign_q == mutant.u_correlator.decision_sign_q)
                                && (gold.u_correlator.previous_sign_q == mutant.u_correlator.previous_sign_q);
  assign same_window             = (gold.u_correlator.window_q == mutant.u_correlator.window_q)
                                && (gold.u_correlator.error_q == mutant.u_correlator.error_q);
  assign same_candidate          = gold.u_best.candidate_half_q == mutant.u_best.candidate_half_q;

  always_comb begin
    same_counts       = 1'b1;
    same_accumulators = 1'b1;
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 4; j++) begin
        same_counts = same_counts
                   && (gold.u_correlator.quarter_count_q[i][j] == mutant.u_correlator.quarter_count_q[i][j]);
      end
      same_accumulators = same_accumulators
                       && (gold.u_correlator.accumulator_q[i] == mutant.u_correlator.accumulator_q[i]);
    end
  end

  // Outputs
  logic same_outputs;

  assign same_outputs = (gold_busy == mutant_busy)
                     && (gold_search_end == mutant_search_end)
                     && (gold_result_offset == mutant_result_offset)
                     && (gold_search_result == mutant_search_result)
                     && (gold_search_count == mutant_search_count)
                     && (gold_move_count == mutant_move_count);

  // ==========================================================================
  // Schedule of the original
  // ==========================================================================

  // The relations above lean on the pass schedule. In local cycle c of a
  // pass the decision word read in cycle c-2 arrives, the error read sits
  // in cycles 3 to 251, and the first error word of the pass moves one
  // stage a cycle from cycle 3 until it reaches the accumulators in cycle 6.
  logic [15:0] pass_step;
  logic        in_pass;
  logic [8:0]  pass_cycle;

  assign pass_step  = 16'(gold.CORRELATE_START) + 16'(gold.PASS_CYCLES) * 16'(gold.pass_q) + 16'(gold.local_q);
  assign in_pass    = gold.correlate_q;
  assign pass_cycle = 9'(gold.local_q);

  logic schedule;

  always_comb begin
    schedule = 1'b1;
    if (gold.end_q) begin
      schedule = schedule && (16'(gold.step_q) == 16'(gold.END_STEP));
    end
    if (in_pass) begin
      schedule = schedule && gold.running_q && (pass_cycle < 9'(gold.PASS_CYCLES))
              && (16'(gold.step_q) == pass_step);
    end
    if (in_pass && (pass_cycle >= 9'd1) && (pass_cycle <= 9'(gold.DECISION_READ_LAST + 1))) begin
      schedule = schedule && gold.decision_read_q;
    end
    if (in_pass && (pass_cycle >= 9'd2) && (pass_cycle <= 9'(gold.DECISION_READ_LAST + 2))) begin
      schedule = schedule && gold.u_correlator.decision_arrive_q;
    end
    if (gold.error_read_q) begin
      schedule = schedule && in_pass && (pass_cycle >= 9'd3) && (pass_cycle <= 9'(gold.ERROR_READ_LAST + 1));
    end
    if (in_pass && (pass_cycle == 9'd3)) begin
      schedule = schedule && gold.error_first_q;
    end
    if (in_pass && (pass_cycle == 9'd4)) begin
      schedule = schedule && gold.u_correlator.error_arrive_first_q && gold.u_correlator.error_arrive_q;
    end
    if (in_pass && (pass_cycle == 9'd5)) begin
      schedule = schedule && gold.u_correlator.count_first_q && gold.u_correlator.count_valid_q;
    end
    if (in_pass && (pass_cycle == 9'd6)) begin
      schedule = schedule && gold.u_correlator.accumulate_first_q && gold.u_correlator.accumulate_valid_q;
    end
    if (gold.candidate_select_q) begin
      schedule = schedule && in_pass && (pass_cycle >= 9'd7);
    end
  end

  // ==========================================================================
  // Start and proof
  // ==========================================================================

  // Both copies start from one state, any state, memory contents included
  always_comb begin
    if (!started) begin
      assume (same_control && same_best);
      assume (gold.decision_read_q == mutant.decision_read_q);
      assume (gold.u_correlator.decision_arrive_q == mutant.u_correlator.decision_arrive_q);
      assume (same_decision_address && same_signs && same_window && same_counts);
      assume (same_accumulators && same_candidate);
      assume (same_decision_read_data && same_error_read_data);
    end
  end

  // Accumulators hold the pass's sums from local cycle 7 to the end of the
  // pass, and each other stage is compared only while its valid flag says
  // that the next stage takes it.
  always_comb begin
    if (started) begin
      assert (same_outputs);
      assert (same_control);
      assert (same_best);
      assert (schedule);
      if (gold.write_q) begin
        assert (same_decision_address);
      end
      if (gold.decision_read_q) begin
        assert (mutant.decision_read_q && same_decision_address);
      end
      if (gold.u_correlator.decision_arrive_q) begin
        assert (mutant.u_correlator.decision_arrive_q && same_decision_read_data);
      end
      if (gold.error_read_q) begin
        assert (gold.u_correlator.decision_sign_q == mutant.u_correlator.decision_sign_q);
      end
      if (gold.u_correlator.error_arrive_q) begin
        assert (same_signs && same_error_read_data);
      end
      if (gold.u_correlator.count_valid_q) begin
        assert (same_window);
      end
      if (gold.u_correlator.accumulate_valid_q) begin
        assert (same_counts);
      end
      if (in_pass && (pass_cycle >= 9'd7)) begin
        assert (same_accumulators);
      end
      if (gold.u_best.candidate_valid_q) begin
        assert (same_candidate);
      end
    end
  end

endmodule
