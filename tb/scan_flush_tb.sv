// ----------------------------------------------------------------------
// scan_flush_tb.sv  Shift patterns through every scan chain
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module scan_flush_tb;

  localparam int  CHAINS         = 8;
  localparam real HALF_PERIOD_NS = 25.0;
  localparam int  REPORT_LIMIT   = 4;

  // ====================================================================
  // Design in shift mode
  // ====================================================================

  logic               clock;
  logic [CHAINS-1:0]  scan_in;
  wire  [CHAINS-1:0]  scan_out;

  wire                sym_ready;
  wire                vec_strobe;
  wire  [7:0]         vec_lit;
  wire  [191:0]       vec_data;
  wire  [31:0]        hrdata;
  wire                hreadyout;
  wire                hresp;
  wire                irq;

  // Both clocks run in phase at 50 ns, and both resets stay released:
  // scan_mode hands sym_rst_n straight to the sym_clk registers.
  sifnos_bhp dut (
    .sym_clk    (clock),
    .sym_rst_n  (1'b1),
    .sym_valid  (1'b0),
    .sym_ready  (sym_ready),
    .sym_data   (28'h0),
    .sf_strobe  (1'b0),
    .vec_strobe (vec_strobe),
    .vec_lit    (vec_lit),
    .vec_data   (vec_data),
    .hclk       (clock),
    .hresetn    (1'b1),
    .hsel       (1'b0),
    .haddr      (13'h0),
    .htrans     (2'b00),
    .hwrite     (1'b0),
    .hsize      (3'b010),
    .hready     (1'b1),
    .hwdata     (32'h0),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .irq        (irq),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ====================================================================
  // Chain lengths
  // ====================================================================

  int length   [CHAINS];
  bit inverted [CHAINS];
  int checked  [CHAINS];
  int failures [CHAINS];
  int extra_bits;

  task automatic read_lengths();
    int value;
    if (!$value$plusargs("extra_bits=%d", extra_bits) || extra_bits < 1)
      $fatal(1, "no extra_bits");
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "no length for chain %0d", chain);
      value = 0;
      void'($value$plusargs($sformatf("chain%0d_inverted=%%d", chain), value));
      inverted[chain] = value != 0;
      checked[chain]  = 0;
      failures[chain] = 0;
    end
  endtask

  // ====================================================================
  // Patterns
  // ====================================================================

  function automatic int pattern_length(input int chain);
    return length[chain] + extra_bits;
  endfunction

  // A walking one followed by zeros, then alternating ones and zeros,
  // each as long as the chain plus the extra bits.
  function automatic logic pattern_bit(input int chain, input int index);
    int size;
    size = pattern_length(chain);
    if (index < size)
      return index == 0;
    if (index < 2 * size)
      return (index - size) % 2 == 0;
    return 1'b0;
  endfunction

  // ====================================================================
  // Shift and compare
  // ====================================================================

  initial begin
    clock = 1'b0;
    forever begin
      #(HALF_PERIOD_NS);
      clock = ~clock;
    end
  end

  // Edge k loads bit k at every chain head, so after edge k the tail of a
  // chain of L flops holds bit k - L + 1.
  initial begin : shift
    logic expected;
    int   last_edge;

    read_lengths();
    last_edge = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern_bit(chain, 0);
      if (length[chain] + 2 * pattern_length(chain) > last_edge)
        last_edge = length[chain] + 2 * pattern_length(chain);
    end

    for (int edge_index = 0; edge_index < last_edge; edge_index++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = edge_index - length[chain] + 1;
        if (index >= 0 && index < 2 * pattern_length(chain)) begin
          expected = pattern_bit(chain, index) ^ inverted[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            failures[chain]++;
            if (failures[chain] <= REPORT_LIMIT)
              $display("SCAN MISMATCH chain %0d shift %0d: expected %b, seen %b",
                       chain, edge_index + 1, expected, scan_out[chain]);
          end
        end
        scan_in[chain] = pattern_bit(chain, edge_index + 1);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("SCAN chain %0d length %0d: %0d bits checked, %0d mismatches",
               chain, length[chain], checked[chain], failures[chain]);
    for (int chain = 0; chain < CHAINS; chain++)
      if (failures[chain] != 0 || checked[chain] != 2 * pattern_length(chain))
        $error("scan chain %0d failed", chain);
    $display("SCAN DONE");
    $finish;
  end

endmodule
