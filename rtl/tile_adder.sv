// ============================================================================
// tile_adder.sv
// Kogge-Stone carry-propagate adder
// ============================================================================

module tile_adder #(
  parameter int WIDTH = 13
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int STAGES = $clog2(WIDTH);

  // Bit generate and propagate, carry-in folded into bit 0
  logic [WIDTH-1:0] half_sum;
  logic [STAGES:0][WIDTH-1:0] group_generate;
  logic [STAGES-1:0][WIDTH-1:0] group_propagate;

  assign half_sum           = a ^ b;
  assign group_generate[0]  = (a & b) | {{(WIDTH-1){1'b0}}, half_sum[0] & carry_in};
  assign group_propagate[0] = half_sum;

  // Prefix stages
  for (genvar stage = 0; stage < STAGES; stage++) begin : prefix
    localparam int SPAN = 2 ** stage;

    for (genvar i = 0; i < WIDTH; i++) begin : bit_position
      if (i >= SPAN) begin : combine
        assign group_generate[stage+1][i] = group_generate[stage][i]
                                          | (group_propagate[stage][i] & group_generate[stage][i-SPAN]);
      end else begin : hold
        assign group_generate[stage+1][i] = group_generate[stage][i];
      end

      // The last stage needs no propagate
      if (stage + 1 < STAGES) begin : next_propagate
        if (i >= SPAN) begin : combine
          assign group_propagate[stage+1][i] = group_propagate[stage][i] & group_propagate[stage][i-SPAN];
        end else begin : hold
          assign group_propagate[stage+1][i] = group_propagate[stage][i];
        end
      end
    end
  end

  // Sum bits
  assign sum[0] = half_sum[0] ^ carry_in;

  for (genvar i = 1; i < WIDTH; i++) begin : sum_bit
    assign sum[i] = half_sum[i] ^ group_generate[STAGES][i-1];
  end

endmodule
