// ----------------------------------------------------------------------
// shifted_hclk.sv  hclk of the testbench on the other sym_clk parity
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module shifted_hclk (
  output logic hclk
);

  // At +period_ns=10 the testbench's hclk of 20 ns is locked to every
  // second sym_clk edge, so host writes reach only half of the decision
  // edges. This clock keeps the period and moves the phase by one sym_clk
  // period. The phase must be an odd picosecond, away from sym_clk edges.
  real  phase_ns;
  int   phase_ps;

  initial begin
    phase_ns = 13.141;
    void'($value$plusargs("hclk_phase_ns=%f", phase_ns));
    phase_ps = $rtoi(phase_ns * 1000.0 + 0.5);
    $display("INFO hclk replaced: 20.000 ns, phase %0.3f ns", phase_ns);
    if (phase_ps % 2 == 0 || phase_ps < 1 || phase_ps > 19999) begin
      $display("BENCH ERROR hclk phase %0.3f ns is not an odd picosecond within one period", phase_ns);
      $display("BENCH FAIL");
      $finish;
    end
  end

  initial begin
    hclk = 1'b0;
    #0.001;
    #(phase_ns - 0.001);
    forever begin
      #10.0;
      hclk = 1'b1;
      #10.0;
      hclk = 1'b0;
    end
  end

endmodule
