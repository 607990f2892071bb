// ============================================================================
// register_bank.sv
// AXI4-Lite slave, configuration and start values
// ============================================================================

module register_bank
  import dfe_pkg::*;
(
  input  logic                         s_axi_aclk,
  input  logic                         s_axi_aresetn,
  input  logic                         s_axi_awvalid,
  output logic                         s_axi_awready,
  input  logic [AXI_ADDR_BITS-1:0]     s_axi_awaddr,
  input  logic                         s_axi_wvalid,
  output logic                         s_axi_wready,
  input  logic [AXI_DATA_BITS-1:0]     s_axi_wdata,
  output logic                         s_axi_bvalid,
  input  logic                         s_axi_bready,
  output logic [1:0]                   s_axi_bresp,
  input  logic                         s_axi_arvalid,
  output logic                         s_axi_arready,
  input  logic [AXI_ADDR_BITS-1:0]     s_axi_araddr,
  output logic                         s_axi_rvalid,
  input  logic                         s_axi_rready,
  output logic [AXI_DATA_BITS-1:0]     s_axi_rdata,
  output logic [1:0]                   s_axi_rresp,

  input  logic                         clk,
  input  logic                         core_in_reset,

  output logic                         adapt_ffe,
  output logic                         adapt_first_tap,
  output logic                         adapt_float,
  output logic                         search_auto,
  output logic [7:0]                   step_ffe,
  output logic [7:0]                   step_dfe,
  output logic [LEVEL_BITS-1:0]        data_level,
  output logic [3*LEVEL_BITS-1:0]      threshold,
  output logic [7:0]                   idle_threshold,
  output logic [15:0]                  search_hold,

  output logic [WEIGHT_BITS*FFE_TAPS-1:0]   ffe_start,
  output logic [WEIGHT_BITS-1:0]            first_tap_start,
  output logic [WEIGHT_BITS*FLOAT_TAPS-1:0] float_weight_start,
  output logic [DELAY_BITS*FLOAT_TAPS-1:0]  float_delay_start,

  output logic                         write_strobe,
  output logic [5:0]                   write_address,
  output logic [WEIGHT_BITS-1:0]       write_data,
  output logic                         search_start,

  input  logic [WEIGHT_BITS*FFE_TAPS-1:0]   ffe_weight,
  input  logic [WEIGHT_BITS-1:0]            first_tap_weight,
  input  logic [WEIGHT_BITS*FLOAT_TAPS-1:0] float_weight,
  input  logic [DELAY_BITS*FLOAT_TAPS-1:0]  float_delay,
  input  logic                         search_busy,
  input  logic [7:0]                   search_count,
  input  logic [7:0]                   move_count,
  input  logic [31:0]                  search_result
);

  // Word addresses
  localparam logic [9:0] WORD_ID             = 10'h000;
  localparam logic [9:0] WORD_STATUS         = 10'h001;
  localparam logic [9:0] WORD_CTRL           = 10'h002;
  localparam logic [9:0] WORD_LMS_STEP       = 10'h003;
  localparam logic [9:0] WORD_DATA_LEVEL     = 10'h004;
  localparam logic [9:0] WORD_THRESHOLD      = 10'h005;
  localparam logic [9:0] WORD_IDLE_THRESHOLD = 10'h008;
  localparam logic [9:0] WORD_SEARCH_HOLD    = 10'h009;
  localparam logic [9:0] WORD_SEARCH_CTRL    = 10'h00A;
  localparam logic [9:0] WORD_SEARCH_RESULT  = 10'h00B;
  localparam logic [9:0] WORD_FFE_WEIGHT     = 10'h010;
  localparam logic [9:0] WORD_FIRST_TAP      = 10'h018;
  localparam logic [9:0] WORD_FLOAT_WEIGHT   = 10'h01C;
  localparam logic [9:0] WORD_FLOAT_DELAY    = 10'h020;

  // Defaults
  localparam logic [3:0]             CTRL_DEFAULT           = 4'h0;
  localparam logic [15:0]            LMS_STEP_DEFAULT       = 16'h1010;
  localparam logic [LEVEL_BITS-1:0]  DATA_LEVEL_DEFAULT     = 10'sd16;
  localparam logic [LEVEL_BITS-1:0]  THRESHOLD0_DEFAULT     = -10'sd32;
  localparam logic [LEVEL_BITS-1:0]  THRESHOLD1_DEFAULT     = 10'sd0;
  localparam logic [LEVEL_BITS-1:0]  THRESHOLD2_DEFAULT     = 10'sd32;
  localparam logic [7:0]             IDLE_THRESHOLD_DEFAULT = 8'd2;
  localparam logic [15:0]            SEARCH_HOLD_DEFAULT    = 16'd320;
  localparam logic [WEIGHT_BITS-1:0] FFE_WEIGHT0_DEFAULT    = 16'h4000;
  localparam logic [23:0]            ID_PREFIX              = 24'h0DFE01;

  localparam logic [1:0] RESPONSE_OKAY   = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  // Address classes
  function automatic logic is_read_only(input logic [9:0] word);
    return (word == WORD_ID) || (word == WORD_STATUS) || (word == WORD_SEARCH_RESULT);
  endfunction

  function automatic logic is_configuration(input logic [9:0] word);
    return (word >= WORD_CTRL) && (word <= WORD_SEARCH_HOLD);
  endfunction

  function automatic logic is_float_delay(input logic [9:0] word);
    return (word >= WORD_FLOAT_DELAY) && (word < WORD_FLOAT_DELAY + 10'(FLOAT_TAPS));
  endfunction

  function automatic logic is_weight_or_delay(input logic [9:0] word);
    return ((word >= WORD_FFE_WEIGHT) && (word < WORD_FFE_WEIGHT + 10'(FFE_TAPS)))
        || (word == WORD_FIRST_TAP)
        || ((word >= WORD_FLOAT_WEIGHT) && (word < WORD_FLOAT_WEIGHT + 10'(FLOAT_TAPS)))
        || is_float_delay(word);
  endfunction

  function automatic logic is_mapped(input logic [9:0] word);
    return is_read_only(word)
        || is_configuration(word)
        || (word == WORD_SEARCH_CTRL)
        || is_weight_or_delay(word);
  endfunction

  // ==========================================================================
  // Write channel
  // ==========================================================================

  logic       write_ready_q;
  logic       write_fire;
  logic [9:0] write_word;
  logic       write_core;
  logic       delay_out_of_range;
  logic       write_error;
  logic       write_okay;
  logic       bvalid_q;
  logic [1:0] bresp_q;

  assign write_fire = write_ready_q & s_axi_awvalid & s_axi_wvalid;
  assign write_word = s_axi_awaddr[AXI_ADDR_BITS-1:2];

  // Response decode
  assign write_core         = (write_word == WORD_SEARCH_CTRL) || is_weight_or_delay(write_word);
  assign delay_out_of_range = (s_axi_wdata[DELAY_BITS-1:0] < DELAY_BITS'(DELAY_MIN))
                           || (s_axi_wdata[DELAY_BITS-1:0] > DELAY_BITS'(DELAY_MAX));
  assign write_error        = !is_mapped(write_word)
                           || is_read_only(write_word)
                           || (write_core && core_in_reset)
                           || (is_float_delay(write_word) && delay_out_of_range);
  assign write_okay         = write_fire & !write_error;

  // Address and data ready
  always_ff @(posedge s_axi_aclk) begin
    if (!s_axi_aresetn) begin
      write_ready_q <= 1'b0;
    end else begin
      write_ready_q <= s_axi_awvalid & s_axi_wvalid & !write_ready_q & !bvalid_q;
    end
  end

  // Write response channel
  always_ff @(posedge s_axi_aclk) begin
    if (!s_axi_aresetn) begin
      bvalid_q <= 1'b0;
      bresp_q  <= RESPONSE_OKAY;
    end else if (write_fire) begin
      bvalid_q <= 1'b1;
      bresp_q  <= write_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
    end else if (s_axi_bready) begin
      bvalid_q <= 1'b0;
    end
  end

  assign s_axi_awready = write_ready_q;
  assign s_axi_wready  = write_ready_q;
  assign s_axi_bvalid  = bvalid_q;
  assign s_axi_bresp   = bresp_q;

  // ==========================================================================
  // Configuration and start values
  // ==========================================================================

  logic [3:0]                          control_q;
  logic [15:0]                         lms_step_q;
  logic [LEVEL_BITS-1:0]               data_level_q;
  logic [3*LEVEL_BITS-1:0]             threshold_q;
  logic [7:0]                          idle_threshold_q;
  logic [15:0]                         search_hold_q;
  logic [WEIGHT_BITS*FFE_TAPS-1:0]     ffe_start_q;
  logic [WEIGHT_BITS-1:0]              first_tap_start_q;
  logic [WEIGHT_BITS*FLOAT_TAPS-1:0]   float_weight_start_q;
  logic [DELAY_BITS*FLOAT_TAPS-1:0]    float_delay_start_q;

  always_ff @(posedge s_axi_aclk) begin
    if (!s_axi_aresetn) begin
      control_q            <= CTRL_DEFAULT;
      lms_step_q           <= LMS_STEP_DEFAULT;
      data_level_q         <= DATA_LEVEL_DEFAULT;
      threshold_q          <= {THRESHOLD2_DEFAULT, THRESHOLD1_DEFAULT, THRESHOLD0_DEFAULT};
      idle_threshold_q     <= IDLE_THRESHOLD_DEFAULT;
      search_hold_q        <= SEARCH_HOLD_DEFAULT;
      ffe_start_q          <= {{(WEIGHT_BITS*(FFE_TAPS-1)){1'b0}}, FFE_WEIGHT0_DEFAULT};
      first_tap_start_q    <= '0;
      float_weight_start_q <= '0;
      for (int t = 0; t < FLOAT_TAPS; t++) begin
        float_delay_start_q[DELAY_BITS*t +: DELAY_BITS] <= DELAY_BITS'(DELAY_MIN + 64 * t);
      end
    end else if (write_okay) begin
      if (write_word == WORD_CTRL) begin
        control_q <= s_axi_wdata[3:0];
      end
      if (write_word == WORD_LMS_STEP) begin
        lms_step_q <= s_axi_wdata[15:0];
      end
      if (write_word == WORD_DATA_LEVEL) begin
        data_level_q <= s_axi_wdata[LEVEL_BITS-1:0];
      end
      for (int k = 0; k < 3; k++) begin
        if (write_word == WORD_THRESHOLD + 10'(k)) begin
          threshold_q[LEVEL_BITS*k +: LEVEL_BITS] <= s_axi_wdata[LEVEL_BITS-1:0];
        end
      end
      if (write_word == WORD_IDLE_THRESHOLD) begin
        idle_threshold_q <= s_axi_wdata[7:0];
      end
      if (write_word == WORD_SEARCH_HOLD) begin
        search_hold_q <= s_axi_wdata[15:0];
      end
      for (int k = 0; k < FFE_TAPS; k++) begin
        if (write_word == WORD_FFE_WEIGHT + 10'(k)) begin
          ffe_start_q[WEIGHT_BITS*k +: WEIGHT_BITS] <= s_axi_wdata[WEIGHT_BITS-1:0];
        end
      end
      if (write_word == WORD_FIRST_TAP) begin
        first_tap_start_q <= s_axi_wdata[WEIGHT_BITS-1:0];
      end
      for (int t = 0; t < FLOAT_TAPS; t++) begin
        if (write_word == WORD_FLOAT_WEIGHT + 10'(t)) begin
          float_weight_start_q[WEIGHT_BITS*t +: WEIGHT_BITS] <= s_axi_wdata[WEIGHT_BITS-1:0];
        end
        if (write_word == WORD_FLOAT_DELAY + 10'(t)) begin
          float_delay_start_q[DELAY_BITS*t +: DELAY_BITS] <= s_axi_wdata[DELAY_BITS-1:0];
        end
      end
    end
  end

  assign adapt_ffe          = control_q[0];
  assign adapt_first_tap    = control_q[1];
  assign adapt_float        = control_q[2];
  assign search_auto        = control_q[3];
  assign step_ffe           = lms_step_q[7:0];
  assign step_dfe           = lms_step_q[15:8];
  assign data_level         = data_level_q;
  assign threshold          = threshold_q;
  assign idle_threshold     = idle_threshold_q;
  assign search_hold        = search_hold_q;
  assign ffe_start          = ffe_start_q;
  assign first_tap_start    = first_tap_start_q;
  assign float_weight_start = float_weight_start_q;
  assign float_delay_start  = float_delay_start_q;

  // ==========================================================================
  // Requests to the core
  // ==========================================================================

  logic                   weight_request_q;
  logic                   search_request_q;
  logic [5:0]             write_address_q;
  logic [WEIGHT_BITS-1:0] write_data_q;
  logic                   weight_request_seen_q;
  logic                   search_request_seen_q;

  // Request for one axi cycle
  always_ff @(posedge s_axi_aclk) begin
    if (!s_axi_aresetn) begin
      weight_request_q <= 1'b0;
      search_request_q <= 1'b0;
    end else begin
      weight_request_q <= write_okay & is_weight_or_delay(write_word);
      search_request_q <= write_okay & (write_word == WORD_SEARCH_CTRL) & s_axi_wdata[0];
    end
  end

  // Written word for the pending registers
  always_ff @(posedge s_axi_aclk) begin
    if (write_okay & is_weight_or_delay(write_word)) begin
      write_address_q <= write_word[5:0];
      write_data_q    <= s_axi_wdata[WEIGHT_BITS-1:0];
    end
  end

  // First core cycle of each request
  // The seen registers need no reset: a strobe also needs its request, which
  // only a write handshake sets, so neither reset can make a spurious strobe.
  always_ff @(posedge clk) begin
    weight_request_seen_q <= weight_request_q;
    search_request_seen_q <= search_request_q;
  end

  assign write_strobe  = weight_request_q & !weight_request_seen_q;
  assign search_start  = search_request_q & !search_request_seen_q;
  assign write_address = write_address_q;
  assign write_data    = write_data_q;

  // ==========================================================================
  // Read channel
  // ==========================================================================

  logic                     read_ready_q;
  logic                     read_fire;
  logic [9:0]               read_word;
  logic [AXI_DATA_BITS-1:0] read_value;
  logic                     rvalid_q;
  logic [AXI_DATA_BITS-1:0] rdata_q;
  logic [1:0]               rresp_q;

  assign read_fire = read_ready_q & s_axi_arvalid;
  assign read_word = s_axi_araddr[AXI_ADDR_BITS-1:2];

  // Register values by word address
  logic [AXI_DATA_BITS-1:0] register_value [64];

  assign register_value[WORD_ID[5:0]]             = {ID_PREFIX, 8'(FFE_TAPS)};
  assign register_value[WORD_STATUS[5:0]]         = {31'd0, core_in_reset};
  assign register_value[WORD_CTRL[5:0]]           = {28'd0, control_q};
  assign register_value[WORD_LMS_STEP[5:0]]       = {16'd0, lms_step_q};
  assign register_value[WORD_DATA_LEVEL[5:0]]     = {{(32-LEVEL_BITS){data_level_q[LEVEL_BITS-1]}}, data_level_q};
  assign register_value[WORD_IDLE_THRESHOLD[5:0]] = {24'd0, idle_threshold_q};
  assign register_value[WORD_SEARCH_HOLD[5:0]]    = {16'd0, search_hold_q};
  assign register_value[WORD_SEARCH_CTRL[5:0]]    = {8'd0, move_count, search_count, 7'd0, search_busy};
  assign register_value[WORD_SEARCH_RESULT[5:0]]  = {4'd0, search_result[27:0]};
  assign register_value[WORD_FIRST_TAP[5:0]]      = {{16{first_tap_weight[15]}}, first_tap_weight};

  for (genvar k = 0; k < 3; k++) begin : threshold_value
    assign register_value[WORD_THRESHOLD[5:0]+6'(k)] =
      {{(32-LEVEL_BITS){threshold_q[LEVEL_BITS*k+LEVEL_BITS-1]}}, threshold_q[LEVEL_BITS*k +: LEVEL_BITS]};
  end

  for (genvar k = 0; k < FFE_TAPS; k++) begin : ffe_value
    assign register_value[WORD_FFE_WEIGHT[5:0]+6'(k)] =
      {{16{ffe_weight[WEIGHT_BITS*k+15]}}, ffe_weight[WEIGHT_BITS*k +: WEIGHT_BITS]};
  end

  for (genvar t = 0; t < FLOAT_TAPS; t++) begin : float_value
    assign register_value[WORD_FLOAT_WEIGHT[5:0]+6'(t)] =
      {{16{float_weight[WEIGHT_BITS*t+15]}}, float_weight[WEIGHT_BITS*t +: WEIGHT_BITS]};
    assign register_value[WORD_FLOAT_DELAY[5:0]+6'(t)] = {23'd0, float_delay[DELAY_BITS*t +: DELAY_BITS]};
  end

  for (genvar i = 0; i < 64; i++) begin : unmapped_value
    if (!is_mapped(10'(i))) begin : zero
      assign register_value[i] = '0;
    end
  end

  // Unmapped words read 0
  assign read_value = (read_word[9:6] == '0) ? register_value[read_word[5:0]] : '0;

  // Address ready
  always_ff @(posedge s_axi_aclk) begin
    if (!s_axi_aresetn) begin
      read_ready_q <= 1'b0;
    end else begin
      read_ready_q <= s_axi_arvalid & !read_ready_q & !rvalid_q;
    end
  end

  // Read data channel
  always_ff @(posedge s_axi_aclk) begin
    if (!s_axi_aresetn) begin
      rvalid_q <= 1'b0;
      rdata_q  <= '0;
      rresp_q  <= RESPONSE_OKAY;
    end else if (read_fire) begin
      rvalid_q <= 1'b1;
      rdata_q  <= read_value;
      rresp_q  <= is_mapped(read_word) ? RESPONSE_OKAY : RESPONSE_SLVERR;
    end else if (s_axi_rready) begin
      rvalid_q <= 1'b0;
    end
  end

  assign s_axi_arready = read_ready_q;
  assign s_axi_rvalid  = rvalid_q;
  assign s_axi_rdata   = rdata_q;
  assign s_axi_rresp   = rresp_q;

endmodule
