// ============================================================================
// reset_tree.sv
// Registered core reset stages and core-in-reset flag
// ============================================================================

module reset_tree (
  input  logic clk,
  input  logic rst_n,
  output logic reset_top_n,
  output logic core_in_reset
);

  logic reset_south_n;
  logic reset_tile_copy_n;

  // Stage registers, no reset of their own
  always_ff @(posedge clk) begin
    reset_south_n     <= rst_n;
    reset_top_n       <= reset_south_n;
    reset_tile_copy_n <= reset_top_n;
  end

  // The copy of the tile stage stretches the flag over the tiles' last reset edge
  assign core_in_reset = !reset_south_n | !reset_top_n | !reset_tile_copy_n;

endmodule
