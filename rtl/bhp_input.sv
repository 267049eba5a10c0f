// ----------------------------------------------------------------------
// bhp_input.sv  Symbol link register and slot decode
// ----------------------------------------------------------------------

module bhp_input (
  input  logic        clock,
  input  logic        reset_n,

  input  logic        sym_valid,
  input  logic        sym_ready,
  input  logic [27:0] sym_data,

  output logic        write_enable,
  output logic [2:0]  write_slot,
  output logic [23:0] write_symbol,
  output logic        drop_event
);

  logic        link_valid;
  logic [27:0] link_data;

  // Link register
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= sym_valid && sym_ready;
    end
  end

  // Loaded only on a transfer to keep an idle link off the FIFO write pins
  always_ff @(posedge clock) begin
    if (sym_valid && sym_ready) begin
      link_data <= sym_data;
    end
  end

  // Slots 8 to 15 are dropped
  assign write_enable = link_valid && !link_data[27];
  assign drop_event = link_valid && link_data[27];
  assign write_slot = link_data[26:24];
  assign write_symbol = link_data[23:0];

endmodule
