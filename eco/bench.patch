--- a/tb/bhp_tb.sv
+++ b/tb/bhp_tb.sv
@@ -311,7 +311,7 @@
     sym_half_ns   = real'(2 * $rtoi(sym_period_ns * 250.0 + 0.5)) / 1000.0;
     hclk_half_ns  = 10.0;
     hclk_phase_ns = 3.141;
-    if (test_name == "random") begin
+    if (test_name == "random" || test_name == "guard_random") begin
       hclk_half_ns  = real'(10000 + 2 * random_range(-40, 40)) / 1000.0;
       hclk_phase_ns = real'(2 * random_range(0, 9999) + 1) / 1000.0;
     end
@@ -907,15 +907,27 @@
       clear_window_decisions++;
   end
 
-  bit ctrl_enable;
+  bit         ctrl_enable;
+  logic [3:0] ctrl_guard;
+  bit         guard_tracking;
+
+  // Every CTRL write also writes GUARD, and carries the run's chosen value.
+  function automatic logic [31:0] ctrl_word(input logic swap, input logic enable);
+    return {20'b0, ctrl_guard, 6'b0, swap, enable};
+  endfunction
 
   task automatic set_enable(input bit value);
     ctrl_enable = value;
-    write_ok(CTRL, {31'b0, value});
+    write_ok(CTRL, ctrl_word(1'b0, value));
   endtask
 
   task automatic request_swap();
-    write_ok(CTRL, {30'b0, 1'b1, ctrl_enable});
+    write_ok(CTRL, ctrl_word(1'b1, ctrl_enable));
+  endtask
+
+  task automatic set_guard(input int value);
+    ctrl_guard = 4'(value);
+    write_ok(CTRL, ctrl_word(1'b0, ctrl_enable));
   endtask
 
   task automatic write_entry(input int entry, input logic [7:0] lit, input logic [3:0] pattern,
@@ -1073,6 +1085,7 @@
     sym_valid = 1'b0;
     sym_reset_release();
     ctrl_enable = 1'b0;
+    ctrl_guard  = 4'd0;
     wait_host_ready();
   endtask
 
@@ -1088,6 +1101,346 @@
   endtask
 
   // ====================================================================
+  // Guard schedule
+  // ====================================================================
+
+  // The bench keeps its own copy of the walk, period by period, written
+  // from the block interface, sections 4.3 and 8. Its inputs are taken
+  // from the model (FIFO levels, dwell table, TABLE_LAST and the edge at
+  // which a host write lands), and its results are held against the ports
+  // and the model's registers.
+  typedef enum int {PERIOD_BLANK, PERIOD_STEP, PERIOD_UNDERFLOW, PERIOD_GUARD} period_kind_t;
+
+  typedef enum int {SEEN_SWITCH, SEEN_PERIOD, SEEN_RESTART, SEEN_RESTART_SWAP, SEEN_RESTART_LAST,
+                    SEEN_STOP, SEEN_WRITE_IN_GUARD, SEEN_WRITE_AT_SWITCH, SEEN_STEP_AFTER,
+                    SEEN_UNDERFLOW_AFTER, SEEN_INTO_BLANK, SEEN_OUT_OF_BLANK, SEEN_SHORT_DWELL,
+                    SEEN_SYM_RESET, SEEN_AHB_RESET, SEEN_READY_LOW, SEEN_TABLE_END,
+                    SEEN_COUNT} guard_case_t;
+
+  logic         walk_enable;
+  logic [3:0]   walk_guard;
+  logic         walk_strobe;
+  logic         walk_running;
+  logic         walk_table_end;
+  logic [7:0]   walk_index;
+  logic [15:0]  walk_dwell_left;
+  logic [15:0]  walk_length;
+  logic [7:0]   walk_lit;
+  logic         walk_in_guard;
+  logic [3:0]   walk_guard_left;
+  logic [3:0]   walk_guard_length;
+
+  period_kind_t kind_pipe [2];
+  logic [7:0]   lit_pipe  [2];
+  period_kind_t out_kind;
+  logic [7:0]   out_lit;
+  bit           walk_check_due;
+  logic [7:0]   occ_expected [8];
+  logic [15:0]  underflow_expected;
+  int           guard_seen [SEEN_COUNT];
+  logic [7:0]   guard_strobe_phases;
+
+  // gaps between lit vectors
+  bit           gap_measure_on;
+  int           gap_current;
+  int           gap_longest;
+  bit           gap_after_lit;
+
+  function automatic bit host_write_lands(input logic [12:0] addr);
+    return !model.unready && int'(model.serve_state) == 0 && model.request_stage2 && model.hold_write
+           && model.hold_addr == addr;
+  endfunction
+
+  task automatic walk_error(input string message);
+    bench_error({"guard schedule: ", message});
+  endtask
+
+  task automatic walk_reset();
+    walk_enable       = 1'b0;
+    walk_guard        = 4'd0;
+    walk_strobe       = 1'b0;
+    walk_running      = 1'b0;
+    walk_table_end    = 1'b0;
+    walk_index        = 8'd0;
+    walk_dwell_left   = 16'd0;
+    walk_length       = 16'd0;
+    walk_lit          = 8'd0;
+    walk_in_guard     = 1'b0;
+    walk_guard_left   = 4'd0;
+    walk_guard_length = 4'd0;
+    for (int i = 0; i < 2; i++) begin
+      kind_pipe[i] = PERIOD_BLANK;
+      lit_pipe[i]  = 8'd0;
+    end
+    out_kind = PERIOD_BLANK;
+    out_lit  = 8'd0;
+  endtask
+
+  initial begin
+    walk_reset();
+    walk_check_due      = 1'b0;
+    guard_strobe_phases = 8'd0;
+    gap_measure_on      = 1'b0;
+    gap_current         = 0;
+    gap_longest         = 0;
+    gap_after_lit       = 1'b0;
+    for (int i = 0; i < SEEN_COUNT; i++)
+      guard_seen[i] = 0;
+  end
+
+  // Inputs are read at the edge, before the model's updates land.
+  always @(posedge sym_clk) begin : guard_schedule
+    logic         live, decision, switched, hold, was_in_guard, was_running, all_present;
+    logic         ctrl_write, underflow_clear;
+    logic [31:0]  write_data, entry;
+    logic [3:0]   guard_before;
+    logic [7:0]   lit_before;
+    logic [7:0]   written;
+    period_kind_t kind;
+
+    live = sym_rst_n && model.sync_stage2;
+    walk_check_due = 1'b0;
+    if (!live) begin
+      walk_reset();
+    end else begin
+      ctrl_write      = host_write_lands(CTRL);
+      underflow_clear = host_write_lands(UNDERFLOW);
+      write_data      = model.hold_wdata;
+      decision        = model.phase == 3'd7;
+      was_in_guard    = walk_in_guard;
+      guard_before    = walk_guard;
+      switched        = 1'b0;
+
+      if (walk_in_guard && sf_strobe)
+        guard_strobe_phases[model.phase] = 1'b1;
+
+      // output register at D+10
+      if (model.phase == 3'd1) begin
+        out_kind = kind_pipe[1];
+        out_lit  = lit_pipe[1];
+      end
+
+      if (decision) begin
+        hold        = 1'b0;
+        was_running = walk_running;
+        lit_before  = walk_lit;
+
+        // rules 1 to 5 of the block interface, section 8.4
+        if (walk_strobe) begin
+          if (walk_in_guard && walk_enable) begin
+            guard_seen[SEEN_RESTART]++;
+            if (model.swap_pending)
+              guard_seen[SEEN_RESTART_SWAP]++;
+            if (walk_guard_left == 4'd0)
+              guard_seen[SEEN_RESTART_LAST]++;
+          end else if (walk_in_guard) begin
+            guard_seen[SEEN_STOP]++;
+          end
+          walk_in_guard   = 1'b0;
+          walk_guard_left = 4'd0;
+          walk_table_end  = 1'b0;
+          walk_running    = walk_enable;
+          if (walk_enable) begin
+            entry           = model.table_mem[0];
+            walk_index      = 8'd0;
+            walk_lit        = entry[27:20];
+            walk_length     = entry[15:0];
+            walk_dwell_left = entry[15:0] - 16'd1;
+            switched        = 1'b1;
+          end
+        end else if (!walk_enable) begin
+          if (walk_in_guard)
+            guard_seen[SEEN_STOP]++;
+          walk_running    = 1'b0;
+          walk_table_end  = 1'b0;
+          walk_in_guard   = 1'b0;
+          walk_guard_left = 4'd0;
+        end else if (walk_running && walk_in_guard) begin
+          hold = 1'b1;
+          if (walk_guard_left != 4'd0)
+            walk_guard_left--;
+          else
+            walk_in_guard = 1'b0;
+        end else if (walk_running && walk_dwell_left == 16'd0) begin
+          if (walk_index < model.table_last) begin
+            entry           = model.table_mem[walk_index + 8'd1];
+            walk_index      = walk_index + 8'd1;
+            walk_lit        = entry[27:20];
+            walk_length     = entry[15:0];
+            walk_dwell_left = entry[15:0] - 16'd1;
+            switched        = 1'b1;
+          end else begin
+            walk_running   = 1'b0;
+            walk_table_end = 1'b1;
+            if (guard_before != 4'd0)
+              guard_seen[SEEN_TABLE_END]++;
+          end
+        end else if (walk_running) begin
+          walk_dwell_left--;
+        end
+
+        if (switched && guard_before != 4'd0) begin
+          walk_in_guard     = 1'b1;
+          walk_guard_left   = guard_before - 4'd1;
+          walk_guard_length = guard_before;
+          guard_seen[SEEN_SWITCH]++;
+          if (walk_lit == 8'd0)
+            guard_seen[SEEN_INTO_BLANK]++;
+          if (was_running && !was_in_guard && lit_before == 8'd0)
+            guard_seen[SEEN_OUT_OF_BLANK]++;
+          if (walk_length == 16'd1 && guard_before == 4'd15)
+            guard_seen[SEEN_SHORT_DWELL]++;
+        end
+
+        // the coming period
+        all_present = 1'b1;
+        for (int k = 0; k < 8; k++)
+          if (walk_lit[k] && model.occ[k] == 8'd0)
+            all_present = 1'b0;
+        if (walk_in_guard)
+          kind = PERIOD_GUARD;
+        else if (walk_running && walk_lit != 8'd0)
+          kind = all_present ? PERIOD_STEP : PERIOD_UNDERFLOW;
+        else
+          kind = PERIOD_BLANK;
+        if (kind == PERIOD_GUARD)
+          guard_seen[SEEN_PERIOD]++;
+        if (hold && kind == PERIOD_STEP)
+          guard_seen[SEEN_STEP_AFTER]++;
+        if (hold && kind == PERIOD_UNDERFLOW)
+          guard_seen[SEEN_UNDERFLOW_AFTER]++;
+
+        kind_pipe[1] = kind_pipe[0];
+        lit_pipe[1]  = lit_pipe[0];
+        kind_pipe[0] = kind;
+        lit_pipe[0]  = kind == PERIOD_STEP ? walk_lit : 8'd0;
+
+        // registers after the edge
+        written = '0;
+        if (model.link_valid && !model.link_data[27])
+          written[model.link_data[26:24]] = 1'b1;
+        for (int k = 0; k < 8; k++)
+          occ_expected[k] = model.occ[k] + 8'(written[k])
+                            - 8'(kind == PERIOD_STEP && walk_lit[k]);
+        if (underflow_clear)
+          underflow_expected = 16'(kind == PERIOD_UNDERFLOW);
+        else if (kind == PERIOD_UNDERFLOW && model.underflow_count != 16'hFFFF)
+          underflow_expected = model.underflow_count + 16'd1;
+        else
+          underflow_expected = model.underflow_count;
+        walk_check_due = 1'b1;
+        walk_strobe    = sf_strobe;
+      end else begin
+        walk_strobe = walk_strobe | sf_strobe;
+      end
+
+      // a CTRL write at D is not seen by that decision
+      if (ctrl_write) begin
+        if (decision && switched && write_data[11:8] != guard_before)
+          guard_seen[SEEN_WRITE_AT_SWITCH]++;
+        if (was_in_guard && write_data[11:8] != guard_before)
+          guard_seen[SEEN_WRITE_IN_GUARD]++;
+        walk_enable = write_data[0];
+        walk_guard  = write_data[11:8];
+      end
+    end
+  end
+
+  always @(negedge sym_rst_n)
+    if (walk_in_guard)
+      guard_seen[SEEN_SYM_RESET]++;
+
+  always @(negedge hresetn)
+    if (walk_in_guard)
+      guard_seen[SEEN_AHB_RESET]++;
+
+  // port rules and model registers
+  logic         held_valid;
+  logic [7:0]   held_lit;
+  logic [191:0] held_data;
+
+  initial held_valid = 1'b0;
+
+  function automatic logic [191:0] beams_outside(input logic [191:0] data, input logic [7:0] lit);
+    for (int b = 0; b < 8; b++)
+      if (lit[b])
+        data[24*b +: 24] = 24'h0;
+    return data;
+  endfunction
+
+  always @(negedge sym_clk) begin : guard_check
+    logic live;
+    live = sym_rst_n && model.sync_stage2;
+    if (compare_on && !finished) begin
+      if (dut_vec_strobe !== (live && model.phase == 3'd2))
+        walk_error($sformatf("vec_strobe %b in phase %0d", dut_vec_strobe, model.phase));
+
+      if (!live) begin
+        if (dut_vec_lit !== 8'h00 || dut_vec_data !== '0)
+          walk_error("vector outputs not 0 in reset");
+      end else if (model.phase != 3'd2) begin
+        if (held_valid && (dut_vec_lit !== held_lit || dut_vec_data !== held_data))
+          walk_error($sformatf("vector outputs changed in phase %0d", model.phase));
+      end else begin
+        if (dut_vec_lit !== out_lit)
+          walk_error($sformatf("port vec_lit %0h after a %s period, documents give %0h", dut_vec_lit,
+                               out_kind.name(), out_lit));
+        if (model_vec_lit !== out_lit)
+          walk_error($sformatf("model vec_lit %0h after a %s period, documents give %0h", model_vec_lit,
+                               out_kind.name(), out_lit));
+        if (beams_outside(dut_vec_data, out_lit) !== '0)
+          walk_error($sformatf("port vec_data not 0 outside the lit beams after a %s period",
+                               out_kind.name()));
+        if (gap_measure_on) begin
+          if (dut_vec_lit == 8'h00) begin
+            gap_current++;
+          end else begin
+            if (gap_after_lit && gap_current > gap_longest)
+              gap_longest = gap_current;
+            gap_current   = 0;
+            gap_after_lit = 1'b1;
+          end
+        end
+      end
+      held_lit   = dut_vec_lit;
+      held_data  = dut_vec_data;
+      held_valid = live;
+
+      if (walk_check_due && live) begin
+        if (model.running !== walk_running || model.table_end !== walk_table_end
+            || model.index !== walk_index)
+          walk_error($sformatf("model RUNNING %b TABLE_END %b INDEX %0d, documents give %b %b %0d",
+                               model.running, model.table_end, model.index, walk_running,
+                               walk_table_end, walk_index));
+        for (int k = 0; k < 8; k++)
+          if (model.occ[k] !== occ_expected[k])
+            walk_error($sformatf("model FIFO_LEVEL%0d %0d after a %s decision, documents give %0d", k,
+                                 model.occ[k], kind_pipe[0].name(), occ_expected[k]));
+        if (model.underflow_count !== underflow_expected)
+          walk_error($sformatf("model UNDERFLOW_COUNT %0d after a %s decision, documents give %0d",
+                               model.underflow_count, kind_pipe[0].name(), underflow_expected));
+      end
+
+      if (live && walk_in_guard && dut_sym_ready === 1'b0)
+        guard_seen[SEEN_READY_LOW]++;
+    end
+  end
+
+  function automatic string case_name(input int value);
+    guard_case_t name_of;
+    name_of = guard_case_t'(value);
+    return name_of.name();
+  endfunction
+
+  task automatic report_guard_cases();
+    string line;
+    line = "INFO guard cases:";
+    for (int i = 0; i < SEEN_COUNT; i++)
+      line = {line, $sformatf(" %s %0d", case_name(i), guard_seen[i])};
+    $display("%s, strobe phases in guards %b", line, guard_strobe_phases);
+  endtask
+
+  // ====================================================================
   // Run: workload
   // ====================================================================
 
@@ -1925,9 +2278,9 @@
     expect_read(IRQ_ENABLE, 32'h0000_001F);
     write_ok(IRQ_ENABLE, 32'h0000_0000);
     write_ok(CTRL, 32'hFFFF_FFFC);
-    expect_read(CTRL, 32'h0);
+    expect_read(CTRL, 32'h0000_0F00);
     write_ok(CTRL, 32'h0000_0F01);
-    expect_read(CTRL, 32'h1);
+    expect_read(CTRL, 32'h0000_0F01);
     expect_read(STATUS, 32'h0);
     write_ok(CTRL, 32'h0);
     write_ok(STATUS, 32'hFFFF_FFFF);
@@ -2132,8 +2485,11 @@
       data[19:18] = 2'b00;
     id = post(XFER_NORMAL, write, addr, data, size, random_range(0, 2), 1'b0);
     wait_xfer(id);
-    if (write && addr == CTRL && xfer_result(id) == 0)
+    if (write && addr == CTRL && xfer_result(id) == 0) begin
       ctrl_enable = data[0];
+      if (guard_tracking)
+        ctrl_guard = data[11:8];
+    end
   endtask
 
   task automatic random_host_access();
@@ -2163,6 +2519,7 @@
     repeat (random_range(0, 12)) @(posedge sym_clk);
     sym_reset_release();
     ctrl_enable = 1'b0;
+    ctrl_guard  = 4'd0;
   endtask
 
   task automatic random_ahb_reset();
@@ -2231,6 +2588,508 @@
   endtask
 
   // ====================================================================
+  // Run: guard
+  // ====================================================================
+
+  // Returns 2 ns into a cycle of the given phase in a guard period that
+  // has at least the given number of guard periods after it.
+  task automatic wait_guard(input int left, input int phase_value = 0, input bit required = 1'b1);
+    for (int i = 0; i < 4000; i++) begin
+      wait_cycles(1);
+      if (walk_in_guard && int'(walk_guard_left) >= left && model.phase == 3'(phase_value))
+        return;
+    end
+    if (required)
+      bench_error($sformatf("no guard period with %0d more found", left));
+  endtask
+
+  task automatic wait_guard_end();
+    for (int i = 0; i < 4000 && walk_in_guard; i++)
+      wait_cycles(1);
+  endtask
+
+  task automatic wait_table_end();
+    for (int i = 0; i < 600 && !walk_table_end; i++)
+      wait_periods(1);
+    if (!walk_table_end)
+      bench_error("the walk did not pass TABLE_LAST");
+  endtask
+
+  // Strobe in one cycle of the given phase inside a guard, optionally with
+  // a bank swap pending and in the guard's last period.
+  task automatic strobe_in_guard(input int phase_value, input bit swap, input bit last = 1'b0);
+    if (swap && !model.swap_pending)
+      request_swap();
+    strobe_manual = 1'b1;
+    for (int i = 0; i < 4000; i++) begin
+      @(posedge sym_clk);
+      #(DRIVE_NS);
+      if (walk_in_guard && model.phase == 3'(phase_value) && (!last || walk_guard_left == 4'd0))
+        break;
+    end
+    sf_strobe = 1'b1;
+    @(posedge sym_clk);
+    #(DRIVE_NS);
+    sf_strobe = 1'b0;
+    strobe_manual = 1'b0;
+  endtask
+
+  task automatic expect_ctrl();
+    expect_read(CTRL, {20'b0, ctrl_guard, 7'b0, ctrl_enable}, 32'hFFFF_FFFD);
+  endtask
+
+  // STATUS in a guard
+  task automatic expect_guard_status();
+    logic [7:0] index;
+    wait_guard(3, 1);
+    index = walk_index;
+    expect_read(STATUS, {16'b0, index, 4'b0, 4'b0001}, 32'h0000_FF09);
+  endtask
+
+  task automatic write_mixed_table();
+    write_entry(0, 8'hFF, 4'd0, 16'd2);
+    write_entry(1, 8'h3C, 4'd1, 16'd1);
+    write_entry(2, 8'h3C, 4'd1, 16'd1);
+    write_entry(3, 8'h00, 4'd2, 16'd2);
+    write_entry(4, 8'hC3, 4'd3, 16'd1);
+    write_entry(5, 8'h81, 4'd0, 16'd3);
+    write_ok(TABLE_LAST, 32'd5);
+  endtask
+
+  // Every entry is lit and every slot kept filled, so each gap between
+  // lit vectors is one guard.
+  task automatic measure_guard(input int guard);
+    write_entry(0, 8'hFF, 4'd0, 16'd2);
+    write_entry(1, 8'hFF, 4'd1, 16'd1);
+    write_entry(2, 8'hFF, 4'd2, 16'd1);
+    write_entry(3, 8'hFF, 4'd3, 16'd3);
+    write_ok(TABLE_LAST, 32'd3);
+    stream_start(8'hFF, 100, DATA_RANDOM);
+    wait_cycles(400);
+    ctrl_guard = 4'(guard);
+    set_enable(1'b1);
+    expect_ctrl();
+    gap_current    = 0;
+    gap_longest    = 0;
+    gap_after_lit  = 1'b0;
+    gap_measure_on = 1'b1;
+    strobe_in_phase(3);
+    if (guard >= 4)
+      expect_guard_status();
+    wait_table_end();
+    wait_periods(3);
+    gap_measure_on = 1'b0;
+    $display("INFO guard %0d: longest gap between lit vectors %0d periods", guard, gap_longest);
+    if (gap_longest != guard)
+      bench_error($sformatf("longest gap between lit vectors %0d periods at GUARD = %0d", gap_longest,
+                            guard));
+    if (guard == 15)
+      $display("FIGURE guard_hold_periods %0d", gap_longest);
+
+    // walk end, restart with a guard
+    expect_read(STATUS, 32'h0000_0308, 32'h0000_FF09);
+    strobe_in_phase(5);
+    if (guard >= 4)
+      expect_guard_status();
+    wait_periods(4);
+  endtask
+
+  // GUARD written at the decision edge of a dwell switch. Eight sym_clk
+  // periods are five hclk periods, so a host write can land in only five
+  // phases of the period. A sym_clk reset of another length moves the
+  // period counter against hclk before each new set of tries.
+  task automatic guard_write_at_switch(input int guard);
+    int met, id;
+    logic [3:0] other;
+    other = guard == 1 ? 4'd2 : 4'd1;
+    met = guard_seen[SEEN_WRITE_AT_SWITCH];
+    for (int shift = 0; shift < 8 && guard_seen[SEEN_WRITE_AT_SWITCH] < met + 2; shift++) begin
+      if (shift > 0) begin
+        wait_cycles(1);
+        #1.0;
+        sym_reset_assert();
+        repeat (shift) @(posedge sym_clk);
+        sym_reset_release();
+        ctrl_enable = 1'b0;
+        wait_host_ready();
+        ctrl_guard = 4'(guard);
+        set_enable(1'b1);
+      end
+      for (int delay = 0; delay < 16; delay++) begin
+        strobe_in_phase(0);
+        wait_cycles(delay % 8);
+        ctrl_guard = delay % 2 == 0 ? other : 4'(guard);
+        id = post(XFER_NORMAL, 1'b1, CTRL, ctrl_word(1'b0, 1'b1));
+        wait_xfer(id);
+        wait_periods(guard + 2);
+      end
+    end
+    set_guard(guard);
+    if (guard_seen[SEEN_WRITE_AT_SWITCH] < met + 1)
+      bench_error($sformatf("no GUARD write landed on a dwell switch at GUARD = %0d", guard));
+  endtask
+
+  task automatic guard_round(input int guard);
+    logic [31:0] data, level_before;
+    int          id, first_id, met, slot;
+    bit          long_guard;
+
+    long_guard = guard >= 4;
+    $display("INFO guard round %0d at %0.1f ns", guard, $realtime);
+
+    // field read-back
+    stop_walk();
+    empty_fifos();
+    expect_read(CTRL, 32'h0);
+    write_ok(CTRL, 32'hFFFF_FFFC);
+    expect_read(CTRL, 32'h0000_0F00);
+    ctrl_guard = 4'(guard);
+    set_enable(1'b0);
+    expect_ctrl();
+
+    // guard length at the ports
+    measure_guard(guard);
+
+    // mixed entries past TABLE_LAST
+    stop_walk();
+    write_mixed_table();
+    set_enable(1'b1);
+    strobe_countdown = 0;
+    strobe_period = 8 * (6 * guard + 14) + 3;
+    wait_periods(2 * (6 * guard + 14) + 10);
+
+    // strobes mid-walk
+    strobe_period = 8 * (2 * guard + 4) + 5;
+    wait_periods(6 * (2 * guard + 4));
+    strobe_period = 0;
+    wait_periods(2);
+
+    if (guard == 0) begin
+      guard_write_at_switch(guard);
+      stop_walk();
+      return;
+    end
+
+    // strobes in guards, every phase
+    strobe_in_phase(2);
+    for (int p = 0; p < 8; p++) begin
+      strobe_in_guard(p, p % 2 == 1);
+      wait_periods(2);
+      read_ok(STATUS, data);
+    end
+    strobe_in_guard(6, 1'b1, 1'b1);
+    wait_periods(3);
+    strobe_in_guard(3, 1'b0, 1'b1);
+    wait_periods(3);
+    if (long_guard) begin
+      // several strobes in one period
+      strobe_in_guard(1, 1'b0);
+      strobe_in_phase(4);
+      wait_periods(3);
+    end
+
+    // registers in a guard
+    write_ok(IRQ_STATUS, 32'h1F);
+    request_swap();
+    strobe_in_phase(4);
+    if (long_guard) begin
+      expect_guard_status();
+      expect_read(IRQ_STATUS, 32'h0C, 32'h1C);
+      expect_read(STATUS, 32'h0000_0001, 32'h0000_FF0D);
+      expect_error(1'b1, TABLE_BASE + 13'h4);
+      expect_error(1'b1, TABLE_LAST);
+      read_ok(TABLE_BASE + 13'h8, data);
+    end
+    wait_guard_end();
+    wait_periods(2);
+
+    // GUARD written in a guard
+    strobe_countdown = 0;
+    strobe_period = 8 * (3 * guard + 9) + 1;
+    met = guard_seen[SEEN_WRITE_IN_GUARD];
+    for (int delay = 0; delay < 16 && guard_seen[SEEN_WRITE_IN_GUARD] < met + 2; delay++) begin
+      wait_guard(0, delay % 8);
+      set_guard(guard == 15 ? 3 : 15);
+      wait_guard_end();
+      for (int i = 0; i < 800 && !(walk_in_guard && walk_guard_length != 4'(guard)); i++)
+        wait_cycles(1);
+      for (int i = 0; i < 800 && !(walk_running && !walk_in_guard); i++)
+        wait_cycles(1);
+      set_guard(guard);
+      expect_ctrl();
+      wait_periods(2);
+    end
+    if (guard_seen[SEEN_WRITE_IN_GUARD] == met)
+      bench_error("no GUARD write landed in a guard");
+
+    guard_write_at_switch(guard);
+
+    // CTRL.EN cleared in a guard
+    met = guard_seen[SEEN_STOP];
+    for (int delay = 0; delay < 6; delay++) begin
+      strobe_in_phase(delay);
+      wait_guard(guard >= 2 ? 1 : 0, delay);
+      id = post(XFER_NORMAL, 1'b1, CTRL, ctrl_word(1'b0, 1'b0));
+      ctrl_enable = 1'b0;
+      if (delay == 5)
+        strobe_in_phase(6);
+      wait_xfer(id);
+      wait_periods(2);
+      expect_read(STATUS, 32'h0, 32'h9);
+      expect_ctrl();
+      set_enable(1'b1);
+      wait_periods(2);
+    end
+    if (guard_seen[SEEN_STOP] == met)
+      bench_error("no stop landed in a guard");
+
+    // hresetn in a guard
+    strobe_in_phase(1);
+    wait_guard(guard >= 2 ? 2 : 0, 1);
+    ahb_reset_assert();
+    repeat (guard >= 2 ? 6 : 1) @(posedge hclk);
+    first_id = post(XFER_NORMAL, 1'b0, STATUS, '0);
+    ahb_reset_release();
+    wait_xfer(first_id);
+    if (xfer_result(first_id) != 0)
+      bench_error("access in the first cycle after hresetn did not give OKAY");
+    expect_ctrl();
+    wait_periods(guard + 3);
+
+    // sym_rst_n in a guard
+    for (int round = 0; round < 2; round++) begin
+      strobe_in_phase(3 + round);
+      wait_guard(guard >= 2 ? 2 : 0, 2 + 3 * round);
+      id = post(XFER_NORMAL, 1'b0, STATUS, '0);
+      wait_cycles(round);
+      #1.0;
+      sym_reset_assert();
+      repeat (3) @(posedge sym_clk);
+      wait_xfer(id);
+      master_hold = 1'b1;
+      first_id = post(XFER_NORMAL, 1'b0, round == 0 ? CTRL : STATUS, '0);
+      id = post(XFER_NORMAL, 1'b0, IRQ_STATUS, '0);
+      @(posedge hclk);
+      #1.0;
+      master_hold = 1'b0;
+      @(posedge sym_clk);
+      #3.0;
+      sym_rst_n = 1'b1;
+      ctrl_enable = 1'b0;
+      ctrl_guard  = 4'd0;
+      wait_xfer(first_id);
+      if (xfer_result(first_id) != 1)
+        bench_error("access in the first cycle after sym_rst_n did not give ERROR");
+      wait_xfer(id);
+      wait_host_ready();
+      expect_read(CTRL, 32'h0);
+      expect_read(STATUS, 32'h0);
+
+      // restart without reloading the table
+      ctrl_guard = 4'(guard);
+      set_enable(1'b1);
+      strobe_in_phase(round + 2);
+      wait_periods(2 * guard + 6);
+    end
+
+    // underflow after a guard
+    stop_walk();
+    empty_fifos();
+    ctrl_guard = 4'(guard);
+    write_entry(0, 8'h01, 4'd0, 16'd2);
+    write_entry(1, 8'h10, 4'd1, 16'd2);
+    write_entry(2, 8'h11, 4'd2, 16'd1);
+    write_ok(TABLE_LAST, 32'd2);
+    write_ok(UNDERFLOW, 32'h0);
+    stream_start(8'h01, 100, DATA_RANDOM);
+    wait_cycles(20);
+    stream_start(8'h01, 10, DATA_RANDOM);
+    set_enable(1'b1);
+    write_ok(IRQ_STATUS, 32'h1F);
+    strobe_in_phase(2);
+
+    // The periodic strobes of the rounds above go on, and one in entry 1's
+    // guard restarts the walk at entry 0, so the guard is awaited again.
+    for (int restart = 0; restart < 8; restart++) begin
+      for (int i = 0; i < 800 && !(walk_index == 8'd1 && walk_in_guard); i++)
+        wait_cycles(1);
+      if (long_guard && restart == 0) begin
+        expect_read(UNDERFLOW, 32'h0);
+        expect_read(IRQ_STATUS, 32'h0, 32'h11);
+      end
+      wait_guard_end();
+      if (walk_index == 8'd1)
+        break;
+    end
+    wait_periods(2);
+    expect_read(IRQ_STATUS, 32'h1, 32'h1);
+    for (int i = 0; i < 800 && !(walk_index == 8'd2 && (walk_in_guard || guard == 0)); i++)
+      wait_cycles(1);
+    queue_symbol(make_symbol(4, DATA_RANDOM));
+    wait_table_end();
+    read_ok(UNDERFLOW, data);
+    if (data < 2)
+      bench_error($sformatf("UNDERFLOW_COUNT %0d after a guarded entry with an empty slot", data));
+
+    // entry 0 restarted by strobes
+    stop_walk();
+    write_entry(0, 8'h10, 4'd0, 16'd0);
+    write_ok(TABLE_LAST, 32'd0);
+    set_enable(1'b1);
+    strobe_countdown = 0;
+    strobe_period = 8 * (guard + 3) + 6;
+    wait_periods(4 * (guard + 3));
+    strobe_period = 0;
+
+    // nothing consumed in a guard
+    stop_walk();
+    stream_start(8'hFF, 100, DATA_RANDOM);
+    wait_cycles(200);
+    stream_stop();
+    write_entry(0, 8'hFF, 4'd0, 16'd1);
+    write_entry(1, 8'hFF, 4'd1, 16'd1);
+    write_ok(TABLE_LAST, 32'd1);
+    set_enable(1'b1);
+    strobe_in_phase(0);
+    if (long_guard) begin
+      for (int k = 0; k < 2; k++) begin
+        wait_guard(6, 0);
+        slot = k == 0 ? 0 : 7;
+        read_ok(FIFO_LEVEL + 13'(4 * slot), level_before);
+        wait_periods(2);
+        expect_read(FIFO_LEVEL + 13'(4 * slot), level_before);
+        if (level_before != 32'(model.occ[slot]))
+          bench_error($sformatf("FIFO_LEVEL%0d %0d in a guard, the model holds %0d", slot, level_before,
+                                model.occ[slot]));
+        wait_guard_end();
+      end
+    end
+    wait_periods(3 * guard + 4);
+
+    // FIFO filled in a guard
+    stop_walk();
+    empty_fifos();
+    ctrl_guard = 4'(guard);
+    write_entry(0, 8'h08, 4'd0, 16'd1);
+    write_entry(1, 8'h08, 4'd3, 16'd1);
+    write_ok(TABLE_LAST, 32'd1);
+    set_enable(1'b1);
+    strobe_in_phase(6);
+    stream_start(8'h08, 100, DATA_RANDOM);
+    if (long_guard) begin
+      for (int i = 0; i < 800 && !(walk_index == 8'd1 && walk_in_guard && walk_guard_left < 4'd4); i++)
+        wait_cycles(1);
+      read_ok(FIFO_LEVEL + 13'd12, data);
+      if (data < 125 || data > 128)
+        bench_error($sformatf("FIFO_LEVEL3 %0d after filling in a guard", data));
+    end
+    wait_table_end();
+    stream_stop();
+    stop_walk();
+  endtask
+
+  task automatic test_guard();
+    int values [3];
+    values = '{0, 1, 15};
+    guard_tracking = 1'b1;
+    load_patterns_both_banks(4, COEF_RANDOM);
+    write_ok(IRQ_ENABLE, 32'h1F);
+    foreach (values[v])
+      guard_round(values[v]);
+
+    report_guard_cases();
+    for (int i = 0; i < SEEN_COUNT; i++)
+      if (guard_seen[i] == 0)
+        bench_error($sformatf("guard case %s never reached", case_name(i)));
+    if (guard_strobe_phases != 8'hFF)
+      bench_error($sformatf("strobes in guards only in phases %b", guard_strobe_phases));
+    $display("FIGURE guard_periods %0d", guard_seen[SEEN_PERIOD]);
+    report_meetings();
+  endtask
+
+  // ====================================================================
+  // Run: guard_random
+  // ====================================================================
+
+  function automatic logic [3:0] random_guard();
+    case (random_range(0, 9))
+      0, 1, 2: return 4'd0;
+      3, 4:    return 4'd1;
+      5, 6:    return 4'd15;
+      default: return 4'(random_range(2, 14));
+    endcase
+  endfunction
+
+  task automatic test_guard_random();
+    int action;
+
+    guard_tracking = 1'b1;
+    load_patterns_both_banks(4, COEF_RANDOM);
+    random_table();
+    write_ok(IRQ_ENABLE, random32());
+    bus_noise = 1'b1;
+    stream_start(8'hFF, 90, DATA_RANDOM);
+    strobe_countdown = 0;
+    strobe_period = 8 * random_range(5, 60) + random_range(0, 7);
+    ctrl_guard = random_guard();
+    start_walk(random_range(0, 7));
+
+    for (int step = 0; step < 500; step++) begin
+      action = random_range(0, 99);
+      if (action < 25) begin
+        random_host_access();
+      end else if (action < 35) begin
+        ctrl_guard = random_guard();
+        random_transfer(1'b1, CTRL, ctrl_word(chance(20) && !model.swap_pending, chance(85)), 3'd2);
+      end else if (action < 48) begin
+        stream_start(chance(30) ? 8'(random32()) : 8'hFF, random_range(20, 100),
+                     data_kind_t'(random_range(0, 2)));
+        stream_drop_rate = chance(20) ? random_range(1, 30) : 0;
+        wait_periods(random_range(1, 8));
+      end else if (action < 56) begin
+        strobe_period = chance(20) ? 0 : 8 * random_range(2, 60) + random_range(0, 7);
+        if (chance(50))
+          strobe_in_phase(random_range(0, 7), chance(20) ? random_range(1, 9) : 0);
+      end else if (action < 60) begin
+        if (walk_in_guard || chance(50))
+          strobe_in_phase(random_range(0, 7));
+      end else if (action < 65) begin
+        if (!model.swap_pending) begin
+          if (chance(50))
+            load_pattern(random_range(0, 3), coef_kind_t'(random_range(0, 3)));
+          request_swap();
+        end
+      end else if (action < 72) begin
+        set_enable(1'b0);
+        wait_periods(random_range(0, 2));
+        random_table();
+        set_enable(1'b1);
+      end else if (action < 75) begin
+        set_enable(!ctrl_enable);
+      end else if (action < 79) begin
+        stream_stop();
+        wait_periods(random_range(2, 12));
+      end else if (action < 83) begin
+        if (chance(60))
+          wait_guard(0, random_range(0, 7), 1'b0);
+        random_sym_reset();
+        wait_host_ready();
+        if (chance(70)) begin
+          ctrl_guard = random_guard();
+          set_enable(1'b1);
+        end
+      end else if (action < 86) begin
+        random_ahb_reset();
+      end else begin
+        wait_periods(random_range(1, 10));
+      end
+    end
+    report_guard_cases();
+    $display("FIGURE guard_periods %0d", guard_seen[SEEN_PERIOD]);
+    report_meetings();
+  endtask
+
+  // ====================================================================
   // Main
   // ====================================================================
 
@@ -2256,6 +3115,8 @@
     bus_noise        = 1'b0;
     access_count     = 0;
     ctrl_enable      = 1'b0;
+    ctrl_guard       = 4'd0;
+    guard_tracking   = 1'b0;
     for (int i = 0; i < 6; i++)
       for (int j = 0; j < 2; j++) begin
         sym_reset_stages[i][j] = 0;
@@ -2285,6 +3146,8 @@
       "arithmetic":   test_arithmetic();
       "host":         test_host();
       "random":       test_random();
+      "guard":        test_guard();
+      "guard_random": test_guard_random();
       default:        bench_error($sformatf("unknown test %s", test_name));
     endcase
     wait_periods(4);
