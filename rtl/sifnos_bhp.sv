// ----------------------------------------------------------------------
// sifnos_bhp.sv  Beam-hopping precoder top level
// ----------------------------------------------------------------------

module sifnos_bhp #(
  parameter int NUM_LANES = 8
) (
  input  logic         sym_clk,
  input  logic         sym_rst_n,

  // Symbol link
  input  logic         sym_valid,
  output logic         sym_ready,
  input  logic [27:0]  sym_data,
  input  logic         sf_strobe,

  // Vector output
  output logic         vec_strobe,
  output logic [7:0]   vec_lit,
  output logic [191:0] vec_data,

  // AHB-Lite
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [12:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic         hready,
  input  logic [31:0]  hwdata,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,
  output logic         irq,

  // Scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Eight products of -2048 - j2048 sum to +2^26 in the imaginary part
  localparam int ACCUMULATOR_WIDTH = 28;

  // Reset
  logic                                        reset_n;

  // Symbol path
  logic                                        write_enable;
  logic [2:0]                                  write_slot;
  logic [23:0]                                 write_symbol;
  logic                                        drop_event;
  logic [1:0]                                  fifo_write_enable;
  logic [8:0]                                  fifo_write_address;
  logic [31:0]                                 fifo_write_data;
  logic [1:0]                                  fifo_read_enable;
  logic [8:0]                                  fifo_read_address;
  logic [31:0]                                 fifo0_read_data;
  logic [31:0]                                 fifo1_read_data;
  logic [23:0]                                 symbol;
  logic [7:0]                                  slot_nonempty;
  logic [7:0]                                  slot_filled;
  logic [7:0][7:0]                             occupancy;
  logic                                        fifo_gate_enable;
  logic                                        fifo_clock;

  // Scheduler
  logic                                        dwell_read_enable;
  logic [7:0]                                  dwell_read_address;
  logic [31:0]                                 dwell_read_data;
  logic                                        coefficient_read_enable;
  logic [7:0]                                  coefficient_read_address;
  logic [5:0][31:0]                            coefficient_read_data;
  logic [2:0]                                  phase;
  logic                                        decision;
  logic                                        step_possible;
  logic [7:0]                                  consume;
  logic [7:0]                                  step_mask;
  logic [7:0]                                  previous_mask;
  logic                                        first_column;
  logic [NUM_LANES-1:0]                        lane_enable;
  logic                                        running;
  logic                                        table_end;
  logic                                        bank;
  logic                                        swap_pending;
  logic [7:0]                                  index;
  logic                                        underflow_event;
  logic                                        superframe_event;
  logic                                        swap_event;
  logic                                        table_end_event;

  // Lanes and output
  logic [NUM_LANES-1:0]                        lane_clock;
  logic [NUM_LANES-1:0][23:0]                  lane_coefficient;
  logic [NUM_LANES-1:0][ACCUMULATOR_WIDTH-1:0] accumulator_real;
  logic [NUM_LANES-1:0][ACCUMULATOR_WIDTH-1:0] accumulator_imag;
  logic                                        output_enable;
  logic                                        output_clock;

  // Registers and host crossing
  logic                                        enable;
  logic                                        swap_request;
  logic [7:0]                                  table_last;
  logic                                        request;
  logic [12:0]                                 hold_address;
  logic                                        hold_write;
  logic [31:0]                                 hold_write_data;
  logic                                        acknowledge;
  logic                                        unready;
  logic [31:0]                                 response_data;
  logic                                        response_error;
  logic                                        interrupt_level;
  logic                                        dwell_host_enable;
  logic [5:0]                                  coefficient_host_enable;
  logic                                        host_write;
  logic [7:0]                                  dwell_host_address;
  logic [7:0]                                  coefficient_host_address;
  logic [31:0]                                 host_write_data;
  logic [31:0]                                 dwell_host_read_data;
  logic [5:0][31:0]                            coefficient_host_read_data;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // Clocks and reset

  bhp_reset_sync u_reset_sync (
    .clock        (sym_clk),
    .reset_n      (sym_rst_n),
    .scan_mode    (scan_mode),
    .reset_n_sync (reset_n)
  );

  bhp_clock_gate u_lane_gate [NUM_LANES-1:0] (
    .clock       (sym_clk),
    .enable      (lane_enable),
    .scan_enable (scan_en),
    .gated_clock (lane_clock)
  );

  bhp_clock_gate u_output_gate (
    .clock       (sym_clk),
    .enable      (output_enable),
    .scan_enable (scan_en),
    .gated_clock (output_clock)
  );

  bhp_clock_gate u_fifo_gate (
    .clock       (sym_clk),
    .enable      (fifo_gate_enable),
    .scan_enable (scan_en),
    .gated_clock (fifo_clock)
  );

  // Symbol input and slot FIFOs

  bhp_input u_input (
    .clock        (sym_clk),
    .reset_n      (reset_n),
    .sym_valid    (sym_valid),
    .sym_ready    (sym_ready),
    .sym_data     (sym_data),
    .write_enable (write_enable),
    .write_slot   (write_slot),
    .write_symbol (write_symbol),
    .drop_event   (drop_event)
  );

  bhp_fifo_ctrl u_fifo_ctrl (
    .clock              (sym_clk),
    .fifo_clock         (fifo_clock),
    .reset_n            (reset_n),
    .fifo_gate_enable   (fifo_gate_enable),
    .write_enable       (write_enable),
    .write_slot         (write_slot),
    .write_symbol       (write_symbol),
    .phase              (phase),
    .decision           (decision),
    .consume            (consume),
    .step_mask          (step_mask),
    .step_possible      (step_possible),
    .symbol             (symbol),
    .fifo_write_enable  (fifo_write_enable),
    .fifo_write_address (fifo_write_address),
    .fifo_write_data    (fifo_write_data),
    .fifo_read_enable   (fifo_read_enable),
    .fifo_read_address  (fifo_read_address),
    .fifo0_read_data    (fifo0_read_data),
    .fifo1_read_data    (fifo1_read_data),
    .slot_nonempty      (slot_nonempty),
    .slot_filled        (slot_filled),
    .occupancy          (occupancy),
    .sym_ready          (sym_ready)
  );

  bhp_sram_512x32 u_fifo0 (
    .clock         (sym_clk),
    .write_enable  (fifo_write_enable[0]),
    .write_address (fifo_write_address),
    .write_data    (fifo_write_data),
    .read_enable   (fifo_read_enable[0]),
    .read_address  (fifo_read_address),
    .read_data     (fifo0_read_data)
  );

  bhp_sram_512x32 u_fifo1 (
    .clock         (sym_clk),
    .write_enable  (fifo_write_enable[1]),
    .write_address (fifo_write_address),
    .write_data    (fifo_write_data),
    .read_enable   (fifo_read_enable[1]),
    .read_address  (fifo_read_address),
    .read_data     (fifo1_read_data)
  );

  // Scheduler, dwell table and coefficients

  bhp_scheduler #(
    .NUM_LANES (NUM_LANES)
  ) u_scheduler (
    .clock                    (sym_clk),
    .reset_n                  (reset_n),
    .enable                   (enable),
    .swap_request             (swap_request),
    .table_last               (table_last),
    .sf_strobe                (sf_strobe),
    .slot_nonempty            (slot_nonempty),
    .slot_filled              (slot_filled),
    .dwell_read_enable        (dwell_read_enable),
    .dwell_read_address       (dwell_read_address),
    .dwell_read_data          (dwell_read_data),
    .coefficient_read_enable  (coefficient_read_enable),
    .coefficient_read_address (coefficient_read_address),
    .phase                    (phase),
    .decision                 (decision),
    .step_possible            (step_possible),
    .consume                  (consume),
    .step_mask                (step_mask),
    .previous_mask            (previous_mask),
    .first_column             (first_column),
    .lane_enable              (lane_enable),
    .running                  (running),
    .table_end                (table_end),
    .bank                     (bank),
    .swap_pending             (swap_pending),
    .index                    (index),
    .underflow_event          (underflow_event),
    .superframe_event         (superframe_event),
    .swap_event               (swap_event),
    .table_end_event          (table_end_event)
  );

  bhp_sram_256x32 u_dwell (
    .clock            (sym_clk),
    .port0_enable     (dwell_host_enable),
    .port0_write      (host_write),
    .port0_address    (dwell_host_address),
    .port0_write_data (host_write_data),
    .port0_read_data  (dwell_host_read_data),
    .port1_enable     (dwell_read_enable),
    .port1_address    (dwell_read_address),
    .port1_read_data  (dwell_read_data)
  );

  bhp_sram_256x32 u_coef0 (
    .clock            (sym_clk),
    .port0_enable     (coefficient_host_enable[0]),
    .port0_write      (host_write),
    .port0_address    (coefficient_host_address),
    .port0_write_data (host_write_data),
    .port0_read_data  (coefficient_host_read_data[0]),
    .port1_enable     (coefficient_read_enable),
    .port1_address    (coefficient_read_address),
    .port1_read_data  (coefficient_read_data[0])
  );

  bhp_sram_256x32 u_coef1 (
    .clock            (sym_clk),
    .port0_enable     (coefficient_host_enable[1]),
    .port0_write      (host_write),
    .port0_address    (coefficient_host_address),
    .port0_write_data (host_write_data),
    .port0_read_data  (coefficient_host_read_data[1]),
    .port1_enable     (coefficient_read_enable),
    .port1_address    (coefficient_read_address),
    .port1_read_data  (coefficient_read_data[1])
  );

  bhp_sram_256x32 u_coef2 (
    .clock            (sym_clk),
    .port0_enable     (coefficient_host_enable[2]),
    .port0_write      (host_write),
    .port0_address    (coefficient_host_address),
    .port0_write_data (host_write_data),
    .port0_read_data  (coefficient_host_read_data[2]),
    .port1_enable     (coefficient_read_enable),
    .port1_address    (coefficient_read_address),
    .port1_read_data  (coefficient_read_data[2])
  );

  bhp_sram_256x32 u_coef3 (
    .clock            (sym_clk),
    .port0_enable     (coefficient_host_enable[3]),
    .port0_write      (host_write),
    .port0_address    (coefficient_host_address),
    .port0_write_data (host_write_data),
    .port0_read_data  (coefficient_host_read_data[3]),
    .port1_enable     (coefficient_read_enable),
    .port1_address    (coefficient_read_address),
    .port1_read_data  (coefficient_read_data[3])
  );

  bhp_sram_256x32 u_coef4 (
    .clock            (sym_clk),
    .port0_enable     (coefficient_host_enable[4]),
    .port0_write      (host_write),
    .port0_address    (coefficient_host_address),
    .port0_write_data (host_write_data),
    .port0_read_data  (coefficient_host_read_data[4]),
    .port1_enable     (coefficient_read_enable),
    .port1_address    (coefficient_read_address),
    .port1_read_data  (coefficient_read_data[4])
  );

  bhp_sram_256x32 u_coef5 (
    .clock            (sym_clk),
    .port0_enable     (coefficient_host_enable[5]),
    .port0_write      (host_write),
    .port0_address    (coefficient_host_address),
    .port0_write_data (host_write_data),
    .port0_read_data  (coefficient_host_read_data[5]),
    .port1_enable     (coefficient_read_enable),
    .port1_address    (coefficient_read_address),
    .port1_read_data  (coefficient_read_data[5])
  );

  // Lanes and output

  // Beam b takes bits [24b+23:24b] of the 192-bit column
  assign lane_coefficient = (24 * NUM_LANES)'(coefficient_read_data);

  bhp_lane #(
    .ACCUMULATOR_WIDTH (ACCUMULATOR_WIDTH)
  ) u_lane [NUM_LANES-1:0] (
    .clock            (lane_clock),
    .first_column     (first_column),
    .coefficient_in   (lane_coefficient),
    .symbol_in        (symbol),
    .accumulator_real (accumulator_real),
    .accumulator_imag (accumulator_imag)
  );

  bhp_output #(
    .NUM_LANES         (NUM_LANES),
    .ACCUMULATOR_WIDTH (ACCUMULATOR_WIDTH)
  ) u_output (
    .clock            (sym_clk),
    .output_clock     (output_clock),
    .reset_n          (reset_n),
    .phase            (phase),
    .previous_mask    (previous_mask),
    .accumulator_real (accumulator_real),
    .accumulator_imag (accumulator_imag),
    .output_enable    (output_enable),
    .vec_strobe       (vec_strobe),
    .vec_lit          (vec_lit),
    .vec_data         (vec_data)
  );

  // Host interface

  bhp_regs u_regs (
    .clock                 (sym_clk),
    .reset_n               (reset_n),
    .request               (request),
    .hold_address          (hold_address),
    .hold_write            (hold_write),
    .hold_write_data       (hold_write_data),
    .acknowledge           (acknowledge),
    .unready               (unready),
    .response_data         (response_data),
    .response_error        (response_error),
    .interrupt_level       (interrupt_level),
    .enable                (enable),
    .swap_request          (swap_request),
    .table_last            (table_last),
    .running               (running),
    .table_end             (table_end),
    .bank                  (bank),
    .swap_pending          (swap_pending),
    .index                 (index),
    .occupancy             (occupancy),
    .underflow_event       (underflow_event),
    .drop_event            (drop_event),
    .superframe_event      (superframe_event),
    .swap_event            (swap_event),
    .table_end_event       (table_end_event),
    .dwell_enable          (dwell_host_enable),
    .coefficient_enable    (coefficient_host_enable),
    .memory_write          (host_write),
    .dwell_address         (dwell_host_address),
    .coefficient_address   (coefficient_host_address),
    .memory_write_data     (host_write_data),
    .dwell_read_data       (dwell_host_read_data),
    .coefficient_read_data (coefficient_host_read_data)
  );

  bhp_ahb u_ahb (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hready          (hready),
    .hwdata          (hwdata),
    .hrdata          (hrdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .irq             (irq),
    .request         (request),
    .hold_address    (hold_address),
    .hold_write      (hold_write),
    .hold_write_data (hold_write_data),
    .acknowledge     (acknowledge),
    .unready         (unready),
    .response_data   (response_data),
    .response_error  (response_error),
    .interrupt_level (interrupt_level)
  );

endmodule
