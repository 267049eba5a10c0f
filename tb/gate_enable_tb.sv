// ----------------------------------------------------------------------
// gate_enable_tb.sv  Root clock gate enables against the specification
// ----------------------------------------------------------------------

`timescale 1ns/1ps

// The testbench sees only the ports, and a root gate that opens more often
// than specified changes none of them. This top holds the testbench as a
// child and reads the gate enables, the step read selects and
// STATUS.RUNNING inside the design, against the model's state in the same
// cycle.
module gate_enable_tb;

  bhp_tb bench ();

  longint checked_cycles;
  longint fifo_closed_cycles;
  longint idle_closed_cycles;
  longint output_closed_edges;
  longint reset_cycles;
  longint unknown_decisions;
  bit     failed;

  initial begin
    checked_cycles      = 0;
    fifo_closed_cycles  = 0;
    idle_closed_cycles  = 0;
    output_closed_edges = 0;
    reset_cycles        = 0;
    unknown_decisions   = 0;
    failed              = 1'b0;
  end

  task automatic gate_error(input string message);
    failed = 1'b1;
    $display("GATE ERROR %0.3f ns: %s", $realtime, message);
    $fatal(1, "clock gate check failed");
  endtask

  // ====================================================================
  // Checks, in the middle of each sym_clk cycle
  // ====================================================================

  logic [7:0] lane_seen;

  for (genvar b = 0; b < 8; b++) begin : lane
    assign lane_seen[b] = bench.dut.u_lane_gate[b].enable;
  end

  always @(negedge bench.sym_clk) begin : check
    logic       write_pending;
    logic       window_open;
    logic       slot_filled;
    logic       fifo_may_open;
    logic [7:0] lane_expected;
    logic       output_expected;

    if (bench.compare_on && !bench.finished) begin

      // STATUS.RUNNING, during the reset as well
      if (bench.dut.u_scheduler.running !== bench.model.running)
        gate_error($sformatf("STATUS.RUNNING %b, model %b, sym_rst_n %b", bench.dut.u_scheduler.running,
                             bench.model.running, bench.sym_rst_n));
      if (!bench.sym_rst_n || !bench.model.sync_stage2)
        reset_cycles++;
    end

    if (bench.compare_on && !bench.finished && bench.sym_rst_n && bench.model.sync_stage2) begin
      checked_cycles++;

      // FIFO gate
      write_pending = bench.model.link_valid && !bench.model.link_data[27];
      window_open   = bench.model.result_lit[0] != 8'h00;
      slot_filled   = 1'b0;
      for (int k = 0; k < 8; k++)
        if (bench.model.occ[k] != 8'd0)
          slot_filled = 1'b1;

      // Every step needs a filled slot, so a decision cycle with every
      // slot empty cannot start one.
      fifo_may_open = write_pending || window_open || (bench.model.phase == 3'd7 && slot_filled);

      if (!fifo_may_open) begin
        fifo_closed_cycles++;
        if (bench.model.running && bench.model.entry_lit == 8'h00)
          idle_closed_cycles++;
        // The ready terms of a decision cycle come from entry registers
        // that hold X until loaded, so a four-state run can see an unknown
        // enable there although every value gives 0. Only a 1 fails then.
        if (bench.model.phase == 3'd7 && bench.dut.u_fifo_gate.enable === 1'bx)
          unknown_decisions++;
        if (bench.model.phase == 3'd7 ? bench.dut.u_fifo_gate.enable === 1'b1
                                      : bench.dut.u_fifo_gate.enable !== 1'b0)
          gate_error($sformatf("FIFO gate enable %b in phase %0d with no write, step window or filled slot",
                               bench.dut.u_fifo_gate.enable, bench.model.phase));
      end

      // Step reads are issued only from a step's decision cycle to phase 6
      // of its window, so the read selects stay low in idle periods.
      if (!window_open && bench.model.phase != 3'd7 &&
          (bench.dut.coefficient_read_enable !== 1'b0 || bench.dut.fifo_read_enable !== 2'b00))
        gate_error($sformatf("step read selects coefficient %b, FIFO %b in phase %0d outside a step window",
                             bench.dut.coefficient_read_enable, bench.dut.fifo_read_enable, bench.model.phase));

      // Lane gates
      for (int b = 0; b < 8; b++)
        lane_expected[b] = bench.model.result_lit[0][b] ||
                           (bench.model.phase == 3'd0 && bench.model.result_lit[1][b]);
      if (lane_seen !== lane_expected)
        gate_error($sformatf("lane gate enables %b in phase %0d, expected %b", lane_seen,
                             bench.model.phase, lane_expected));

      // Output gate
      output_expected = bench.model.phase == 3'd1 &&
                        (bench.model.result_lit[1] != 8'h00 || bench.model.vec_lit != 8'h00 ||
                         bench.model.vec_data != '0);
      if (bench.model.phase == 3'd1 && !output_expected)
        output_closed_edges++;
      if (bench.dut.u_output_gate.enable !== output_expected)
        gate_error($sformatf("output gate enable %b in phase %0d, expected %b", bench.dut.u_output_gate.enable,
                             bench.model.phase, output_expected));
    end
  end

  final
    if (!failed)
      $display("GATE CHECK PASS: %0d cycles, FIFO gate closed in %0d (%0d at lit mask 0, %0d decision cycles unknown), output gate closed at %0d strobe edges, STATUS.RUNNING in %0d reset cycles",
               checked_cycles, fifo_closed_cycles, idle_closed_cycles, unknown_decisions, output_closed_edges,
               reset_cycles);
    else
      $display("GATE CHECK FAIL");

endmodule
