// ----------------------------------------------------------------------
// idle_power_tb.sv  Workload run with a dump of one window
// ----------------------------------------------------------------------

`timescale 1ns/1ps

// The testbench writes no files, so this top holds it as a child and
// dumps the design's activity between two times given as plusargs.
module idle_power_tb;

  bhp_tb bench ();

  real   from_ns;
  real   to_ns;
  string dump_file;

  initial begin
    if (!$value$plusargs("window_from_ns=%f", from_ns) ||
        !$value$plusargs("window_to_ns=%f", to_ns) ||
        !$value$plusargs("window_dump=%s", dump_file) ||
        to_ns <= from_ns)
      $fatal(1, "window_from_ns, window_to_ns and window_dump are needed");

    #(from_ns);
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);
    #(to_ns - from_ns);
    $dumpflush;
    $display("WINDOW %0.1f to %0.1f ns dumped", from_ns, to_ns);
    $finish;
  end

endmodule
