// ----------------------------------------------------------------------
// bhp_lane.sv  Complex multiply-accumulate lane for one beam
// ----------------------------------------------------------------------

module bhp_lane #(
  parameter int ACCUMULATOR_WIDTH = 28
) (
  input  logic                                clock,
  input  logic                                first_column,
  input  logic [23:0]                         coefficient_in,
  input  logic [23:0]                         symbol_in,
  output logic signed [ACCUMULATOR_WIDTH-1:0] accumulator_real,
  output logic signed [ACCUMULATOR_WIDTH-1:0] accumulator_imag
);

  logic [23:0] coefficient;
  logic [23:0] symbol;

  logic signed [ACCUMULATOR_WIDTH-1:0] coefficient_real;
  logic signed [ACCUMULATOR_WIDTH-1:0] coefficient_imag;
  logic signed [ACCUMULATOR_WIDTH-1:0] symbol_real;
  logic signed [ACCUMULATOR_WIDTH-1:0] symbol_imag;
  logic signed [ACCUMULATOR_WIDTH-1:0] base_real;
  logic signed [ACCUMULATOR_WIDTH-1:0] base_imag;

  // Operand registers
  always_ff @(posedge clock) begin
    coefficient <= coefficient_in;
    symbol <= symbol_in;
  end

  // Sign-extended parts, I low and Q high
  assign coefficient_real = ACCUMULATOR_WIDTH'(signed'(coefficient[11:0]));
  assign coefficient_imag = ACCUMULATOR_WIDTH'(signed'(coefficient[23:12]));
  assign symbol_real = ACCUMULATOR_WIDTH'(signed'(symbol[11:0]));
  assign symbol_imag = ACCUMULATOR_WIDTH'(signed'(symbol[23:12]));

  // Column 0 loads instead of adding
  assign base_real = first_column ? '0 : accumulator_real;
  assign base_imag = first_column ? '0 : accumulator_imag;

  // Each part is one sum, so synthesis can build a single carry-save tree
  always_ff @(posedge clock) begin
    accumulator_real <= base_real + coefficient_real * symbol_real - coefficient_imag * symbol_imag;
    accumulator_imag <= base_imag + coefficient_real * symbol_imag + coefficient_imag * symbol_real;
  end

endmodule
