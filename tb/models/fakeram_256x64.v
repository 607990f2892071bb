// ============================================================================
// fakeram_256x64.v
// Behavioural model of the 256 by 64 memory macro
// ============================================================================

module fakeram_256x64 (
  output reg  [63:0]  rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [63:0]  wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [63:0]  word [0:255];
  integer     index;

  // Four-state simulators see X on the probe, two-state ones see 0
  wire four_state = 1'bx;
  wire is_four_state = (four_state !== 1'b0) && (four_state !== 1'b1);

  // Output of a cycle without a read
  // Two-state simulators get a fixed pattern instead of X, so that a read
  // result used one cycle late still differs from the stored word.
  wire [63:0] idle_data = is_four_state ? {64{1'bx}} : {4{16'hdead}};

  always @(posedge clk) begin
    if (ce_in === 1'b1 && (^{we_in, addr_in} === 1'bx)) begin
      for (index = 0; index < 256; index = index + 1) begin
        word[index] <= {64{1'bx}};
      end
      rd_out <= {64{1'bx}};
    end else if (ce_in === 1'b1) begin
      if (we_in) begin
        word[addr_in] <= wd_in;
      end
      rd_out <= word[addr_in];
    end else if (ce_in === 1'b0) begin
      rd_out <= idle_data;
    end else begin
      for (index = 0; index < 256; index = index + 1) begin
        word[index] <= {64{1'bx}};
      end
      rd_out <= {64{1'bx}};
    end
  end

endmodule
