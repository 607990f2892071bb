// ============================================================================
// dfe_top.sv
// Oderzo-DFE top level with tiles, spine, LMS and search
// ============================================================================

module dfe_top
  import dfe_pkg::*;
(
  // Core clock and reset
  input  logic                        clk,
  input  logic                        rst_n,

  // Samples and decisions
  input  logic [LANES*SAMPLE_BITS-1:0] sample_data,
  output logic [LANES*2-1:0]          decision_data,
  output logic                        decision_valid,

  // AXI4-Lite
  input  logic                        s_axi_aclk,
  input  logic                        s_axi_aresetn,
  input  logic                        s_axi_awvalid,
  output logic                        s_axi_awready,
  input  logic [AXI_ADDR_BITS-1:0]    s_axi_awaddr,
  input  logic                        s_axi_wvalid,
  output logic                        s_axi_wready,
  input  logic [AXI_DATA_BITS-1:0]    s_axi_wdata,
  output logic                        s_axi_bvalid,
  input  logic                        s_axi_bready,
  output logic [1:0]                  s_axi_bresp,
  input  logic                        s_axi_arvalid,
  output logic                        s_axi_arready,
  input  logic [AXI_ADDR_BITS-1:0]    s_axi_araddr,
  output logic                        s_axi_rvalid,
  input  logic                        s_axi_rready,
  output logic [AXI_DATA_BITS-1:0]    s_axi_rdata,
  output logic [1:0]                  s_axi_rresp,

  // Scan
  input  logic                        scan_en,
  input  logic [SCAN_CHAINS-1:0]      scan_in,
  output logic [SCAN_CHAINS-1:0]      scan_out
);

  localparam int WINDOW_BITS   = TILE_SAMPLES * SAMPLE_BITS;
  localparam int PARTIAL_WIDTH = LMS_WEIGHTS * PARTIAL_BITS;
  localparam int TILE_CANDS    = TILE_LANES * 8;
  localparam int TILE_TAPS     = FLOAT_TAPS * TILE_LANES * 2;
  localparam int TILE_RESOLVED = (TILE_LANES + 1) * 2;
  localparam int COLUMN_TILES  = TILES / COEF_COPIES;

  // Reset and configuration
  logic                              reset_top_n;
  logic                              core_in_reset;
  logic                              adapt_ffe;
  logic                              adapt_first_tap;
  logic                              adapt_float;
  logic                              search_auto;
  logic [7:0]                        step_ffe;
  logic [7:0]                        step_dfe;
  logic [LEVEL_BITS-1:0]             data_level;
  logic [3*LEVEL_BITS-1:0]           threshold;
  logic [7:0]                        idle_threshold;
  logic [15:0]                       search_hold;

  // Start values and software writes
  logic [FFE_TAPS*WEIGHT_BITS-1:0]   ffe_start;
  logic [WEIGHT_BITS-1:0]            first_tap_start;
  logic [FLOAT_TAPS*WEIGHT_BITS-1:0] float_weight_start;
  logic [FLOAT_TAPS*DELAY_BITS-1:0]  float_delay_start;
  logic                              write_strobe;
  logic [5:0]                        write_address;
  logic [WEIGHT_BITS-1:0]            write_data;

  // Live weights and delays
  logic [FFE_TAPS*WEIGHT_BITS-1:0]   ffe_weight;
  logic [WEIGHT_BITS-1:0]            first_tap_weight;
  logic [FLOAT_TAPS*WEIGHT_BITS-1:0] float_weight;
  logic [FLOAT_TAPS*DELAY_BITS-1:0]  float_delay;
  logic [FLOAT_TAPS*OFFSET_BITS-1:0] tap_offset;
  logic [FFE_TAPS*COEF_BITS-1:0]     ffe_code;
  logic [FLOAT_TAPS*COEF_BITS-1:0]   float_code;

  // LMS and search
  logic                              boundary;
  logic                              moved;
  logic [1:0]                        moved_tap;
  logic                              search_start;
  logic                              search_busy;
  logic                              search_end;
  logic [OFFSET_BITS-1:0]            result_offset;
  logic [31:0]                       search_result;
  logic [7:0]                        search_count;
  logic [7:0]                        move_count;

  // Datapath
  logic [TILES*WINDOW_BITS-1:0]      sample_in;
  logic                              sample_valid;
  logic [COEF_COPIES*FFE_TAPS*COEF_BITS-1:0]   coef_ffe;
  logic [COEF_COPIES*COEF_BITS-1:0]            coef_first_tap;
  logic [COEF_COPIES*FLOAT_TAPS*COEF_BITS-1:0] coef_float_weight;
  logic [COEF_COPIES*3*LEVEL_BITS-1:0]         coef_threshold;
  logic [COEF_COPIES*LEVEL_BITS-1:0]           coef_data_level;
  logic [TILES*TILE_CANDS-1:0]       cand_decision;
  logic [TILES*TILE_TAPS-1:0]        tap_decision;
  logic [TILES*TILE_RESOLVED-1:0]    resolved_decision;
  logic [LANES*2-1:0]                decision_q;
  logic [LANES*2-1:0]                capture_decision;
  logic [LANES-1:0]                  capture_error;
  logic [TILES*PARTIAL_WIDTH-1:0]    lms_partial;

  // Core reset tree
  reset_tree u_reset_tree (
    .clk           (clk),
    .rst_n         (rst_n),
    .reset_top_n   (reset_top_n),
    .core_in_reset (core_in_reset)
  );

  // Register bank
  register_bank u_register_bank (
    .s_axi_aclk         (s_axi_aclk),
    .s_axi_aresetn      (s_axi_aresetn),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_bready       (s_axi_bready),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_rready       (s_axi_rready),
    .s_axi_awready      (s_axi_awready),
    .s_axi_wready       (s_axi_wready),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_arready      (s_axi_arready),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .clk                (clk),
    .core_in_reset      (core_in_reset),
    .adapt_ffe          (adapt_ffe),
    .adapt_first_tap    (adapt_first_tap),
    .adapt_float        (adapt_float),
    .search_auto        (search_auto),
    .step_ffe           (step_ffe),
    .step_dfe           (step_dfe),
    .data_level         (data_level),
    .threshold          (threshold),
    .idle_threshold     (idle_threshold),
    .search_hold        (search_hold),
    .ffe_start          (ffe_start),
    .first_tap_start    (first_tap_start),
    .float_weight_start (float_weight_start),
    .float_delay_start  (float_delay_start),
    .write_strobe       (write_strobe),
    .write_address      (write_address),
    .write_data         (write_data),
    .search_start       (search_start),
    .ffe_weight         (ffe_weight),
    .first_tap_weight   (first_tap_weight),
    .float_weight       (float_weight),
    .float_delay        (float_delay),
    .search_busy        (search_busy),
    .search_count       (search_count),
    .move_count         (move_count),
    .search_result      (search_result)
  );

  // LMS accumulators and live weights
  lms_engine u_lms_engine (
    .clk                (clk),
    .reset_n            (reset_top_n),
    .scan_en            (scan_en),
    .lms_partial        (lms_partial),
    .boundary           (boundary),
    .adapt_ffe          (adapt_ffe),
    .adapt_first_tap    (adapt_first_tap),
    .adapt_float        (adapt_float),
    .step_ffe           (step_ffe),
    .step_dfe           (step_dfe),
    .idle_threshold     (idle_threshold),
    .search_hold        (search_hold),
    .ffe_start          (ffe_start),
    .first_tap_start    (first_tap_start),
    .float_weight_start (float_weight_start),
    .float_delay_start  (float_delay_start),
    .write_strobe       (write_strobe),
    .write_address      (write_address),
    .write_data         (write_data),
    .search_end         (search_end),
    .search_offset      (result_offset),
    .moved              (moved),
    .moved_tap          (moved_tap),
    .ffe_weight         (ffe_weight),
    .first_tap_weight   (first_tap_weight),
    .float_weight       (float_weight),
    .float_delay        (float_delay)
  );

  // Tap offsets, the low byte suffices for live delays of 192 to 447
  for (genvar t = 0; t < FLOAT_TAPS; t++) begin : gen_tap_offset
    assign tap_offset[t*OFFSET_BITS +: OFFSET_BITS] = float_delay[t*DELAY_BITS +: OFFSET_BITS] - OFFSET_BITS'(DELAY_MIN);
  end

  // Delay search
  delay_search u_delay_search (
    .clk              (clk),
    .reset_n          (reset_top_n),
    .scan_en          (scan_en),
    .boundary         (boundary),
    .search_start     (search_start),
    .search_auto      (search_auto),
    .capture_decision (capture_decision),
    .capture_error    (capture_error),
    .tap_offset       (tap_offset),
    .moved            (moved),
    .moved_tap        (moved_tap),
    .busy             (search_busy),
    .search_end       (search_end),
    .result_offset    (result_offset),
    .search_result    (search_result),
    .search_count     (search_count),
    .move_count       (move_count)
  );

  // Sample port registers and tile windows
  sample_input u_sample_input (
    .clk          (clk),
    .reset_n      (reset_top_n),
    .sample_data  (sample_data),
    .sample_in    (sample_in),
    .sample_valid (sample_valid)
  );

  // Weight codes are the upper bytes of the live weights
  for (genvar k = 0; k < FFE_TAPS; k++) begin : gen_ffe_code
    assign ffe_code[COEF_BITS*k +: COEF_BITS] = ffe_weight[WEIGHT_BITS*k + WEIGHT_BITS - 1 -: COEF_BITS];
  end

  for (genvar t = 0; t < FLOAT_TAPS; t++) begin : gen_float_code
    assign float_code[COEF_BITS*t +: COEF_BITS] = float_weight[WEIGHT_BITS*t + WEIGHT_BITS - 1 -: COEF_BITS];
  end

  // Coefficient broadcast
  coef_broadcast u_coef_broadcast (
    .clk               (clk),
    .ffe_code          (ffe_code),
    .first_tap_code    (first_tap_weight[WEIGHT_BITS-1 -: COEF_BITS]),
    .float_code        (float_code),
    .threshold         (threshold),
    .data_level        (data_level),
    .coef_ffe          (coef_ffe),
    .coef_first_tap    (coef_first_tap),
    .coef_float_weight (coef_float_weight),
    .coef_threshold    (coef_threshold),
    .coef_data_level   (coef_data_level)
  );

  // Tiles, instance gen_tile[j].u_tile holds lanes 4j to 4j+3 and takes
  // its coefficients from the copy of its tile column
  for (genvar j = 0; j < TILES; j++) begin : gen_tile
    dfe_tile u_tile (
      .clk               (clk),
      .rst_n             (reset_top_n),
      .scan_en           (scan_en),
      .scan_in           (scan_in[TILE_CHAINS*j +: TILE_CHAINS]),
      .scan_out          (scan_out[TILE_CHAINS*j +: TILE_CHAINS]),
      .sample_in         (sample_in[WINDOW_BITS*j +: WINDOW_BITS]),
      .coef_ffe          (coef_ffe[FFE_TAPS*COEF_BITS*(j / COLUMN_TILES) +: FFE_TAPS*COEF_BITS]),
      .coef_first_tap    (coef_first_tap[COEF_BITS*(j / COLUMN_TILES) +: COEF_BITS]),
      .coef_float_weight (coef_float_weight[FLOAT_TAPS*COEF_BITS*(j / COLUMN_TILES) +: FLOAT_TAPS*COEF_BITS]),
      .coef_threshold    (coef_threshold[3*LEVEL_BITS*(j / COLUMN_TILES) +: 3*LEVEL_BITS]),
      .coef_data_level   (coef_data_level[LEVEL_BITS*(j / COLUMN_TILES) +: LEVEL_BITS]),
      .tap_decision      (tap_decision[TILE_TAPS*j +: TILE_TAPS]),
      .cand_decision     (cand_decision[TILE_CANDS*j +: TILE_CANDS]),
      .resolved_decision (resolved_decision[TILE_RESOLVED*j +: TILE_RESOLVED]),
      .error_sign        (capture_error[TILE_LANES*j +: TILE_LANES]),
      .lms_partial       (lms_partial[PARTIAL_WIDTH*j +: PARTIAL_WIDTH])
    );
  end

  // Top chains are stitched by the flow
  assign scan_out[SCAN_CHAINS-1:TILES*TILE_CHAINS] = '0;

  // Decision spine
  decision_spine u_decision_spine (
    .clk               (clk),
    .reset_n           (reset_top_n),
    .cand_decision     (cand_decision),
    .tap_offset        (tap_offset),
    .decision_q        (decision_q),
    .capture_decision  (capture_decision),
    .tap_decision      (tap_decision),
    .resolved_decision (resolved_decision)
  );

  // Decision port registers
  decision_output u_decision_output (
    .clk            (clk),
    .reset_n        (reset_top_n),
    .sample_valid   (sample_valid),
    .decision_q     (decision_q),
    .decision_data  (decision_data),
    .decision_valid (decision_valid)
  );

endmodule
