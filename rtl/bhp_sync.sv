// ----------------------------------------------------------------------
// bhp_sync.sv  Two-flop synchronizer
// ----------------------------------------------------------------------

module bhp_sync #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clock,
  input  logic reset_n,
  input  logic d,
  output logic q
);

  logic first_stage;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      first_stage <= RESET_VALUE;
      q <= RESET_VALUE;
    end else begin
      first_stage <= d;
      q <= first_stage;
    end
  end

endmodule
