// ----------------------------------------------------------------------
// bhp_clock_gate.sv  Latch-based clock gate with scan enable
// ----------------------------------------------------------------------

module bhp_clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic scan_enable,
  output logic gated_clock
);

  sky130_fd_sc_hd__sdlclkp_4 u_cell (
    .CLK  (clock),
    .GATE (enable),
    .SCE  (scan_enable),
    .GCLK (gated_clock)
  );

endmodule
