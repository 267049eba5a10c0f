// ----------------------------------------------------------------------
// host_check.sv  Host side against the golden host side
// ----------------------------------------------------------------------

module host_check (
  input logic formal_clock,
  input logic  sym_clk,
  input logic  reset_n,
  input logic  hclk,
  input logic  hresetn,
  input logic  hsel,
  input logic [12:0] haddr,
  input logic [1:0] htrans,
  input logic  hwrite,
  input logic [2:0] hsize,
  input logic  hready,
  input logic [31:0] hwdata,
  input logic  running,
  input logic  table_end,
  input logic  bank,
  input logic  swap_pending,
  input logic [7:0] index,
  input logic [7:0][7:0] occupancy,
  input logic  underflow_event,
  input logic  drop_event,
  input logic  superframe_event,
  input logic  swap_event,
  input logic  table_end_event,
  input logic [31:0] dwell_read_data,
  input logic [5:0][31:0] coefficient_read_data
);
  logic [1:0] steps = 2'd0;
  logic [31:0] golden_hrdata;
  logic [31:0] design_hrdata;
  logic  golden_hreadyout;
  logic  design_hreadyout;
  logic  golden_hresp;
  logic  design_hresp;
  logic  golden_irq;
  logic  design_irq;
  logic  golden_enable;
  logic  design_enable;
  logic  golden_swap_request;
  logic  design_swap_request;
  logic [7:0] golden_table_last;
  logic [7:0] design_table_last;
  logic  golden_dwell_enable;
  logic  design_dwell_enable;
  logic [5:0] golden_coefficient_enable;
  logic [5:0] design_coefficient_enable;
  logic  golden_memory_write;
  logic  design_memory_write;
  logic [7:0] golden_dwell_address;
  logic [7:0] design_dwell_address;
  logic [7:0] golden_coefficient_address;
  logic [7:0] design_coefficient_address;
  logic [31:0] golden_memory_write_data;
  logic [31:0] design_memory_write_data;
  host_unit_golden u_golden (
    .sym_clk(sym_clk),
    .reset_n(reset_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hready(hready),
    .hwdata(hwdata),
    .running(running),
    .table_end(table_end),
    .bank(bank),
    .swap_pending(swap_pending),
    .index(index),
    .occupancy(occupancy),
    .underflow_event(underflow_event),
    .drop_event(drop_event),
    .superframe_event(superframe_event),
    .swap_event(swap_event),
    .table_end_event(table_end_event),
    .dwell_read_data(dwell_read_data),
    .coefficient_read_data(coefficient_read_data),
    .hrdata(golden_hrdata),
    .hreadyout(golden_hreadyout),
    .hresp(golden_hresp),
    .irq(golden_irq),
    .enable(golden_enable),
    .swap_request(golden_swap_request),
    .table_last(golden_table_last),
    .dwell_enable(golden_dwell_enable),
    .coefficient_enable(golden_coefficient_enable),
    .memory_write(golden_memory_write),
    .dwell_address(golden_dwell_address),
    .coefficient_address(golden_coefficient_address),
    .memory_write_data(golden_memory_write_data)
  );
  host_unit u_design (
    .sym_clk(sym_clk),
    .reset_n(reset_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hready(hready),
    .hwdata(hwdata),
    .running(running),
    .table_end(table_end),
    .bank(bank),
    .swap_pending(swap_pending),
    .index(index),
    .occupancy(occupancy),
    .underflow_event(underflow_event),
    .drop_event(drop_event),
    .superframe_event(superframe_event),
    .swap_event(swap_event),
    .table_end_event(table_end_event),
    .dwell_read_data(dwell_read_data),
    .coefficient_read_data(coefficient_read_data),
    .hrdata(design_hrdata),
    .hreadyout(design_hreadyout),
    .hresp(design_hresp),
    .irq(design_irq),
    .enable(design_enable),
    .swap_request(design_swap_request),
    .table_last(design_table_last),
    .dwell_enable(design_dwell_enable),
    .coefficient_enable(design_coefficient_enable),
    .memory_write(design_memory_write),
    .dwell_address(design_dwell_address),
    .coefficient_address(design_coefficient_address),
    .memory_write_data(design_memory_write_data)
  );
  // Both resets are on at the start. formal_clock only counts steps,
  // and the solver may tick it whenever it likes.
  always @(posedge formal_clock) if (steps != 2'd3) steps <= steps + 2'd1;
  always @* if (steps == 2'd0) assume (!reset_n && !hresetn);
  always @* if (steps == 2'd3) begin
    assert (golden_hrdata == design_hrdata);
    assert (golden_hreadyout == design_hreadyout);
    assert (golden_hresp == design_hresp);
    assert (golden_irq == design_irq);
    assert (golden_enable == design_enable);
    assert (golden_swap_request == design_swap_request);
    assert (golden_table_last == design_table_last);
    assert (golden_dwell_enable == design_dwell_enable);
    assert (golden_coefficient_enable == design_coefficient_enable);
    assert (golden_memory_write == design_memory_write);
    assert (golden_dwell_address == design_dwell_address);
    assert (golden_coefficient_address == design_coefficient_address);
    assert (golden_memory_write_data == design_memory_write_data);
  end
endmodule
