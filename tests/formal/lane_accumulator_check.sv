// ----------------------------------------------------------------------
// lane_accumulator_check.sv  Carry-save lane against the plain accumulator
// ----------------------------------------------------------------------

module lane_accumulator_check (
  input  logic        clock,
  input  logic        first_column,
  input  logic [23:0] coefficient_in,
  input  logic [23:0] symbol_in,
  input  logic [2:0]  phase,
  input  logic        lit
);

  logic signed [27:0] reference_real;
  logic signed [27:0] reference_imag;
  logic signed [27:0] lane_real;
  logic signed [27:0] lane_imag;
  logic [7:0]         reference_lit;
  logic [7:0]         lane_lit;
  logic [191:0]       reference_data;
  logic [191:0]       lane_data;
  logic               reference_enable;
  logic               lane_enable;
  logic               reference_strobe;
  logic               lane_strobe;

  logic               primed = 1'b0;
  logic               loaded = 1'b0;
  logic               shown = 1'b0;

  lane_reference #(
    .ACCUMULATOR_WIDTH (28)
  ) u_reference (
    .clock            (clock),
    .first_column     (first_column),
    .coefficient_in   (coefficient_in),
    .symbol_in        (symbol_in),
    .accumulator_real (reference_real),
    .accumulator_imag (reference_imag)
  );

  bhp_lane #(
    .ACCUMULATOR_WIDTH (28)
  ) u_lane (
    .clock            (clock),
    .first_column     (first_column),
    .coefficient_in   (coefficient_in),
    .symbol_in        (symbol_in),
    .accumulator_real (lane_real),
    .accumulator_imag (lane_imag)
  );

  output_reference #(
    .NUM_LANES         (1),
    .ACCUMULATOR_WIDTH (28)
  ) u_reference_output (
    .clock            (clock),
    .output_clock     (clock),
    .reset_n          (1'b1),
    .phase            (phase),
    .previous_mask    ({7'b0, lit}),
    .accumulator_real (reference_real),
    .accumulator_imag (reference_imag),
    .output_enable    (reference_enable),
    .vec_strobe       (reference_strobe),
    .vec_lit          (reference_lit),
    .vec_data         (reference_data)
  );

  bhp_output #(
    .NUM_LANES         (1),
    .ACCUMULATOR_WIDTH (28)
  ) u_output (
    .clock            (clock),
    .output_clock     (clock),
    .reset_n          (1'b1),
    .phase            (phase),
    .previous_mask    ({7'b0, lit}),
    .accumulator_real (lane_real),
    .accumulator_imag (lane_imag),
    .output_enable    (lane_enable),
    .vec_strobe       (lane_strobe),
    .vec_lit          (lane_lit),
    .vec_data         (lane_data)
  );

  // Start-up tracking
  // The operand registers of both lanes hold unrelated values until the
  // first edge, so a load counts only from the second edge on.
  always_ff @(posedge clock) begin
    primed <= 1'b1;
    if (primed && first_column) begin
      loaded <= 1'b1;
    end
    shown <= loaded;
  end

  // Accumulators
  always_comb begin
    if (loaded) begin
      assert (lane_real == reference_real + 28'sd1024);
      assert (lane_imag == reference_imag + 28'sd1024);
    end
  end

  // Rounded and saturated words
  always_comb begin
    if (shown) begin
      assert (lane_data == reference_data);
    end
  end

endmodule
