// ============================================================================
// sample_input.sv
// Sample port registers and tile sample windows
// ============================================================================

module sample_input
  import dfe_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      reset_n,
  input  logic [LANES*SAMPLE_BITS-1:0]              sample_data,
  output logic [TILES*TILE_SAMPLES*SAMPLE_BITS-1:0] sample_in,
  output logic                                      sample_valid
);

  // Only the last FFE_TAPS-1 lanes of the previous vector reach a tile window
  localparam int PREVIOUS_LANES = FFE_TAPS - 1;
  localparam int ARRAY_LANES    = PREVIOUS_LANES + LANES;
  localparam int WINDOW_BITS    = TILE_SAMPLES * SAMPLE_BITS;

  logic [LANES*SAMPLE_BITS-1:0]          sample_q;
  logic [PREVIOUS_LANES*SAMPLE_BITS-1:0] previous_q;
  logic [ARRAY_LANES*SAMPLE_BITS-1:0]    sample_array;

  // Port registers
  always_ff @(posedge clk) begin
    sample_q   <= sample_data;
    previous_q <= sample_q[LANES*SAMPLE_BITS-1 -: PREVIOUS_LANES*SAMPLE_BITS];
  end

  // First stage of the top valid chain
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= 1'b1;
    end
  end

  // Previous lanes below the current vector, in time order
  assign sample_array = {sample_q, previous_q};

  // Window of tile j ends at lane 4j+3
  for (genvar j = 0; j < TILES; j++) begin : gen_window
    assign sample_in[j*WINDOW_BITS +: WINDOW_BITS] = sample_array[j*TILE_LANES*SAMPLE_BITS +: WINDOW_BITS];
  end

endmodule
