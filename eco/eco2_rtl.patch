--- a/rtl/ipk_ring_node.sv
+++ b/rtl/ipk_ring_node.sv
@@ -360,9 +360,10 @@
   // reply
   logic write_rejected;
   logic command_error;
+  logic read_counter_high_bad;
 
   assign write_rejected = command_is_write && (table_address ? cfg_reject : !control_address);
-  assign command_error = command_is_write ? write_rejected : !mapped_read;
+  assign command_error = command_is_write ? write_rejected : !mapped_read || read_counter_high_bad;
 
   // counters
   // Events and the fill are registered before they are counted, because
@@ -372,6 +373,8 @@
   logic [3:0]  counter_event;
   logic [6:0]  fill_max_seen;
   logic [7:0]  counter_high_hold;
+  logic [1:0]  counter_hold_tag;
+  logic        counter_hold_valid;
   logic [6:0]  high_water;
   logic        reject_flag;
 
@@ -402,6 +405,7 @@
   logic read_counter_low;
   logic read_counter_high;
   logic read_high_water;
+  logic hold_match;
   logic [1:0] counter_index;
   logic [7:0] read_value;
 
@@ -410,6 +414,13 @@
   assign read_counter_high = !command_is_write && counter_address && cfg_addr[0];
   assign read_high_water = !command_is_write && high_water_address;
 
+  // From release 1.5 the holding register keeps the number of the counter
+  // that it was copied from and a valid bit, which the core reset clears. A
+  // high-byte read of another counter, or with the valid bit clear, is
+  // answered with an error and data 0, and is not counted.
+  assign hold_match = counter_hold_valid && counter_hold_tag == counter_index;
+  assign read_counter_high_bad = read_counter_high && !hold_match;
+
   always_comb begin
     read_value = 8'd0;
     if (control_address) begin
@@ -418,7 +429,7 @@
     if (read_counter_low) begin
       read_value = counter[counter_index][7:0];
     end
-    if (read_counter_high) begin
+    if (read_counter_high && hold_match) begin
       read_value = counter_high_hold;
     end
     if (read_high_water) begin
@@ -436,6 +447,17 @@
   always_ff @(posedge core_clk) begin
     if (issue_stage && read_counter_low) begin
       counter_high_hold <= counter[counter_index][15:8];
+      counter_hold_tag <= counter_index;
+    end
+  end
+
+  // The core reset wins over a low-byte read in the same cycle: the byte
+  // and the tag are loaded, the valid bit stays clear.
+  always_ff @(posedge core_clk) begin
+    if (core_reset) begin
+      counter_hold_valid <= 1'b0;
+    end else if (issue_stage && read_counter_low) begin
+      counter_hold_valid <= 1'b1;
     end
   end
 
