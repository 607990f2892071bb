// ============================================================================
// dfe_top_tb.sv
// Top testbench against the reference model's cases
// ============================================================================

module dfe_top_tb;

  timeunit 1ns;
  timeprecision 1fs;

  // Case limits
  localparam int MAX_CYCLES    = 32768;
  localparam int RESET_CYCLES  = 12;
  localparam int PRINT_LIMIT   = 20;
  localparam int STIMULUS_BITS = 512;
  localparam int EXPECT_BITS   = 176;
  localparam int CHAINS        = dfe_pkg::SCAN_CHAINS;

  // Ports
  logic          clk;
  logic          rst_n;
  logic [447:0]  sample_data;
  logic [127:0]  decision_data;
  logic          decision_valid;
  logic          s_axi_aclk;
  logic          s_axi_aresetn;
  logic          s_axi_awvalid;
  logic          s_axi_awready;
  logic [11:0]   s_axi_awaddr;
  logic          s_axi_wvalid;
  logic          s_axi_wready;
  logic [31:0]   s_axi_wdata;
  logic          s_axi_bvalid;
  logic          s_axi_bready;
  logic [1:0]    s_axi_bresp;
  logic          s_axi_arvalid;
  logic          s_axi_arready;
  logic [11:0]   s_axi_araddr;
  logic          s_axi_rvalid;
  logic          s_axi_rready;
  logic [31:0]   s_axi_rdata;
  logic [1:0]    s_axi_rresp;
  logic          scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  dfe_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .sample_data    (sample_data),
    .decision_data  (decision_data),
    .decision_valid (decision_valid),
    .s_axi_aclk     (s_axi_aclk),
    .s_axi_aresetn  (s_axi_aresetn),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Case lines, filled with ones beyond the end of the files
  logic [STIMULUS_BITS-1:0] stimulus [MAX_CYCLES];
  logic [EXPECT_BITS-1:0]   expected [MAX_CYCLES];

  // Expect line fields
  localparam int FIELDS = 10;

  // Run settings
  real     period_ns;
  string   test_name;
  int      case_cycles       = 0;
  logic    setup_done        = 1'b0;

  // Results, set at their declarations because Verilator 5.046 drops
  // changes made by a timed task called under an if when the same
  // initial block assigned the variable before
  int      mismatch_count    = 0;
  int      valid_count       = 0;
  int      first_valid_cycle = -1;
  int      last_valid_cycle  = -1;
  int      release_edge      = -1;
  int      rise_edge         = -1;
  logic    previous_valid    = 1'b0;
  logic    run_failed        = 1'b0;

  // ==========================================================================
  // Case files
  // ==========================================================================

  function automatic int count_lines_stimulus();
    for (int line = 0; line < MAX_CYCLES; line++) begin
      if (stimulus[line] == '1) begin
        return line;
      end
    end
    return MAX_CYCLES;
  endfunction

  function automatic int count_lines_expected();
    for (int line = 0; line < MAX_CYCLES; line++) begin
      if (expected[line] == '1) begin
        return line;
      end
    end
    return MAX_CYCLES;
  endfunction

  task automatic read_case();
    int stimulus_lines;
    int expected_lines;
    int requested_cycles;

    for (int line = 0; line < MAX_CYCLES; line++) begin
      stimulus[line] = '1;
      expected[line] = '1;
    end
    $readmemh({"tests/cases/", test_name, ".stim.hex"}, stimulus);
    $readmemh({"tests/cases/", test_name, ".expect.hex"}, expected);
    stimulus_lines = count_lines_stimulus();
    expected_lines = count_lines_expected();
    case_cycles = stimulus_lines;

    // Both files, of the same length as +cycles
    if (stimulus_lines == 0 || expected_lines == 0) begin
      $display("case %s: missing or empty file (stimulus %0d lines, expect %0d lines)", test_name, stimulus_lines, expected_lines);
      run_failed = 1'b1;
    end
    if (stimulus_lines != expected_lines) begin
      $display("case %s: stimulus has %0d lines, expect has %0d", test_name, stimulus_lines, expected_lines);
      run_failed = 1'b1;
    end
    if (stimulus_lines >= MAX_CYCLES) begin
      $display("case %s: longer than the bench's %0d lines", test_name, MAX_CYCLES - 1);
      run_failed = 1'b1;
    end
    if ($value$plusargs("cycles=%d", requested_cycles)) begin
      if (requested_cycles != stimulus_lines) begin
        $display("case %s: +cycles=%0d but the files have %0d lines", test_name, requested_cycles, stimulus_lines);
        run_failed = 1'b1;
      end
    end
    if (stimulus_lines <= RESET_CYCLES) begin
      $display("case %s: no line after the initial reset", test_name);
      run_failed = 1'b1;
    end

    // Pads zero, axi inputs held over each axi cycle
    for (int line = 0; line < stimulus_lines && line < expected_lines && line < MAX_CYCLES; line++) begin
      if (stimulus[line][511] !== 1'b0 || expected[line][175:170] !== 6'd0) begin
        $display("case %s: line %0d has a non-zero pad", test_name, line);
        run_failed = 1'b1;
      end
      if (line % 2 == 1 && stimulus[line][509:448] !== stimulus[line-1][509:448]) begin
        $display("case %s: stimulus line %0d changes an axi input in an odd cycle", test_name, line);
        run_failed = 1'b1;
      end
    end
  endtask

  // ==========================================================================
  // Pins
  // ==========================================================================

  task automatic apply_line(input logic [STIMULUS_BITS-1:0] line);
    rst_n = line[510];
    s_axi_aresetn = line[509];
    s_axi_awvalid = line[508];
    s_axi_awaddr = line[507:496];
    s_axi_wvalid = line[495];
    s_axi_wdata = line[494:463];
    s_axi_bready = line[462];
    s_axi_arvalid = line[461];
    s_axi_araddr = line[460:449];
    s_axi_rready = line[448];
    sample_data = line[447:0];
  endtask

  function automatic logic [EXPECT_BITS-1:0] output_line();
    return {6'd0, decision_valid, decision_data,
            s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
            s_axi_arready, s_axi_rvalid, s_axi_rdata, s_axi_rresp};
  endfunction

  // ==========================================================================
  // Checks
  // ==========================================================================

  function automatic string field_name(input int field);
    case (field)
      0: return "decision_valid";
      1: return "decision_data";
      2: return "s_axi_awready";
      3: return "s_axi_wready";
      4: return "s_axi_bvalid";
      5: return "s_axi_bresp";
      6: return "s_axi_arready";
      7: return "s_axi_rvalid";
      8: return "s_axi_rdata";
      default: return "s_axi_rresp";
    endcase
  endfunction

  function automatic int field_low(input int field);
    case (field)
      0: return 169;
      1: return 41;
      2: return 40;
      3: return 39;
      4: return 38;
      5: return 36;
      6: return 35;
      7: return 34;
      8: return 2;
      default: return 0;
    endcase
  endfunction

  function automatic int field_width(input int field);
    case (field)
      1: return 128;
      5: return 2;
      8: return 32;
      9: return 2;
      default: return 1;
    endcase
  endfunction

  function automatic logic [127:0] field_value(input logic [EXPECT_BITS-1:0] line, input int field);
    logic [EXPECT_BITS-1:0] shifted;
    logic [127:0]           mask;
    shifted = line >> field_low(field);
    mask = (field_width(field) == 128) ? '1 : ((128'd1 << field_width(field)) - 128'd1);
    return shifted[127:0] & mask;
  endfunction

  // Lowest decision lane that differs, for the report
  function automatic int first_lane(input logic [127:0] expected_data, input logic [127:0] actual_data);
    for (int lane = 0; lane < 64; lane++) begin
      if (expected_data[2*lane +: 2] !== actual_data[2*lane +: 2]) begin
        return lane;
      end
    end
    return -1;
  endfunction

  task automatic check_line(input int cycle);
    logic [EXPECT_BITS-1:0] actual;
    logic [127:0]           expected_field;
    logic [127:0]           actual_field;
    actual = output_line();
    if (actual === expected[cycle]) begin
      return;
    end
    for (int field = 0; field < FIELDS; field++) begin
      expected_field = field_value(expected[cycle], field);
      actual_field = field_value(actual, field);
      if (expected_field !== actual_field) begin
        mismatch_count = mismatch_count + 1;
        if (mismatch_count <= PRINT_LIMIT && field_width(field) == 128) begin
          $display("mismatch cycle %0d %s lane %0d expected %h actual %h", cycle, field_name(field), first_lane(expected_field, actual_field), expected_field, actual_field);
        end
        else if (mismatch_count <= PRINT_LIMIT) begin
          $display("mismatch cycle %0d %s expected %0h actual %0h", cycle, field_name(field), expected_field, actual_field);
        end
      end
    end
  endtask

  // Throughput and latency of the valid decisions
  task automatic measure_line(input int cycle);
    if (decision_valid === 1'b1) begin
      valid_count = valid_count + 1;
      if (first_valid_cycle < 0) begin
        first_valid_cycle = cycle;
      end
      last_valid_cycle = cycle;
      if (previous_valid !== 1'b1 && rise_edge < 0 && release_edge >= 0) begin
        rise_edge = cycle;
      end
    end
    previous_valid = decision_valid;
  endtask

  task automatic print_figures();
    int span;
    int symbols;
    if (first_valid_cycle < 0 || release_edge < 0 || rise_edge < 0) begin
      $display("workload: no valid decisions after the initial reset, no figures");
      run_failed = 1'b1;
      return;
    end
    span = last_valid_cycle - first_valid_cycle + 1;
    symbols = 64 * valid_count;
    if (symbols % span == 0) begin
      $display("FIGURE symbols_per_cycle %0d", symbols / span);
    end
    else begin
      $display("FIGURE symbols_per_cycle %0.3f", real'(symbols) / real'(span));
    end

    // The first valid vector is captured at edge U+2
    $display("FIGURE latency_cycles %0d", rise_edge - (release_edge + 2));
  endtask

  // Drive after each edge, check just before the next
  task automatic run_case();
    for (int cycle = 0; cycle < case_cycles; cycle++) begin
      @(posedge clk);
      #(period_ns * 0.1);
      apply_line(stimulus[cycle]);

      // rst_n driven in cycle c is sampled at edge c+1
      if (release_edge < 0 && cycle > 0 && stimulus[cycle][510] === 1'b1 && stimulus[cycle-1][510] === 1'b0) begin
        release_edge = cycle + 1;
      end
      #(period_ns * 0.8);
      if (cycle >= RESET_CYCLES) begin
        check_line(cycle);
        measure_line(cycle);
      end
    end
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // s_axi_aclk rises with every even core edge, counting from edge 0
  initial begin
    clk = 1'b0;
    s_axi_aclk = 1'b0;
    wait (setup_done);
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      s_axi_aclk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
      clk = 1'b1;
      s_axi_aclk = 1'b0;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin
    wait (setup_done);
    #(period_ns * (case_cycles + 64));
    $display("watchdog: run did not end after %0d cycles", case_cycles + 64);
    $display("BENCH FAIL");
    $finish;
  end

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    // Both resets low until edge 0
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    sample_data = '0;
    scan_en = 1'b0;
    scan_in = '0;

    // Plusargs and case
    period_ns = 1.2047;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("period %0.4f ns", period_ns);
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("no +test=NAME given");
      run_failed = 1'b1;
    end
    else begin
      read_case();
    end

    // A case that can't be read runs no cycle
    if (run_failed) begin
      case_cycles = 0;
    end
    else begin
      $display("case %s, %0d cycles", test_name, case_cycles);
    end
    setup_done = 1'b1;
    run_case();
    if (!run_failed) begin
      $display("FIGURE cycles %0d", case_cycles);
    end
    if (!run_failed && test_name == "workload") begin
      print_figures();
    end

    // Verdict
    if (mismatch_count > 0) begin
      $display("%0d mismatching fields", mismatch_count);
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
