// ----------------------------------------------------------------------
// bhp_output.sv  Vector rounding, saturation and output register
// ----------------------------------------------------------------------

module bhp_output #(
  parameter int NUM_LANES = 8,
  parameter int ACCUMULATOR_WIDTH = 28
) (
  input  logic                                            clock,
  input  logic                                            output_clock,
  input  logic                                            reset_n,

  input  logic [2:0]                                      phase,
  input  logic [7:0]                                      previous_mask,
  input  logic [NUM_LANES-1:0][ACCUMULATOR_WIDTH-1:0]     accumulator_real,
  input  logic [NUM_LANES-1:0][ACCUMULATOR_WIDTH-1:0]     accumulator_imag,
  output logic                                            output_enable,

  output logic                                            vec_strobe,
  output logic [7:0]                                      vec_lit,
  output logic [191:0]                                    vec_data
);

  localparam int QUOTIENT_WIDTH = ACCUMULATOR_WIDTH - 11;
  localparam logic signed [QUOTIENT_WIDTH-1:0] LARGEST = 2047;
  localparam logic signed [QUOTIENT_WIDTH-1:0] SMALLEST = -2048;

  logic [7:0][23:0] beam;

  // Half-up rounding by 2^11, then saturation to 12 bits
  function automatic logic [11:0] round_saturate(input logic signed [ACCUMULATOR_WIDTH-1:0] value);
    logic signed [QUOTIENT_WIDTH-1:0] quotient;
    quotient = QUOTIENT_WIDTH'((value + ACCUMULATOR_WIDTH'(1024)) >>> 11);
    if (quotient > LARGEST) begin
      return LARGEST[11:0];
    end
    if (quotient < SMALLEST) begin
      return SMALLEST[11:0];
    end
    return quotient[11:0];
  endfunction

  // Beam words, zero where the beam is dark
  always_comb begin
    beam = '0;
    for (int b = 0; b < NUM_LANES; b++) begin
      if (previous_mask[b]) begin
        beam[b] = {round_saturate(accumulator_imag[b]), round_saturate(accumulator_real[b])};
      end
    end
  end

  // The gate stays closed through a run of blank periods once zeros are out
  assign output_enable = (phase == 3'd1) && (previous_mask != '0 || vec_lit != '0);

  // Strobe
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      vec_strobe <= 1'b0;
    end else begin
      vec_strobe <= (phase == 3'd1);
    end
  end

  // Output register
  always_ff @(posedge output_clock or negedge reset_n) begin
    if (!reset_n) begin
      vec_lit <= '0;
      vec_data <= '0;
    end else begin
      vec_lit <= previous_mask;
      vec_data <= beam;
    end
  end

endmodule
