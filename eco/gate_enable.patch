--- a/tb/gate_enable_tb.sv
+++ b/tb/gate_enable_tb.sv
@@ -19,6 +19,10 @@
   longint output_closed_edges;
   longint reset_cycles;
   longint unknown_decisions;
+  longint guard_cycles;
+  longint guard_end_steps;
+  longint guard_end_bare;
+  longint guard_output_closed;
   bit     failed;
 
   initial begin
@@ -28,6 +32,10 @@
     output_closed_edges = 0;
     reset_cycles        = 0;
     unknown_decisions   = 0;
+    guard_cycles        = 0;
+    guard_end_steps     = 0;
+    guard_end_bare      = 0;
+    guard_output_closed = 0;
     failed              = 1'b0;
   end
 
@@ -37,12 +45,36 @@
     $fatal(1, "clock gate check failed");
   endtask
 
+  // Entry ready by the model's FIFO levels
+  function automatic bit entry_ready(input logic [31:0] entry);
+    logic [7:0] lit;
+    lit = entry[27:20];
+    if (lit == 8'h00 || $isunknown(lit))
+      return 1'b0;
+    for (int k = 0; k < 8; k++)
+      if (lit[k] && bench.model.occ[k] == 8'd0)
+        return 1'b0;
+    return 1'b1;
+  endfunction
+
   // ====================================================================
   // Checks, in the middle of each sym_clk cycle
   // ====================================================================
 
   logic [7:0] lane_seen;
 
+  // Guard state carried from earlier cycles
+  logic [2:0] guard_history;
+  bit         end_due;
+  logic       end_fifo_enable;
+  bit         end_reads;
+  bit         end_bare;
+
+  initial begin
+    guard_history = '0;
+    end_due       = 1'b0;
+  end
+
   for (genvar b = 0; b < 8; b++) begin : lane
     assign lane_seen[b] = bench.dut.u_lane_gate[b].enable;
   end
@@ -54,6 +86,7 @@
     logic       fifo_may_open;
     logic [7:0] lane_expected;
     logic       output_expected;
+    logic       in_guard;
 
     if (bench.compare_on && !bench.finished) begin
 
@@ -63,11 +96,20 @@
                              bench.model.running, bench.sym_rst_n));
       if (!bench.sym_rst_n || !bench.model.sync_stage2)
         reset_cycles++;
+
+      // Lane gates closed in a sym_clk reset, whatever the guard
+      if ((!bench.sym_rst_n || !bench.model.sync_stage2) && lane_seen !== 8'h00)
+        gate_error($sformatf("lane gate enables %b during a sym_clk reset", lane_seen));
     end
 
     if (bench.compare_on && !bench.finished && bench.sym_rst_n && bench.model.sync_stage2) begin
       checked_cycles++;
 
+      // Guard period, by the model
+      in_guard = bench.model.guard_left != 4'd0;
+      if (in_guard)
+        guard_cycles++;
+
       // FIFO gate
       write_pending = bench.model.link_valid && !bench.model.link_data[27];
       window_open   = bench.model.result_lit[0] != 8'h00;
@@ -95,6 +137,30 @@
                                bench.dut.u_fifo_gate.enable, bench.model.phase));
       end
 
+      // The decision cycle of a guard period is judged one cycle later,
+      // from the model's decision. A step decided there ends the guard and
+      // needs the FIFO gate open, and a decision without a step must not
+      // read any memory.
+      if (end_due) begin
+        end_due = 1'b0;
+        if (bench.model.result_lit[0] != 8'h00) begin
+          guard_end_steps++;
+          if (end_bare)
+            guard_end_bare++;
+          if (end_fifo_enable !== 1'b1)
+            gate_error($sformatf("FIFO gate enable %b in the decision cycle that ended a guard with a step%s",
+                                 end_fifo_enable, end_bare ? ", no write and entry 0 not ready" : ""));
+        end else if (end_reads) begin
+          gate_error("step read selects in the decision cycle of a guard period that started no step");
+        end
+      end
+      if (in_guard && bench.model.phase == 3'd7) begin
+        end_due         = 1'b1;
+        end_fifo_enable = bench.dut.u_fifo_gate.enable;
+        end_reads       = bench.dut.coefficient_read_enable !== 1'b0 || bench.dut.fifo_read_enable !== 2'b00;
+        end_bare        = !write_pending && !entry_ready(bench.model.table_mem[0]);
+      end
+
       // Step reads are issued only from a step's decision cycle to phase 6
       // of its window, so the read selects stay low in idle periods.
       if (!window_open && bench.model.phase != 3'd7 &&
@@ -105,12 +171,21 @@
       // Lane gates
       for (int b = 0; b < 8; b++)
         lane_expected[b] = bench.model.result_lit[0][b] ||
-                           (bench.model.phase == 3'd0 && bench.model.result_lit[1][b]);
+                           (bench.model.phase == 3'd0 && bench.model.result_lit[1][b]) || in_guard;
       if (lane_seen !== lane_expected)
         gate_error($sformatf("lane gate enables %b in phase %0d, expected %b", lane_seen,
                              bench.model.phase, lane_expected));
 
-      // Output gate
+      // Output gate. After two guard periods in a row the output register
+      // holds zeros and takes zeros, so its gate stays closed.
+      if (bench.model.phase == 3'd0)
+        guard_history = {guard_history[1:0], in_guard};
+      if (bench.model.phase == 3'd1 && guard_history[2:1] == 2'b11) begin
+        guard_output_closed++;
+        if (bench.dut.u_output_gate.enable !== 1'b0)
+          gate_error($sformatf("output gate enable %b after two guard periods",
+                               bench.dut.u_output_gate.enable));
+      end
       output_expected = bench.model.phase == 3'd1 &&
                         (bench.model.result_lit[1] != 8'h00 || bench.model.vec_lit != 8'h00 ||
                          bench.model.vec_data != '0);
@@ -119,14 +194,17 @@
       if (bench.dut.u_output_gate.enable !== output_expected)
         gate_error($sformatf("output gate enable %b in phase %0d, expected %b", bench.dut.u_output_gate.enable,
                              bench.model.phase, output_expected));
+    end else begin
+      guard_history = '0;
+      end_due       = 1'b0;
     end
   end
 
   final
     if (!failed)
-      $display("GATE CHECK PASS: %0d cycles, FIFO gate closed in %0d (%0d at lit mask 0, %0d decision cycles unknown), output gate closed at %0d strobe edges, STATUS.RUNNING in %0d reset cycles",
+      $display("GATE CHECK PASS: %0d cycles, FIFO gate closed in %0d (%0d at lit mask 0, %0d decision cycles unknown), output gate closed at %0d strobe edges, STATUS.RUNNING in %0d reset cycles, %0d guard cycles, %0d guard ends with a step (%0d with no write and entry 0 not ready), output gate closed at %0d guard strobe edges",
                checked_cycles, fifo_closed_cycles, idle_closed_cycles, unknown_decisions, output_closed_edges,
-               reset_cycles);
+               reset_cycles, guard_cycles, guard_end_steps, guard_end_bare, guard_output_closed);
     else
       $display("GATE CHECK FAIL");
 
