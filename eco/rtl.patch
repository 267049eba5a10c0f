diff -ruN a/rtl/bhp_regs.sv b/rtl/bhp_regs.sv
--- a/rtl/bhp_regs.sv
+++ b/rtl/bhp_regs.sv
@@ -19,6 +19,7 @@
 
   // Scheduler control and status
   output logic             enable,
+  output logic [3:0]       guard,
   output logic             swap_request,
   output logic [7:0]       table_last,
   input  logic             running,
@@ -168,7 +169,7 @@
   always_comb begin
     register_read_data = '0;
     case (register_offset)
-      REGISTER_CTRL:            register_read_data[1:0] = {swap_pending, enable};
+      REGISTER_CTRL:            register_read_data[11:0] = {guard, 6'h00, swap_pending, enable};
       REGISTER_STATUS:          register_read_data[15:0] = {index, 4'h0, table_end, swap_pending, bank, running};
       REGISTER_TABLE_LAST:      register_read_data[7:0] = table_last;
       REGISTER_IRQ_STATUS:      register_read_data[4:0] = irq_status;
@@ -211,6 +212,7 @@
   always_ff @(posedge clock or negedge reset_n) begin
     if (!reset_n) begin
       enable <= 1'b0;
+      guard <= '0;
       table_last <= '0;
       irq_status <= '0;
       irq_enable <= '0;
@@ -220,6 +222,7 @@
     end else begin
       if (register_write && register_offset == REGISTER_CTRL) begin
         enable <= hold_write_data[0];
+        guard <= hold_write_data[11:8];
       end
       if (register_write && register_offset == REGISTER_TABLE_LAST) begin
         table_last <= hold_write_data[7:0];
diff -ruN a/rtl/bhp_scheduler.sv b/rtl/bhp_scheduler.sv
--- a/rtl/bhp_scheduler.sv
+++ b/rtl/bhp_scheduler.sv
@@ -10,6 +10,7 @@
 
   // Control
   input  logic                 enable,
+  input  logic [3:0]           guard,
   input  logic                 swap_request,
   input  logic [7:0]           table_last,
   input  logic                 sf_strobe,
@@ -77,6 +78,14 @@
   logic        ready_next;
   logic        ready_current;
 
+  // Switching guard
+  logic [3:0]  guard_count;
+  logic        guard_active;
+  logic        guard_set;
+  logic        guard_more;
+  logic        hold;
+  logic        guard_next;
+
   // Decision
   logic        superframe_switch;
   logic        take_entry0;
@@ -108,11 +117,17 @@
   // Decision rules by priority
   assign superframe_switch = decision && sf_pending;
   assign take_entry0 = superframe_switch && enable;
-  assign advance = decision && !sf_pending && enable && running && dwell_last;
+  assign hold = decision && !sf_pending && enable && running && guard_active;
+  assign advance = decision && !sf_pending && enable && running && dwell_last && !guard_active;
   assign take_next = advance && !at_last;
   assign walk_end = advance && at_last;
-  assign count_period = decision && !sf_pending && enable && running && !dwell_last;
-  assign runs = take_entry0 || take_next || count_period;
+  assign count_period = decision && !sf_pending && enable && running && !dwell_last && !guard_active;
+  assign runs = take_entry0 || take_next || count_period || hold;
+
+  // The coming period is a guard period
+  assign guard_set = (guard != '0);
+  assign guard_more = (guard_count[3:1] != '0);
+  assign guard_next = ((take_entry0 || take_next) && guard_set) || (hold && guard_more);
 
   // Entry for the coming period
   always_comb begin
@@ -132,13 +147,14 @@
   end
 
   // Step or blank
-  assign step = runs && selected_ready;
+  assign step = runs && selected_ready && !guard_next;
   assign consume = step ? selected_lit : '0;
-  assign underflow_event = runs && selected_lit != '0 && !selected_ready;
+  assign underflow_event = runs && selected_lit != '0 && !selected_ready && !guard_next;
 
   // Every step needs one of the ready terms. The FIFO gate takes these
   // registers instead of the step itself, because its enable is timed
-  // against the early clock at the root.
+  // against the early clock at the root. A step at the edge that ends a
+  // guard keeps the current entry, so ready_current covers it.
   assign step_possible = decision && (ready_entry0 || ready_next || ready_current);
 
   assign bank_next = bank ^ (superframe_switch && swap_pending);
@@ -172,6 +188,24 @@
     end
   end
 
+  // Guard periods left, the current one included. The flag is a registered
+  // copy of a nonzero count, so that the decision takes a flop output.
+  always_ff @(posedge clock or negedge reset_n) begin
+    if (!reset_n) begin
+      guard_count <= '0;
+      guard_active <= 1'b0;
+    end else if (decision) begin
+      guard_active <= guard_next;
+      if (take_entry0 || take_next) begin
+        guard_count <= guard;
+      end else if (hold) begin
+        guard_count <= guard_count - 4'd1;
+      end else begin
+        guard_count <= '0;
+      end
+    end
+  end
+
   // Current entry and dwell count
   always_ff @(posedge clock) begin
     current_lit <= selected_lit;
@@ -242,9 +276,10 @@
     first_column <= (phase == 3'd0) && stepping;
   end
 
-  // Lane b runs from D+1 to D+9 of every step that lights it
+  // Lane b runs from D+1 to D+9 of every step that lights it. Every lane
+  // also runs through a guard, whatever the masks on either side of it.
   for (genvar b = 0; b < NUM_LANES; b++) begin : lane_window
-    assign lane_enable[b] = step_mask[b] || (phase == 3'd0 && previous_mask[b]);
+    assign lane_enable[b] = step_mask[b] || (phase == 3'd0 && previous_mask[b]) || guard_active;
   end
 
   // Invariants
@@ -255,6 +290,12 @@
     advance |-> at_last == (index == table_last));
 
   assert property (@(posedge clock) disable iff (!reset_n)
+    guard_active == (guard_count != '0));
+
+  assert property (@(posedge clock) disable iff (!reset_n)
+    step |-> step_possible);
+
+  assert property (@(posedge clock) disable iff (!reset_n)
     take_entry0 |-> ready_entry0 == (entry0_lit != '0 && (entry0_lit & ~slot_nonempty) == '0));
 
   assert property (@(posedge clock) disable iff (!reset_n)
diff -ruN a/rtl/sifnos_bhp.sv b/rtl/sifnos_bhp.sv
--- a/rtl/sifnos_bhp.sv
+++ b/rtl/sifnos_bhp.sv
@@ -101,6 +101,7 @@
 
   // Registers and host crossing
   logic                                        enable;
+  logic [3:0]                                  guard;
   logic                                        swap_request;
   logic [7:0]                                  table_last;
   logic                                        request;
@@ -223,6 +224,7 @@
     .clock                    (sym_clk),
     .reset_n                  (reset_n),
     .enable                   (enable),
+    .guard                    (guard),
     .swap_request             (swap_request),
     .table_last               (table_last),
     .sf_strobe                (sf_strobe),
@@ -384,6 +386,7 @@
     .response_error        (response_error),
     .interrupt_level       (interrupt_level),
     .enable                (enable),
+    .guard                 (guard),
     .swap_request          (swap_request),
     .table_last            (table_last),
     .running               (running),
