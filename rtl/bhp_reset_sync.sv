// ----------------------------------------------------------------------
// bhp_reset_sync.sv  Reset synchronizer with scan bypass
// ----------------------------------------------------------------------

module bhp_reset_sync (
  input  logic clock,
  input  logic reset_n,
  input  logic scan_mode,
  output logic reset_n_sync
);

  logic first_stage;
  logic second_stage;

  // Asynchronous assertion, synchronous release
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  assign reset_n_sync = scan_mode ? reset_n : second_stage;

endmodule
