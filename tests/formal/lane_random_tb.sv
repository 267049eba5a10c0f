// ----------------------------------------------------------------------
// lane_random_tb.sv  Random run of the lane against its reference
// ----------------------------------------------------------------------

module lane_random_tb;

  localparam int CYCLES = 2000000;

  logic        clock = 1'b0;
  logic        first_column;
  logic [23:0] coefficient_in;
  logic [23:0] symbol_in;
  logic [2:0]  phase;
  logic        lit;

  lane_accumulator_check u_check (.*);

  // Full-scale operands come often, so that the output saturates
  function automatic logic [23:0] operand();
    if ($urandom_range(3) == 0) begin
      return {$urandom_range(1) ? 12'h800 : 12'h7FF, $urandom_range(1) ? 12'h800 : 12'h7FF};
    end
    return 24'($urandom);
  endfunction

  initial begin
    lit = 1'b1;
    for (int n = 0; n < CYCLES; n++) begin
      first_column = ($urandom_range(7) == 0);
      coefficient_in = operand();
      symbol_in = operand();
      phase = 3'($urandom);
      #1 clock = 1'b1;
      #1 clock = 1'b0;
    end
    $display("lane random run: %0d cycles", CYCLES);
    $finish;
  end

endmodule
