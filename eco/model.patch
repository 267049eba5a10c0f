--- a/model/bhp_model.sv
+++ b/model/bhp_model.sv
@@ -96,6 +96,8 @@
   logic [7:0]  pend;
 
   logic        ctrl_en;
+  logic [3:0]  ctrl_guard;
+  logic [3:0]  guard_left;
   logic        swap_pending;
   logic        bank;
   logic        running;
@@ -203,7 +205,7 @@
     logic [31:0] value;
     value = '0;
     case (addr)
-      ADDR_CTRL:       value = {30'b0, swap_pending, ctrl_en};
+      ADDR_CTRL:       value = {20'b0, ctrl_guard, 6'b0, swap_pending, ctrl_en};
       ADDR_STATUS:     value = {16'b0, index, 4'b0, table_end, swap_pending, bank, running};
       ADDR_TABLE_LAST: value = {24'b0, table_last};
       ADDR_IRQ_STATUS: value = {27'b0, irq_status};
@@ -225,6 +227,8 @@
     link_data      <= '0;
     pend           <= '0;
     ctrl_en        <= 1'b0;
+    ctrl_guard     <= '0;
+    guard_left     <= '0;
     swap_pending   <= 1'b0;
     bank           <= 1'b0;
     running        <= 1'b0;
@@ -271,6 +275,7 @@
     logic [7:0]  consumed;
     logic        event_underflow, event_drop, event_superframe, event_swap, event_table_end;
     logic        next_running, next_table_end, next_bank;
+    logic        next_guard;
     logic [7:0]  next_lit;
     logic [3:0]  next_pattern;
     logic        all_present, step;
@@ -331,6 +336,7 @@
       next_bank      = bank;
       next_lit       = entry_lit;
       next_pattern   = entry_pattern;
+      next_guard     = 1'b0;
       if (is_decision) begin
         strobe_pending <= sf_strobe;
         if (strobe_pending) begin
@@ -348,21 +354,31 @@
             next_pattern   = entry[19:16];
             index         <= '0;
             dwell_left    <= entry[15:0] - 16'd1;
+            next_guard     = (ctrl_guard != 4'd0);
+            guard_left    <= ctrl_guard;
           end else begin
             next_running   = 1'b0;
             next_table_end = 1'b0;
+            guard_left    <= '0;
           end
         end else if (!ctrl_en) begin
           next_running   = 1'b0;
           next_table_end = 1'b0;
+          guard_left    <= '0;
         end else if (running) begin
-          if (dwell_left == 16'd0) begin
+          if (guard_left != 4'd0) begin
+            // end of a guard period, dwell count held
+            next_guard  = (guard_left > 4'd1);
+            guard_left <= guard_left - 4'd1;
+          end else if (dwell_left == 16'd0) begin
             if (index < table_last) begin
               entry         = table_word(index + 8'd1);
               next_lit      = entry[27:20];
               next_pattern  = entry[19:16];
               index        <= index + 8'd1;
               dwell_left   <= entry[15:0] - 16'd1;
+              next_guard    = (ctrl_guard != 4'd0);
+              guard_left   <= ctrl_guard;
             end else begin
               next_running    = 1'b0;
               next_table_end  = 1'b1;
@@ -384,8 +400,8 @@
         for (int k = 0; k < 8; k++)
           if (next_lit[k] && occ[k] == 8'd0)
             all_present = 1'b0;
-        step = next_running && next_lit != 8'd0 && all_present;
-        event_underflow = next_running && next_lit != 8'd0 && !all_present;
+        step = next_running && next_lit != 8'd0 && all_present && !next_guard;
+        event_underflow = next_running && next_lit != 8'd0 && !all_present && !next_guard;
 
         result_mask   = '0;
         result_vector = '0;
@@ -500,6 +516,7 @@
                     ADDR_CTRL: begin
                       host_ctrl_write = 1'b1;
                       ctrl_en <= host_wdata[0];
+                      ctrl_guard <= host_wdata[11:8];
                       if (host_wdata[1])
                         swap_pending <= 1'b1;
                     end
