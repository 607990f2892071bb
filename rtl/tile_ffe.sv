// ============================================================================
// tile_ffe.sv
// FFE of one lane with rounding and saturation
// ============================================================================

module tile_ffe
  import dfe_pkg::*;
#(
  localparam int MULTIPLE_BITS  = COEF_BITS + 1,
  localparam int SUM_BITS       = COEF_BITS + SAMPLE_BITS + $clog2(FFE_TAPS),
  localparam int QUOTIENT_BITS  = SUM_BITS - 6,
  localparam int DIGITS         = (SAMPLE_BITS + 1) / 2,
  localparam int REGISTER_ROWS  = 4
) (
  input  logic                                  clk,
  input  logic [FFE_TAPS-1:0][SAMPLE_BITS-1:0]  sample,
  input  logic [FFE_TAPS-1:0][COEF_BITS-1:0]    ffe_code,
  output logic [FFE_OUT_BITS-1:0]               ffe_q
);

  // Row layout
  // The negation bit of the top Booth digit of every tap falls in the same
  // column. To keep the row count low, each one goes either into a free slot
  // of that column or, doubled, into two free slots of the column below.
  localparam int TOP_BIT  = 2 * (DIGITS - 1);
  localparam int HALF_BIT = TOP_BIT - 1;

  function automatic int extra_rows_needed();
    int extra;
    extra = 0;
    while ((1 + extra) + (FFE_TAPS + 1 + extra) / 2 < FFE_TAPS) begin
      extra++;
    end
    return extra;
  endfunction

  localparam int EXTRA_ROWS   = extra_rows_needed();
  localparam int TOP_SLOTS    = 1 + EXTRA_ROWS;
  localparam int CONSTANT_ROW = DIGITS * FFE_TAPS;
  localparam int ROWS         = CONSTANT_ROW + 1 + EXTRA_ROWS;

  // Top-column slot s is bit TOP_BIT of row CONSTANT_ROW + s and takes tap s.
  // Half-column slot s is bit HALF_BIT of the top-digit row of tap s, then of
  // the constant row and the extra rows, and takes tap TOP_SLOTS + s / 2.
  function automatic int top_slot_tap(int slot);
    return (slot < FFE_TAPS) ? slot : -1;
  endfunction

  function automatic int half_slot_tap(int slot);
    return (TOP_SLOTS + slot / 2 < FFE_TAPS) ? TOP_SLOTS + slot / 2 : -1;
  endfunction

  // Each row is sign-extended by inverting its sign bit and adding
  // -2^(MULTIPLE_BITS-1) at its weight. Those constants and the rounding
  // offset 31 form the constant row.
  function automatic logic [SUM_BITS-1:0] constant_value();
    logic [SUM_BITS-1:0] total;
    total = SUM_BITS'(31);
    for (int k = 0; k < FFE_TAPS; k++) begin
      for (int j = 0; j < DIGITS; j++) begin
        total = total - (SUM_BITS'(1) << (MULTIPLE_BITS - 1 + 2 * j));
      end
    end
    return total;
  endfunction

  // Booth digits of the samples
  logic [FFE_TAPS-1:0][DIGITS-1:0]                     negative;
  logic [FFE_TAPS-1:0][DIGITS-1:0][MULTIPLE_BITS-1:0]  selected;

  for (genvar k = 0; k < FFE_TAPS; k++) begin : tap
    logic [SAMPLE_BITS+1:0]   extended;
    logic [MULTIPLE_BITS-1:0] single;
    logic [MULTIPLE_BITS-1:0] double;

    assign extended = {sample[k][SAMPLE_BITS-1], sample[k], 1'b0};
    assign single   = MULTIPLE_BITS'(signed'(ffe_code[k]));
    assign double   = {ffe_code[k], 1'b0};

    for (genvar j = 0; j < DIGITS; j++) begin : digit
      logic select_one;
      logic select_two;

      assign select_one     = extended[2*j+1] ^ extended[2*j];
      assign select_two     = (extended[2*j+2] & ~extended[2*j+1] & ~extended[2*j])
                            | (~extended[2*j+2] & extended[2*j+1] & extended[2*j]);
      assign negative[k][j] = extended[2*j+2];
      assign selected[k][j] = ({MULTIPLE_BITS{select_one}} & single)
                            ^ ({MULTIPLE_BITS{select_two}} & double)
                            ^ {MULTIPLE_BITS{negative[k][j]}};
    end
  end

  // Partial-product rows
  logic [ROWS-1:0][SUM_BITS-1:0] partial_row;

  for (genvar k = 0; k < FFE_TAPS; k++) begin : tap_row
    for (genvar j = 0; j < DIGITS; j++) begin : digit_row
      logic [SUM_BITS-1:0] booth_row;
      logic [SUM_BITS-1:0] lower_row;
      logic                half_negative;

      assign booth_row = SUM_BITS'({~selected[k][j][MULTIPLE_BITS-1], selected[k][j][MULTIPLE_BITS-2:0]}) << (2 * j);

      // Negation bit of digit j - 1 in the free low columns of digit j
      if (j > 0) begin : lower
        assign lower_row = SUM_BITS'(negative[k][j-1]) << (2 * j - 2);
      end else begin : no_lower
        assign lower_row = '0;
      end

      if (j == DIGITS - 1 && half_slot_tap(k) >= 0) begin : half
        assign half_negative = negative[half_slot_tap(k)][DIGITS-1];
      end else begin : no_half
        assign half_negative = 1'b0;
      end

      assign partial_row[DIGITS*k+j] = booth_row
                                     | lower_row
                                     | (SUM_BITS'(half_negative) << HALF_BIT);
    end
  end

  for (genvar slot = 0; slot <= EXTRA_ROWS; slot++) begin : slot_row
    logic [SUM_BITS-1:0] base;
    logic                top_negative;
    logic                half_negative;

    if (slot == 0) begin : constant
      assign base = constant_value();
    end else begin : extra
      assign base = '0;
    end

    if (top_slot_tap(slot) >= 0) begin : top
      assign top_negative = negative[top_slot_tap(slot)][DIGITS-1];
    end else begin : no_top
      assign top_negative = 1'b0;
    end

    if (half_slot_tap(FFE_TAPS + slot) >= 0) begin : half
      assign half_negative = negative[half_slot_tap(FFE_TAPS + slot)][DIGITS-1];
    end else begin : no_half
      assign half_negative = 1'b0;
    end

    assign partial_row[CONSTANT_ROW+slot] = base
                                          | (SUM_BITS'(top_negative) << TOP_BIT)
                                          | (SUM_BITS'(half_negative) << HALF_BIT);
  end

  // Carry-save compression
  logic [REGISTER_ROWS-1:0][SUM_BITS-1:0] compressed;
  logic [REGISTER_ROWS-1:0][SUM_BITS-1:0] compressed_q;

  tile_compress #(
    .WIDTH    (SUM_BITS),
    .IN_ROWS  (ROWS),
    .OUT_ROWS (REGISTER_ROWS)
  ) product_tree (
    .row_in  (partial_row),
    .row_out (compressed)
  );

  always_ff @(posedge clk) begin
    compressed_q <= compressed;
  end

  // Final compression to sum and carry
  logic [1:0][SUM_BITS-1:0] sum_carry;

  tile_compress #(
    .WIDTH    (SUM_BITS),
    .IN_ROWS  (REGISTER_ROWS),
    .OUT_ROWS (2)
  ) final_tree (
    .row_in  (compressed_q),
    .row_out (sum_carry)
  );

  // Carry-propagate add in two parts
  // The rows hold S + 31. The low six bits give the carry into the quotient,
  // and the quotient is computed for both carries.
  logic [6:0]               low_sum;
  logic [QUOTIENT_BITS-1:0] quotient_plain;
  logic [QUOTIENT_BITS-1:0] quotient_plus_one;

  tile_adder #(
    .WIDTH (7)
  ) low_adder (
    .a        ({1'b0, sum_carry[0][5:0]}),
    .b        ({1'b0, sum_carry[1][5:0]}),
    .carry_in (1'b0),
    .sum      (low_sum)
  );

  tile_adder #(
    .WIDTH (QUOTIENT_BITS)
  ) plain_adder (
    .a        (sum_carry[0][SUM_BITS-1:6]),
    .b        (sum_carry[1][SUM_BITS-1:6]),
    .carry_in (1'b0),
    .sum      (quotient_plain)
  );

  tile_adder #(
    .WIDTH (QUOTIENT_BITS)
  ) plus_one_adder (
    .a        (sum_carry[0][SUM_BITS-1:6]),
    .b        (sum_carry[1][SUM_BITS-1:6]),
    .carry_in (1'b1),
    .sum      (quotient_plus_one)
  );

  // Round half away from zero
  // A tie of S >= 0 shows as six low ones with no carry out of them, so the
  // plain quotient is then also the sign of S + 31.
  logic round_up;
  logic take_plus_one;

  assign round_up      = (&low_sum[5:0]) & ~quotient_plain[QUOTIENT_BITS-1];
  assign take_plus_one = low_sum[6] | round_up;

  // Saturation of both quotients
  localparam logic [FFE_OUT_BITS-1:0] HIGH_VALUE = {1'b0, {(FFE_OUT_BITS-1){1'b1}}};
  localparam logic [FFE_OUT_BITS-1:0] LOW_VALUE  = {1'b1, {(FFE_OUT_BITS-1){1'b0}}};

  function automatic logic [FFE_OUT_BITS-1:0] saturate(input logic [QUOTIENT_BITS-1:0] value);
    logic above;
    logic below;
    above = ~value[QUOTIENT_BITS-1]
          & ((|value[QUOTIENT_BITS-2:FFE_OUT_BITS-1]) | (&value[FFE_OUT_BITS-2:0]));
    below = value[QUOTIENT_BITS-1] & ~(&value[QUOTIENT_BITS-2:FFE_OUT_BITS-1]);
    if (above) begin
      return HIGH_VALUE;
    end
    if (below) begin
      return LOW_VALUE;
    end
    return value[FFE_OUT_BITS-1:0];
  endfunction

  logic [FFE_OUT_BITS-1:0] ffe_plain;
  logic [FFE_OUT_BITS-1:0] ffe_plus_one;

  assign ffe_plain    = saturate(quotient_plain);
  assign ffe_plus_one = saturate(quotient_plus_one);

  always_ff @(posedge clk) begin
    ffe_q <= take_plus_one ? ffe_plus_one : ffe_plain;
  end

endmodule
