--- a/rtl/ipk_deskew.sv
+++ b/rtl/ipk_deskew.sv
@@ -1,6 +1,8 @@
 // Lane deskew and slot issue.
 // Searching, we drop words on each lane until its head is a marker, hold it
-// there, and lock when all four lanes hold one. Locked, we take one slot per
+// there, and lock when all four lanes hold one. A lane that overflowed drops
+// every word it holds first, so that no marker written before its lost words
+// can align the lanes. Locked, we take one slot per
 // cycle when all four lanes have a word: a marker slot every 1024th slot,
 // otherwise a data slot when the calendar has its channel ready and the
 // segment queue has room for every slot in flight. Two misses in a row, an
@@ -53,14 +55,31 @@
   localparam int IN_FLIGHT = 5;
 
   logic [3:0] fill_high;
+  logic [3:0] draining;
+  logic [3:0] marker;
   logic [3:0] holding;
   logic       all_valid;
   logic       all_marker;
   logic       lane_fault;
 
   assign all_valid = &head_valid;
-  assign all_marker = &head_marker;
-  assign holding = head_valid & head_marker;
+  assign all_marker = &marker;
+  assign holding = head_valid & marker;
+
+  // overflow drain
+  // An overflow discards the lane's newest words behind the words that its
+  // buffer holds, so a marker among those would align the lanes with the
+  // lane short of the lost words. From the overflow pulse the lane's markers
+  // do not count and the search drops its every word, until its buffer shows
+  // no head: the words left then were all written after the loss. The swap
+  // reads the raw marker, so a marker slot taken in the cycle that lock drops
+  // swaps as before. The flag needs no reset, because a lane's read side in
+  // reset shows no head.
+  always_ff @(posedge clk) begin
+    draining <= overflow | (draining & head_valid);
+  end
+
+  assign marker = head_marker & ~draining;
 
   // lane faults
   // We register them to keep the lane's reset logic off the pop path. The
@@ -104,7 +123,7 @@
 
   assign marker_slot = locked & expected & all_valid;
   assign data_slot = locked & ~expected & all_valid & cal_ready & credit_ok;
-  assign miss = (marker_slot & ~all_marker) | (data_slot & (|head_marker));
+  assign miss = (marker_slot & ~all_marker) | (data_slot & (|marker));
   assign drop = locked & (lane_fault | (miss & missed_once));
 
   assign data_issue = data_slot & cal_chan_valid & ~drop;
@@ -117,7 +136,7 @@
     end else if (acquire) begin
       pop = 4'b1111;
     end else begin
-      pop = head_valid & (~head_marker | {4{release_held}});
+      pop = head_valid & (~marker | {4{release_held}});
     end
   end
 
--- a/rtl/ipk_lane_rx.sv
+++ b/rtl/ipk_lane_rx.sv
@@ -357,8 +357,14 @@
 
   pop_only_valid: assert property (@(posedge core_clk) disable iff (!core_rst_n || core_reset) !(pop && !head_valid));
 
-  // The core clock is faster than any rx clock, so a running read side sees
-  // the write pointer move by at most one step per cycle.
-  write_pointer_steps: assert property (@(posedge core_clk) disable iff (!core_rst_n || read_hold) $countones(write_gray_core ^ $past(write_gray_core)) <= 1);
+  // A running read side only ever sees a value that the write pointer held:
+  // from one core edge to the next its copy moves forward, and by no more
+  // than the write pointer has. The Gray pointer changes one bit per write,
+  // so a sample taken as a bit changes is the old value or the new one, and
+  // this holds whichever clock is the faster, in either mode and while the
+  // clocks change between them.
+  write_pointer_steps: assert property (@(posedge core_clk) disable iff (!core_rst_n || read_hold)
+    7'(gray_to_binary(write_gray_core) - gray_to_binary($past(write_gray_core)))
+      <= 7'(write_pointer - gray_to_binary($past(write_gray_core))));
 
 endmodule
