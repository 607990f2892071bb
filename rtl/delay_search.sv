// ============================================================================
// delay_search.sv
// Capture, correlation schedule and result of the search
// ============================================================================

module delay_search
  import dfe_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset_n,
  input  logic                               scan_en,
  input  logic                               boundary,
  input  logic                               search_start,
  input  logic                               search_auto,
  input  logic [2*LANES-1:0]                 capture_decision,
  input  logic [LANES-1:0]                   capture_error,
  input  logic [FLOAT_TAPS*OFFSET_BITS-1:0]  tap_offset,
  input  logic                               moved,
  input  logic [1:0]                         moved_tap,
  output logic                               busy,
  output logic                               search_end,
  output logic [OFFSET_BITS-1:0]             result_offset,
  output logic [31:0]                        search_result,
  output logic [7:0]                         search_count,
  output logic [7:0]                         move_count
);

  // Schedule in cycles after the start boundary
  // Vector b0+1 is presented in the cycle before edge b0+9. The passes start
  // after the last memory write and leave the best list final a few cycles
  // before the end, when the held offsets are already final.
  localparam int STEP_BITS          = $clog2(SEARCH_CYCLES);
  localparam int CAPTURE_FIRST      = 8;
  localparam int CAPTURE_LAST       = CAPTURE_FIRST + CAPTURE_WORDS - 1;
  localparam int CORRELATE_START    = CAPTURE_LAST + 3;
  localparam int END_STEP           = SEARCH_CYCLES - 1;

  // Pass schedule in cycles after the pass start
  // Decision reads run one cycle ahead of error reads, then four register
  // stages lead to the accumulators, which are read out one per cycle.
  localparam int PASSES             = 16;
  localparam int PASS_CYCLES        = 272;
  localparam int LOCAL_BITS         = $clog2(PASS_CYCLES);
  localparam int FIRST_ERROR_WORD   = 7;
  localparam int DECISION_READ_LAST = CAPTURE_WORDS - FIRST_ERROR_WORD;
  localparam int ERROR_READ_FIRST   = 2;
  localparam int ERROR_READ_LAST    = DECISION_READ_LAST + 1;
  localparam int CANDIDATE_FIRST    = ERROR_READ_LAST + 5;
  localparam int CANDIDATE_LAST     = CANDIDATE_FIRST + PASSES - 1;

  localparam int MAGNITUDE_BITS     = 14;

  logic                         busy_q;
  logic                         running_q;
  logic [STEP_BITS-1:0]         step_q;
  logic                         end_q;
  logic                         search_begin;
  logic                         search_finish;
  logic                         search_clear;
  logic                         start_q;

  logic                         capture_enable_q;
  logic                         capture_clock;
  logic [2*LANES-1:0]           capture_decision_q;
  logic [LANES-1:0]             capture_error_q;
  logic [7:0]                   capture_address;

  logic                         correlate_q;
  logic [3:0]                   pass_q;
  logic [LOCAL_BITS-1:0]        local_q;
  logic                         pass_last;
  logic                         decision_read_next;
  logic                         error_read_next;
  logic [7:0]                   decision_read_address;
  logic [7:0]                   error_read_address;

  logic                         write_q;
  logic                         decision_read_q;
  logic                         error_read_q;
  logic                         error_first_q;
  logic [7:0]                   decision_address_q;
  logic [7:0]                   error_address_q;
  logic [2*LANES-1:0]           decision_read_data;
  logic [LANES-1:0]             error_read_data;

  logic [PASSES*MAGNITUDE_BITS-1:0] accumulators;
  logic                         candidate_select_q;
  logic [3:0]                   candidate_index_q;
  logic [OFFSET_BITS-1:0]       chosen_offset;
  logic [MAGNITUDE_BITS-1:0]    chosen_magnitude;

  logic [31:0]                  result_q;
  logic [7:0]                   search_count_q;
  logic [7:0]                   move_count_q;

  // Start and end of a search
  assign search_begin  = busy_q & ~running_q & boundary;
  assign search_finish = end_q & ~search_auto;
  assign search_clear  = search_begin | end_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy_q <= 1'b0;
    end else if (!busy_q && search_start) begin
      busy_q <= 1'b1;
    end else if (search_finish) begin
      busy_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      running_q <= 1'b0;
    end else if (search_begin) begin
      running_q <= 1'b1;
    end else if (search_finish) begin
      running_q <= 1'b0;
    end
  end

  // Step counter, restarted at every start boundary
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      step_q <= '0;
    end else if (search_clear) begin
      step_q <= '0;
    end else if (running_q) begin
      step_q <= step_q + 1'b1;
    end
  end

  // Start flag in the first cycle of a search, for the wide clears
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_q <= 1'b0;
    end else begin
      start_q <= search_begin | (end_q & search_auto);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      end_q <= 1'b0;
    end else begin
      end_q <= running_q & (step_q == STEP_BITS'(END_STEP - 1));
    end
  end

  // Capture window
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      capture_enable_q <= 1'b0;
    end else begin
      capture_enable_q <= running_q
                        & (step_q >= STEP_BITS'(CAPTURE_FIRST - 1))
                        & (step_q <= STEP_BITS'(CAPTURE_LAST - 1));
    end
  end

  // Capture register, clocked only while capturing
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable_q | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    capture_decision_q <= capture_decision;
    capture_error_q    <= capture_error;
  end

  assign capture_address = step_q[7:0] - 8'(CAPTURE_FIRST);

  // Pass counters
  assign pass_last = (local_q == LOCAL_BITS'(PASS_CYCLES - 1));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      correlate_q <= 1'b0;
      pass_q      <= '0;
      local_q     <= '0;
    end else if (running_q && step_q == STEP_BITS'(CORRELATE_START - 1)) begin
      correlate_q <= 1'b1;
      pass_q      <= '0;
      local_q     <= '0;
    end else if (correlate_q && pass_last) begin
      correlate_q <= (pass_q != 4'(PASSES - 1));
      pass_q      <= pass_q + 1'b1;
      local_q     <= '0;
    end else if (correlate_q) begin
      local_q     <= local_q + 1'b1;
    end
  end

  // Read addresses
  // A pass of offsets 64q + 16r to 64q + 16r + 15 needs decision words w-4-q
  // and w-3-q for error word w, so it reads decision words 3-q to 252-q and
  // error words 7 to 255. The error word is read one cycle after its decision
  // word to line up with the decision window register.
  assign decision_read_next    = correlate_q & (local_q <= LOCAL_BITS'(DECISION_READ_LAST));
  assign error_read_next       = correlate_q
                               & (local_q >= LOCAL_BITS'(ERROR_READ_FIRST))
                               & (local_q <= LOCAL_BITS'(ERROR_READ_LAST));
  assign decision_read_address = local_q[7:0] + {6'd0, ~pass_q[3:2]};
  assign error_read_address    = local_q[7:0] + 8'(FIRST_ERROR_WORD - ERROR_READ_FIRST);

  // Memory controls, registered next to the macros
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_q         <= 1'b0;
      decision_read_q <= 1'b0;
      error_read_q    <= 1'b0;
      error_first_q   <= 1'b0;
    end else begin
      write_q         <= capture_enable_q;
      decision_read_q <= decision_read_next;
      error_read_q    <= error_read_next;
      error_first_q   <= correlate_q & (local_q == LOCAL_BITS'(ERROR_READ_FIRST));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decision_address_q <= '0;
    end else if (capture_enable_q) begin
      decision_address_q <= capture_address;
    end else if (decision_read_next) begin
      decision_address_q <= decision_read_address;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error_address_q <= '0;
    end else if (capture_enable_q) begin
      error_address_q <= capture_address;
    end else if (error_read_next) begin
      error_address_q <= error_read_address;
    end
  end

  // Capture memories
  sram_256x128 u_decision_memory (
    .clk          (clk),
    .chip_enable  (write_q | decision_read_q),
    .write_enable (write_q),
    .address      (decision_address_q),
    .write_data   (capture_decision_q),
    .read_data    (decision_read_data)
  );

  sram_256x64 u_error_memory (
    .clk          (clk),
    .chip_enable  (write_q | error_read_q),
    .write_enable (write_q),
    .address      (error_address_q),
    .write_data   (capture_error_q),
    .read_data    (error_read_data)
  );

  // Correlation of sixteen offsets
  search_correlator u_correlator (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .decision_read (decision_read_q),
    .error_read    (error_read_q),
    .error_first   (error_first_q),
    .window_select (pass_q[1:0]),
    .decision_data (decision_read_data),
    .error_data    (error_read_data),
    .accumulators  (accumulators)
  );

  // Strongest free offset
  // The accumulators are read out one per cycle after the last word of a pass.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      candidate_select_q <= 1'b0;
      candidate_index_q  <= '0;
    end else begin
      candidate_select_q <= correlate_q
                          & (local_q >= LOCAL_BITS'(CANDIDATE_FIRST - 1))
                          & (local_q <= LOCAL_BITS'(CANDIDATE_LAST - 1));
      candidate_index_q  <= candidate_select_q ? candidate_index_q + 1'b1 : 4'd0;
    end
  end

  search_best u_best (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .clear            (start_q),
    .candidate_select (candidate_select_q),
    .candidate_index  (candidate_index_q),
    .pass             (pass_q),
    .accumulators     (accumulators),
    .tap_offset       (tap_offset),
    .chosen_offset    (chosen_offset),
    .chosen_magnitude (chosen_magnitude)
  );

  // Result at the end boundary
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_q       <= '0;
      search_count_q <= '0;
    end else if (end_q) begin
      result_q       <= {4'd0, 1'b1, moved, moved_tap & {2{moved}}, 2'd0, chosen_magnitude, chosen_offset};
      search_count_q <= search_count_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      move_count_q <= '0;
    end else if (end_q && moved) begin
      move_count_q <= move_count_q + 1'b1;
    end
  end

  assign busy          = busy_q;
  assign search_end    = end_q;
  assign result_offset = chosen_offset;
  assign search_result = result_q;
  assign search_count  = search_count_q;
  assign move_count    = move_count_q;

endmodule
