// ----------------------------------------------------------------------
// phase_tb.sv  Testbench with hclk on the other sym_clk parity
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module phase_tb;

  logic hclk;

  bhp_tb bench ();

  shifted_hclk u_hclk (
    .hclk (hclk)
  );

  // The force holds the testbench's own hclk, so the design, the model
  // and the testbench see one clock.
  initial force bench.hclk = hclk;

endmodule
