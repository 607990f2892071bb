// ============================================================================
// tile_compress.sv
// Carry-save reduction of rows with 3:2 counters
// ============================================================================

module tile_compress #(
  parameter int WIDTH    = 18,
  parameter int IN_ROWS  = 3,
  parameter int OUT_ROWS = 2
) (
  input  logic [IN_ROWS-1:0][WIDTH-1:0]  row_in,
  output logic [OUT_ROWS-1:0][WIDTH-1:0] row_out
);

  // Rows left after a number of levels
  function automatic int rows_after(int levels);
    int count;
    count = IN_ROWS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int levels_needed();
    int levels;
    levels = 0;
    while (rows_after(levels) > OUT_ROWS) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS     = levels_needed();
  localparam int FINAL_ROWS = rows_after(LEVELS);

  // Counter levels
  for (genvar level = 0; level <= LEVELS; level++) begin : compress
    localparam int ROWS = rows_after(level);

    logic [ROWS-1:0][WIDTH-1:0] row;

    if (level == 0) begin : first
      assign row = row_in;
    end else begin : next
      localparam int PREVIOUS_ROWS   = rows_after(level - 1);
      localparam int PREVIOUS_GROUPS = PREVIOUS_ROWS / 3;

      for (genvar group = 0; group < PREVIOUS_GROUPS; group++) begin : counter
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;

        assign a                = compress[level-1].row[3*group];
        assign b                = compress[level-1].row[3*group+1];
        assign c                = compress[level-1].row[3*group+2];
        assign row[2*group]     = a ^ b ^ c;
        assign row[2*group+1]   = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar index = 3 * PREVIOUS_GROUPS; index < PREVIOUS_ROWS; index++) begin : pass
        assign row[index-PREVIOUS_GROUPS] = compress[level-1].row[index];
      end
    end
  end

  // Output rows, zero where the last level left fewer
  for (genvar index = 0; index < OUT_ROWS; index++) begin : output_row
    if (index < FINAL_ROWS) begin : used
      assign row_out[index] = compress[LEVELS].row[index];
    end else begin : empty
      assign row_out[index] = '0;
    end
  end

endmodule
