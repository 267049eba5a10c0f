// ----------------------------------------------------------------------
// bhp_sram_512x32.sv  512x32 symbol FIFO SRAM macro wrapper
// ----------------------------------------------------------------------

module bhp_sram_512x32 (
  input  logic        clock,

  // Port 0, write only
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,

  // Port 1, read only
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  // Port 0 never reads, so its read data is left open
  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (clock),
    .csb0   (!write_enable),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (),
    .clk1   (clock),
    .csb1   (!read_enable),
    .addr1  (read_address),
    .dout1  (read_data)
  );

endmodule
