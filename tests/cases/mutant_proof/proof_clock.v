// ============================================================================
// proof_clock.v
// Solver step counter that drives the proof clocks
// ============================================================================

// One count per solver step. Read with read_verilog -formal, which knows
// $global_clock.

module proof_clock (phase, started);
  output reg [1:0] phase   = 2'd0;
  output reg       started = 1'b0;

  always @($global_clock) begin
    phase   <= phase + 2'd1;
    started <= 1'b1;
  end
endmodule
