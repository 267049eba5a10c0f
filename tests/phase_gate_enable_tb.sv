// ----------------------------------------------------------------------
// phase_gate_enable_tb.sv  Gate-enable check with the shifted hclk
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module phase_gate_enable_tb;

  logic hclk;

  gate_enable_tb check ();

  shifted_hclk u_hclk (
    .hclk (hclk)
  );

  // The force holds the testbench's own hclk, so the design, the model
  // and the testbench see one clock.
  initial force check.bench.hclk = hclk;

endmodule
