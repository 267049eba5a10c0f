// ----------------------------------------------------------------------
// four_state_tb.sv  Control outputs stay known after reset
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module four_state_tb;

  localparam real SYM_HALF_NS     = 6.25;
  localparam real HCLK_HALF_NS    = 10.0;
  localparam real HCLK_PHASE_NS   = 3.0;
  localparam real DRIVE_NS        = 1.0;
  localparam int  RUN_CYCLES      = 400;
  localparam int  WATCHDOG_CYCLES = 6000;
  localparam int  REPORT_LIMIT    = 4;

  // Register map
  localparam logic [12:0] CTRL        = 13'h000;
  localparam logic [12:0] STATUS      = 13'h004;
  localparam logic [12:0] TABLE_LAST  = 13'h008;
  localparam logic [12:0] IRQ_STATUS  = 13'h00C;
  localparam logic [12:0] IRQ_ENABLE  = 13'h010;
  localparam logic [12:0] DROP_COUNT  = 13'h018;
  localparam logic [12:0] UNMAPPED    = 13'h01C;
  localparam logic [12:0] DWELL_TABLE = 13'h400;
  localparam logic [12:0] COEFFICIENT = 13'h1000;

  // ====================================================================
  // Clocks, inputs and the design
  // ====================================================================

  logic         sym_clk;
  logic         hclk;
  logic         sym_rst_n;
  logic         hresetn;
  logic         sym_valid;
  logic [27:0]  sym_data;
  logic         sf_strobe;
  logic         hsel;
  logic [12:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;

  wire          sym_ready;
  wire          vec_strobe;
  wire  [7:0]   vec_lit;
  wire  [191:0] vec_data;
  wire  [31:0]  hrdata;
  wire          hreadyout;
  wire          hresp;
  wire          irq;
  wire  [7:0]   scan_out;

  initial begin
    sym_clk = 1'b0;
    forever #(SYM_HALF_NS) sym_clk = ~sym_clk;
  end

  initial begin
    hclk = 1'b0;
    #(HCLK_PHASE_NS);
    forever #(HCLK_HALF_NS) hclk = ~hclk;
  end

  sifnos_bhp dut (
    .sym_clk    (sym_clk),
    .sym_rst_n  (sym_rst_n),
    .sym_valid  (sym_valid),
    .sym_ready  (sym_ready),
    .sym_data   (sym_data),
    .sf_strobe  (sf_strobe),
    .vec_strobe (vec_strobe),
    .vec_lit    (vec_lit),
    .vec_data   (vec_data),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hready     (hreadyout),
    .hwdata     (hwdata),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .irq        (irq),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  // ====================================================================
  // Output watch
  // ====================================================================

  bit     checking;
  int     unknown_count [6];
  string  output_name   [6] = '{"sym_ready", "vec_strobe", "vec_lit", "hreadyout", "hresp", "irq"};
  longint sym_cycles;
  longint hclk_cycles;
  int     strobes;
  int     lit_vectors;
  int     irq_rises;
  int     transfers_okay;
  int     transfers_error;
  logic   irq_before;
  int     bench_errors;

  task automatic bench_error(input string message);
    bench_errors++;
    $error("%s", message);
  endtask

  function automatic logic [5:0] unknown_outputs();
    return {$isunknown(irq), $isunknown(hresp), $isunknown(hreadyout),
            $isunknown(vec_lit), $isunknown(vec_strobe), $isunknown(sym_ready)};
  endfunction

  task automatic check_outputs(input string when);
    logic [5:0] unknown;
    unknown = unknown_outputs();
    for (int index = 0; index < 6; index++)
      if (unknown[index]) begin
        unknown_count[index]++;
        if (unknown_count[index] <= REPORT_LIMIT)
          bench_error($sformatf("%s is unknown at %0.3f ns (%s)", output_name[index], $realtime, when));
      end
  endtask

  // Every change between edges, and every edge
  always @(sym_ready or vec_strobe or vec_lit or hreadyout or hresp or irq)
    if (checking)
      check_outputs("change");

  always @(posedge sym_clk)
    if (checking) begin
      check_outputs("sym_clk edge");
      sym_cycles++;
      if (vec_strobe === 1'b1) begin
        strobes++;
        if (vec_lit !== 8'h00)
          lit_vectors++;
      end
    end

  always @(posedge hclk)
    if (checking) begin
      check_outputs("hclk edge");
      hclk_cycles++;
      if (irq === 1'b1 && irq_before === 1'b0)
        irq_rises++;
      irq_before = irq;
    end

  // ====================================================================
  // Host transfers
  // ====================================================================

  task automatic transfer(input logic write, input logic [12:0] address, input logic [2:0] size,
                          input logic [31:0] data, output logic error, output logic [31:0] read_data);
    @(posedge hclk);
    #(DRIVE_NS);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = address;
    hwrite = write;
    hsize  = size;

    // Address phase ends at the next edge, as hready is high between transfers
    @(posedge hclk);
    #(DRIVE_NS);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = write ? data : 32'h0;

    do
      @(posedge hclk);
    while (hreadyout !== 1'b1);
    error     = hresp;
    read_data = hrdata;
    if (error === 1'b1)
      transfers_error++;
    else
      transfers_okay++;
  endtask

  task automatic write_word(input logic [12:0] address, input logic [31:0] data, input logic error_expected);
    logic        error;
    logic [31:0] unused;
    transfer(1'b1, address, 3'b010, data, error, unused);
    if (error !== error_expected)
      bench_error($sformatf("write to %h ended with hresp %b", address, error));
  endtask

  task automatic read_word(input logic [12:0] address, input logic error_expected, output logic [31:0] data);
    logic error;
    transfer(1'b0, address, 3'b010, 32'h0, error, data);
    if (error !== error_expected)
      bench_error($sformatf("read of %h ended with hresp %b", address, error));
  endtask

  // ====================================================================
  // Symbols
  // ====================================================================

  task automatic offer(input logic [3:0] slot, input logic [23:0] value);
    sym_valid = 1'b1;
    sym_data  = {slot, value};
    do
      @(posedge sym_clk);
    while (sym_ready !== 1'b1);
    #(DRIVE_NS);
    sym_valid = 1'b0;
  endtask

  // ====================================================================
  // Sequence
  // ====================================================================

  initial begin : sequence_of_run
    logic [31:0] data;
    logic        error;

    checking        = 1'b0;
    sym_cycles      = 0;
    hclk_cycles     = 0;
    strobes         = 0;
    lit_vectors     = 0;
    irq_rises       = 0;
    transfers_okay  = 0;
    transfers_error = 0;
    irq_before      = 1'b0;
    bench_errors    = 0;
    foreach (unknown_count[index])
      unknown_count[index] = 0;

    // Both resets from time 0, with every input known
    sym_rst_n = 1'b0;
    hresetn   = 1'b0;
    sym_valid = 1'b0;
    sym_data  = 28'h0;
    sf_strobe = 1'b0;
    hsel      = 1'b0;
    haddr     = 13'h0;
    htrans    = 2'b00;
    hwrite    = 1'b0;
    hsize     = 3'b010;
    hwdata    = 32'h0;

    repeat (6) @(posedge hclk);
    #(DRIVE_NS);
    hresetn = 1'b1;
    repeat (4) @(posedge sym_clk);
    #(DRIVE_NS);
    sym_rst_n = 1'b1;
    checking  = 1'b1;
    check_outputs("reset release");
    $display("FOUR_STATE both resets released at %0.3f ns", $realtime);

    // The front end answers ERROR until it has seen the sym_clk domain
    // leave reset.
    error = 1'b1;
    for (int attempt = 0; attempt < 20 && error !== 1'b0; attempt++)
      transfer(1'b0, STATUS, 3'b010, 32'h0, error, data);
    if (error !== 1'b0)
      bench_error("the host side did not leave reset");

    // Two dwell entries, a short walk and every interrupt
    write_word(DWELL_TABLE + 13'h0, 32'h0FF0_0004, 1'b0);
    write_word(DWELL_TABLE + 13'h4, 32'h00F1_0004, 1'b0);
    write_word(TABLE_LAST, 32'h1, 1'b0);
    write_word(IRQ_ENABLE, 32'h1F, 1'b0);
    write_word(COEFFICIENT, 32'h0012_3456, 1'b0);
    read_word(STATUS, 1'b0, data);
    read_word(UNMAPPED, 1'b1, data);
    transfer(1'b0, CTRL, 3'b001, 32'h0, error, data);
    if (error !== 1'b1)
      bench_error($sformatf("byte read of CTRL ended with hresp %b", error));
    write_word(CTRL, 32'h1, 1'b0);

    // Symbols for both entries, one to a slot that does not exist
    fork
      begin
        for (int index = 0; index < 48; index++)
          offer(4'(index % 8), 24'(index * 24'h01_0203));
        offer(4'd9, 24'h00_0001);
      end
      begin
        repeat (20) @(posedge sym_clk);
        #(DRIVE_NS);
        sf_strobe = 1'b1;
        @(posedge sym_clk);
        #(DRIVE_NS);
        sf_strobe = 1'b0;
      end
    join

    repeat (120) @(posedge sym_clk);
    read_word(IRQ_STATUS, 1'b0, data);
    read_word(DROP_COUNT, 1'b0, data);
    write_word(IRQ_STATUS, 32'h1F, 1'b0);
    write_word(CTRL, 32'h0, 1'b0);

    while (sym_cycles < RUN_CYCLES)
      @(posedge sym_clk);
    repeat (40) @(posedge sym_clk);

    checking = 1'b0;
    $display("FOUR_STATE cycles sym_clk %0d hclk %0d", sym_cycles, hclk_cycles);
    $display("FOUR_STATE transfers okay %0d error %0d", transfers_okay, transfers_error);
    $display("FOUR_STATE vectors strobes %0d lit %0d", strobes, lit_vectors);
    $display("FOUR_STATE irq rises %0d", irq_rises);
    $display("FOUR_STATE bench errors %0d", bench_errors);
    foreach (output_name[index])
      $display("FOUR_STATE unknown %s %0d", output_name[index], unknown_count[index]);
    $display("FOUR_STATE DONE");
    $finish;
  end

  initial begin : watchdog
    repeat (WATCHDOG_CYCLES) @(posedge sym_clk);
    bench_error($sformatf("watchdog after %0d sym_clk cycles", WATCHDOG_CYCLES));
    $finish;
  end

endmodule
