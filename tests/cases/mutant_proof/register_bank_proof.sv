// ============================================================================
// register_bank_proof.sv
// Miter of register_bank and its written-address mutant
// ============================================================================

module register_bank_proof
  import dfe_pkg::*;
(
  input  logic                                      aresetn_free,
  input  logic                                      awvalid_free,
  input  logic [AXI_ADDR_BITS-1:0]                  awaddr_free,
  input  logic                                      wvalid_free,
  input  logic [AXI_DATA_BITS-1:0]                  wdata_free,
  input  logic                                      bready_free,
  input  logic                                      arvalid_free,
  input  logic [AXI_ADDR_BITS-1:0]                  araddr_free,
  input  logic                                      rready_free,
  input  logic                                      core_in_reset_free,
  input  logic                                      reset_free,
  input  logic                                      scan_en_free,
  input  logic [TILES*PARTIAL_BITS*LMS_WEIGHTS-1:0] lms_partial_free,
  input  logic                                      search_end_free,
  input  logic [OFFSET_BITS-1:0]                    search_offset_free,
  input  logic                                      search_busy_free,
  input  logic [7:0]                                search_count_free,
  input  logic [7:0]                                move_count_free,
  input  logic [31:0]                               search_result_free
);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Four solver steps per axi cycle. Core edges at phases 1 and 3, axi
  // edges at phase 1 only.
  logic [1:0] phase;
  logic       started;
  logic       clk;
  logic       s_axi_aclk;

  proof_clock steps (
    .phase   (phase),
    .started (started)
  );

  assign clk        = phase[0];
  assign s_axi_aclk = phase[0] ^ phase[1];

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  // The master drives from registers on axi edges. The first axi edge
  // samples the reset low.
  logic                     s_axi_aresetn = 1'b0;
  logic                     s_axi_awvalid = 1'b0;
  logic [AXI_ADDR_BITS-1:0] s_axi_awaddr;
  logic                     s_axi_wvalid  = 1'b0;
  logic [AXI_DATA_BITS-1:0] s_axi_wdata;
  logic                     s_axi_bready;
  logic                     s_axi_arvalid = 1'b0;
  logic [AXI_ADDR_BITS-1:0] s_axi_araddr;
  logic                     s_axi_rready;

  always_ff @(posedge s_axi_aclk) begin
    s_axi_aresetn <= aresetn_free;
    s_axi_awvalid <= awvalid_free;
    s_axi_awaddr  <= awaddr_free;
    s_axi_wvalid  <= wvalid_free;
    s_axi_wdata   <= wdata_free;
    s_axi_bready  <= bready_free;
    s_axi_arvalid <= arvalid_free;
    s_axi_araddr  <= araddr_free;
    s_axi_rready  <= rready_free;
  end

  // Channel values of the axi cycle before
  logic                     previous_seen = 1'b0;
  logic                     previous_awvalid;
  logic                     previous_awready;
  logic [AXI_ADDR_BITS-1:0] previous_awaddr;
  logic                     previous_wvalid;
  logic                     previous_wready;
  logic [AXI_DATA_BITS-1:0] previous_wdata;
  logic                     previous_arvalid;
  logic                     previous_arready;
  logic [AXI_ADDR_BITS-1:0] previous_araddr;

  logic                     gold_awready;
  logic                     gold_wready;
  logic                     gold_arready;

  always_ff @(posedge s_axi_aclk) begin
    previous_seen    <= 1'b1;
    previous_awvalid <= s_axi_awvalid;
    previous_awready <= gold_awready;
    previous_awaddr  <= s_axi_awaddr;
    previous_wvalid  <= s_axi_wvalid;
    previous_wready  <= gold_wready;
    previous_wdata   <= s_axi_wdata;
    previous_arvalid <= s_axi_arvalid;
    previous_arready <= gold_arready;
    previous_araddr  <= s_axi_araddr;
  end

  // Handshake rules
  // Every valid is low while the reset is low. A valid that was not taken
  // stays high with its payload, unless the reset drops the transfer.
  always_comb begin
    if (!s_axi_aresetn) begin
      assume (!s_axi_awvalid && !s_axi_wvalid && !s_axi_arvalid);
    end
    if (previous_seen && s_axi_aresetn) begin
      if (previous_awvalid && !previous_awready) begin
        assume (s_axi_awvalid && (s_axi_awaddr == previous_awaddr));
      end
      if (previous_wvalid && !previous_wready) begin
        assume (s_axi_wvalid && (s_axi_wdata == previous_wdata));
      end
      if (previous_arvalid && !previous_arready) begin
        assume (s_axi_arvalid && (s_axi_araddr == previous_araddr));
      end
    end
  end

  // ==========================================================================
  // Core inputs
  // ==========================================================================

  // Changed at core edges only. Scan shift is left free.
  logic                                      core_in_reset;
  logic                                      reset_n;
  logic                                      scan_en;
  logic [TILES*PARTIAL_BITS*LMS_WEIGHTS-1:0] lms_partial;
  logic                                      search_end;
  logic [OFFSET_BITS-1:0]                    search_offset;
  logic                                      search_busy;
  logic [7:0]                                search_count;
  logic [7:0]                                move_count;
  logic [31:0]                               search_result;

  always_ff @(posedge clk) begin
    core_in_reset <= core_in_reset_free;
    reset_n       <= reset_free;
    scan_en       <= scan_en_free;
    lms_partial   <= lms_partial_free;
    search_end    <= search_end_free;
    search_offset <= search_offset_free;
    search_busy   <= search_busy_free;
    search_count  <= search_count_free;
    move_count    <= move_count_free;
    search_result <= search_result_free;
  end

  // ==========================================================================
  // Original and mutant, each with the LMS engine that reads its requests
  // ==========================================================================

  logic                             gold_bvalid,         mutant_bvalid;
  logic [1:0]                       gold_bresp,          mutant_bresp;
  logic                             mutant_awready;
  logic                             mutant_wready;
  logic                             mutant_arready;
  logic                             gold_rvalid,         mutant_rvalid;
  logic [AXI_DATA_BITS-1:0]         gold_rdata,          mutant_rdata;
  logic [1:0]                       gold_rresp,          mutant_rresp;
  logic                             gold_adapt_ffe,      mutant_adapt_ffe;
  logic                             gold_adapt_first,    mutant_adapt_first;
  logic                             gold_adapt_float,    mutant_adapt_float;
  logic                             gold_search_auto,    mutant_search_auto;
  logic [7:0]                       gold_step_ffe,       mutant_step_ffe;
  logic [7:0]                       gold_step_dfe,       mutant_step_dfe;
  logic [LEVEL_BITS-1:0]            gold_data_level,     mutant_data_level;
  logic [3*LEVEL_BITS-1:0]          gold_threshold,      mutant_threshold;
  logic [7:0]                       gold_idle,           mutant_idle;
  logic [15:0]                      gold_hold,           mutant_hold;
  logic [WEIGHT_BITS*FFE_TAPS-1:0]  gold_ffe_start,      mutant_ffe_start;
  logic [WEIGHT_BITS-1:0]           gold_first_start,    mutant_first_start;
  logic [WEIGHT_BITS*FLOAT_TAPS-1:0] gold_float_start,   mutant_float_start;
  logic [DELAY_BITS*FLOAT_TAPS-1:0] gold_delay_start,    mutant_delay_start;
  logic                             gold_write_strobe,   mutant_write_strobe;
  logic [5:0]                       gold_write_address,  mutant_write_address;
  logic [WEIGHT_BITS-1:0]           gold_write_data,     mutant_write_data;
  logic                             gold_search_start,   mutant_search_start;
  logic                             gold_boundary,       mutant_boundary;
  logic                             gold_moved,          mutant_moved;
  logic [1:0]                       gold_moved_tap,      mutant_moved_tap;
  logic [WEIGHT_BITS*FFE_TAPS-1:0]  gold_ffe_weight,     mutant_ffe_weight;
  logic [WEIGHT_BITS-1:0]           gold_first_weight,   mutant_first_weight;
  logic [WEIGHT_BITS*FLOAT_TAPS-1:0] gold_float_weight,  mutant_float_weight;
  logic [DELAY_BITS*FLOAT_TAPS-1:0] gold_float_delay,    mutant_float_delay;

  register_bank gold_bank (
    .s_axi_aclk         (s_axi_aclk),
    .s_axi_aresetn      (s_axi_aresetn),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (gold_awready),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (gold_wready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_bvalid       (gold_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_bresp        (gold_bresp),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (gold_arready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_rvalid       (gold_rvalid),
    .s_axi_rready       (s_axi_rready),
    .s_axi_rdata        (gold_rdata),
    .s_axi_rresp        (gold_rresp),
    .clk                (clk),
    .core_in_reset      (core_in_reset),
    .adapt_ffe          (gold_adapt_ffe),
    .adapt_first_tap    (gold_adapt_first),
    .adapt_float        (gold_adapt_float),
    .search_auto        (gold_search_auto),
    .step_ffe           (gold_step_ffe),
    .step_dfe           (gold_step_dfe),
    .data_level         (gold_data_level),
    .threshold          (gold_threshold),
    .idle_threshold     (gold_idle),
    .search_hold        (gold_hold),
    .ffe_start          (gold_ffe_start),
    .first_tap_start    (gold_first_start),
    .float_weight_start (gold_float_start),
    .float_delay_start  (gold_delay_start),
    .write_strobe       (gold_write_strobe),
    .write_address      (gold_write_address),
    .write_data         (gold_write_data),
    .search_start       (gold_search_start),
    .ffe_weight         (gold_ffe_weight),
    .first_tap_weight   (gold_first_weight),
    .float_weight       (gold_float_weight),
    .float_delay        (gold_float_delay),
    .search_busy        (search_busy),
    .search_count       (search_count),
    .move_count         (move_count),
    .search_result      (search_result)
  );

  lms_engine gold_lms (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .lms_partial        (lms_partial),
    .boundary           (gold_boundary),
    .adapt_ffe          (gold_adapt_ffe),
    .adapt_first_tap    (gold_adapt_first),
    .adapt_float        (gold_adapt_float),
    .step_ffe           (gold_step_ffe),
    .step_dfe           (gold_step_dfe),
    .idle_threshold     (gold_idle),
    .search_hold        (gold_hold),
    .ffe_start          (gold_ffe_start),
    .first_tap_start    (gold_first_start),
    .float_weight_start (gold_float_start),
    .float_delay_start  (gold_delay_start),
    .write_strobe       (gold_write_strobe),
    .write_address      (gold_write_address),
    .write_data         (gold_write_data),
    .search_end         (search_end),
    .search_offset      (search_offset),
    .moved              (gold_moved),
    .moved_tap          (gold_moved_tap),
    .ffe_weight         (gold_ffe_weight),
    .first_tap_weight   (gold_first_weight),
    .float_weight       (gold_float_weight),
    .float_delay        (gold_float_delay)
  );

  register_bank_mutant mutant_bank (
    .s_axi_aclk         (s_axi_aclk),
    .s_axi_aresetn      (s_axi_aresetn),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (mutant_awready),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (mutant_wready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_bvalid       (mutant_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_bresp        (mutant_bresp),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (mutant_arready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_rvalid       (mutant_rvalid),
    .s_axi_rready       (s_axi_rready),
    .s_axi_rdata        (mutant_rdata),
    .s_axi_rresp        (mutant_rresp),
    .clk                (clk),
    .core_in_reset      (core_in_reset),
    .adapt_ffe          (mutant_adapt_ffe),
    .adapt_first_tap    (mutant_adapt_first),
    .adapt_float        (mutant_adapt_float),
    .search_auto        (mutant_search_auto),
    .step_ffe           (mutant_step_ffe),
    .step_dfe           (mutant_step_dfe),
    .data_level         (mutant_data_level),
    .threshold          (mutant_threshold),
    .idle_threshold     (mutant_idle),
    .search_hold        (mutant_hold),
    .ffe_start          (mutant_ffe_start),
    .first_tap_start    (mutant_first_start),
    .float_weight_start (mutant_float_start),
    .float_delay_start  (mutant_delay_start),
    .write_strobe       (mutant_write_strobe),
    .write_address      (mutant_write_address),
    .write_data         (mutant_write_data),
    .search_start       (mutant_search_start),
    .ffe_weight         (mutant_ffe_weight),
    .first_tap_weight   (mutant_first_weight),
    .float_weight       (mutant_float_weight),
    .float_delay        (mutant_float_delay),
    .search_busy        (search_busy),
    .search_count       (search_count),
    .move_count         (move_count),
    .search_result      (search_result)
  );

  lms_engine mutant_lms (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .lms_partial        (lms_partial),
    .boundary           (mutant_boundary),
    .adapt_ffe          (mutant_adapt_ffe),
    .adapt_first_tap    (mutant_adapt_first),
    .adapt_float        (mutant_adapt_float),
    .step_ffe           (mutant_step_ffe),
    .step_dfe           (mutant_step_dfe),
    .idle_threshold     (mutant_idle),
    .search_hold        (mutant_hold),
    .ffe_start          (mutant_ffe_start),
    .first_tap_start    (mutant_first_start),
    .float_weight_start (mutant_float_start),
    .float_delay_start  (mutant_delay_start),
    .write_strobe       (mutant_write_strobe),
    .write_address      (mutant_write_address),
    .write_data         (mutant_write_data),
    .search_end         (search_end),
    .search_offset      (search_offset),
    .moved              (mutant_moved),
    .moved_tap          (mutant_moved_tap),
    .ffe_weight         (mutant_ffe_weight),
    .first_tap_weight   (mutant_first_weight),
    .float_weight       (mutant_float_weight),
    .float_delay        (mutant_float_delay)
  );

  // ==========================================================================
  // State relation
  // ==========================================================================

  // Register bank, every register except write_address_q
  logic same_bank;

  assign same_bank = (gold_bank.write_ready_q == mutant_bank.write_ready_q)
                  && (gold_bank.bvalid_q == mutant_bank.bvalid_q)
                  && (gold_bank.bresp_q == mutant_bank.bresp_q)
                  && (gold_bank.control_q == mutant_bank.control_q)
                  && (gold_bank.lms_step_q == mutant_bank.lms_step_q)
                  && (gold_bank.data_level_q == mutant_bank.data_level_q)
                  && (gold_bank.threshold_q == mutant_bank.threshold_q)
                  && (gold_bank.idle_threshold_q == mutant_bank.idle_threshold_q)
                  && (gold_bank.search_hold_q == mutant_bank.search_hold_q)
                  && (gold_bank.ffe_start_q == mutant_bank.ffe_start_q)
                  && (gold_bank.first_tap_start_q == mutant_bank.first_tap_start_q)
                  && (gold_bank.float_weight_start_q == mutant_bank.float_weight_start_q)
                  && (gold_bank.float_delay_start_q == mutant_bank.float_delay_start_q)
                  && (gold_bank.weight_request_q == mutant_bank.weight_request_q)
                  && (gold_bank.search_request_q == mutant_bank.search_request_q)
                  && (gold_bank.write_data_q == mutant_bank.write_data_q)
                  && (gold_bank.weight_request_seen_q == mutant_bank.weight_request_seen_q)
                  && (gold_bank.search_request_seen_q == mutant_bank.search_request_seen_q)
                  && (gold_bank.read_ready_q == mutant_bank.read_ready_q)
                  && (gold_bank.rvalid_q == mutant_bank.rvalid_q)
                  && (gold_bank.rdata_q == mutant_bank.rdata_q)
                  && (gold_bank.rresp_q == mutant_bank.rresp_q);

  // LMS engine, every register
  logic                   same_lms;
  logic [FLOAT_TAPS-1:0]  same_tap;
  logic [LMS_WEIGHTS-1:0] same_weight;

  for (genvar t = 0; t < FLOAT_TAPS; t++) begin : tap_check
    assign same_tap[t] = (gold_lms.tap_slice[t].pending_q == mutant_lms.tap_slice[t].pending_q)
                      && (gold_lms.tap_slice[t].pending_value_q == mutant_lms.tap_slice[t].pending_value_q)
                      && (gold_lms.tap_slice[t].delay_q == mutant_lms.tap_slice[t].delay_q)
                      && (gold_lms.tap_slice[t].hold_q == mutant_lms.tap_slice[t].hold_q)
                      && (gold_lms.tap_slice[t].hold_zero_q == mutant_lms.tap_slice[t].hold_zero_q)
                      && (gold_lms.tap_slice[t].discard_q == mutant_lms.tap_slice[t].discard_q);
  end

  for (genvar w = 0; w < LMS_WEIGHTS; w++) begin : weight_check
    assign same_weight[w] = (gold_lms.weight_slice[w].pending_q == mutant_lms.weight_slice[w].pending_q)
                         && (gold_lms.weight_slice[w].pending_value_q == mutant_lms.weight_slice[w].pending_value_q)
                         && (gold_lms.weight_slice[w].weight_q == mutant_lms.weight_slice[w].weight_q)
                         && (gold_lms.weight_slice[w].accumulator_unit.tile_sum_q
                             == mutant_lms.weight_slice[w].accumulator_unit.tile_sum_q)
                         && (gold_lms.weight_slice[w].accumulator_unit.accumulator_q
                             == mutant_lms.weight_slice[w].accumulator_unit.accumulator_q);
  end

  assign same_lms = (gold_lms.block_count_q == mutant_lms.block_count_q) && (&same_tap) && (&same_weight);

  // Outputs of the pair. The written address counts only with its strobe.
  logic same_outputs;

  assign same_outputs = (gold_awready == mutant_awready)
                     && (gold_wready == mutant_wready)
                     && (gold_bvalid == mutant_bvalid)
                     && (gold_bresp == mutant_bresp)
                     && (gold_arready == mutant_arready)
                     && (gold_rvalid == mutant_rvalid)
                     && (gold_rdata == mutant_rdata)
                     && (gold_rresp == mutant_rresp)
                     && (gold_adapt_ffe == mutant_adapt_ffe)
                     && (gold_adapt_first == mutant_adapt_first)
                     && (gold_adapt_float == mutant_adapt_float)
                     && (gold_search_auto == mutant_search_auto)
                     && (gold_step_ffe == mutant_step_ffe)
                     && (gold_step_dfe == mutant_step_dfe)
                     && (gold_data_level == mutant_data_level)
                     && (gold_threshold == mutant_threshold)
                     && (gold_idle == mutant_idle)
                     && (gold_hold == mutant_hold)
                     && (gold_ffe_start == mutant_ffe_start)
                     && (gold_first_start == mutant_first_start)
                     && (gold_float_start == mutant_float_start)
                     && (gold_delay_start == mutant_delay_start)
                     && (gold_write_strobe == mutant_write_strobe)
                     && (gold_write_data == mutant_write_data)
                     && (gold_search_start == mutant_search_start)
                     && (gold_boundary == mutant_boundary)
                     && (gold_moved == mutant_moved)
                     && (gold_moved_tap == mutant_moved_tap)
                     && (gold_ffe_weight == mutant_ffe_weight)
                     && (gold_first_weight == mutant_first_weight)
                     && (gold_float_weight == mutant_float_weight)
                     && (gold_float_delay == mutant_float_delay);

  // ==========================================================================
  // Start and proof
  // ==========================================================================

  // Both copies start from one state, any state
  always_comb begin
    if (!started) begin
      assume (same_bank && same_lms);
      assume (gold_bank.write_address_q == mutant_bank.write_address_q);
    end
  end

  always_comb begin
    if (started) begin
      assert (same_outputs);
      assert (same_bank);
      assert (same_lms);
      if (gold_write_strobe) begin
        assert (gold_write_address == mutant_write_address);
      end
    end
  end

endmodule
