// ----------------------------------------------------------------------
// host_unit_golden.sv  Golden AHB slave and register block
// ----------------------------------------------------------------------

module host_unit_golden (
  input  logic             sym_clk,
  input  logic             reset_n,
  input  logic             hclk,
  input  logic             hresetn,
  input  logic             hsel,
  input  logic [12:0]      haddr,
  input  logic [1:0]       htrans,
  input  logic             hwrite,
  input  logic [2:0]       hsize,
  input  logic             hready,
  input  logic [31:0]      hwdata,
  output logic [31:0]      hrdata,
  output logic             hreadyout,
  output logic             hresp,
  output logic             irq,
  output logic             enable,
  output logic             swap_request,
  output logic [7:0]       table_last,
  input  logic             running,
  input  logic             table_end,
  input  logic             bank,
  input  logic             swap_pending,
  input  logic [7:0]       index,
  input  logic [7:0][7:0]  occupancy,
  input  logic             underflow_event,
  input  logic             drop_event,
  input  logic             superframe_event,
  input  logic             swap_event,
  input  logic             table_end_event,
  output logic             dwell_enable,
  output logic [5:0]       coefficient_enable,
  output logic             memory_write,
  output logic [7:0]       dwell_address,
  output logic [7:0]       coefficient_address,
  output logic [31:0]      memory_write_data,
  input  logic [31:0]      dwell_read_data,
  input  logic [5:0][31:0] coefficient_read_data
);

  logic        request;
  logic [12:0] hold_address;
  logic        hold_write;
  logic [31:0] hold_write_data;
  logic        acknowledge;
  logic        unready;
  logic [31:0] response_data;
  logic        response_error;
  logic        interrupt_level;
  bhp_regs_golden u_regs (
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
    .dwell_enable          (dwell_enable),
    .coefficient_enable    (coefficient_enable),
    .memory_write          (memory_write),
    .dwell_address         (dwell_address),
    .coefficient_address   (coefficient_address),
    .memory_write_data     (memory_write_data),
    .dwell_read_data       (dwell_read_data),
    .coefficient_read_data (coefficient_read_data)
  );

  bhp_ahb_golden u_ahb (
    .hclk                  (hclk),
    .hresetn               (hresetn),
    .hsel                  (hsel),
    .haddr                 (haddr),
    .htrans                (htrans),
    .hwrite                (hwrite),
    .hsize                 (hsize),
    .hready                (hready),
    .hwdata                (hwdata),
    .hrdata                (hrdata),
    .hreadyout             (hreadyout),
    .hresp                 (hresp),
    .irq                   (irq),
    .request               (request),
    .hold_address          (hold_address),
    .hold_write            (hold_write),
    .hold_write_data       (hold_write_data),
    .acknowledge           (acknowledge),
    .unready               (unready),
    .response_data         (response_data),
    .response_error        (response_error),
    .interrupt_level       (interrupt_level)
  );

endmodule
