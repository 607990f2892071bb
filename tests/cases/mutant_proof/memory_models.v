// ============================================================================
// memory_models.v
// Memory macros with free read words, for the proofs
// ============================================================================

// Every read word is free. The proof harness ties the two copies' words
// together where both read one address in one cycle. Read with
// read_verilog -formal, which knows $anyseq.

module fakeram_256x128 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [127:0] rd_out;
  input  [7:0]   addr_in;
  input          we_in;
  input  [127:0] wd_in;
  input          clk;
  input          ce_in;

  assign rd_out = $anyseq;
endmodule

module fakeram_256x64 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [63:0] rd_out;
  input  [7:0]  addr_in;
  input         we_in;
  input  [63:0] wd_in;
  input         clk;
  input         ce_in;

  assign rd_out = $anyseq;
endmodule
