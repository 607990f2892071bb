// ============================================================================
// decision_output.sv
// Top valid chain, Gray coding and decision port registers
// ============================================================================

module decision_output
  import dfe_pkg::*;
(
  input  logic               clk,
  input  logic               reset_n,
  input  logic               sample_valid,
  input  logic [LANES*2-1:0] decision_q,
  output logic [LANES*2-1:0] decision_data,
  output logic               decision_valid
);

  logic [5:1]         valid_q;
  logic [LANES*2-1:0] gray;

  // Valid chain from sample_q to decision_q
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[4:1], sample_valid};
    end
  end

  // Gray code 00, 01, 11, 10 for indexes 0 to 3
  for (genvar k = 0; k < LANES; k++) begin : gen_gray
    assign gray[2*k + 1] = decision_q[2*k + 1];
    assign gray[2*k]     = decision_q[2*k + 1] ^ decision_q[2*k];
  end

  // Port registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decision_data  <= '0;
      decision_valid <= 1'b0;
    end else begin
      decision_data  <= valid_q[5] ? gray : '0;
      decision_valid <= valid_q[5];
    end
  end

endmodule
