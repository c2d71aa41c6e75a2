--- a/tb/chitwan_ipk_tb.sv
+++ b/tb/chitwan_ipk_tb.sv
@@ -639,24 +639,28 @@
     u_ring.read_counter(k, value);
   endtask
 
-  task automatic check_counter(input int k, input int low, input int high, input string what);
+  // The bounds count events, which the register shows stopped at its limit.
+  task automatic check_counter(input int k, input longint low, input longint high, input string what);
     int value;
+    int least = counter_value(low);
+    int most = counter_value(high);
     counter(k, value);
-    if (value < low || value > high) begin
-      bench_fail($sformatf("counter %0d (%s) is %0d, expected %0d to %0d", k, what, value, low, high));
+    if (value < least || value > most) begin
+      bench_fail($sformatf("counter %0d (%s) is %0d, expected %0d to %0d", k, what, value, least, most));
     end
     bench_note($sformatf("counter %0d (%s) = %0d", k, what, value));
   endtask
 
   // segment counter against the sink
   task automatic check_segment_counter();
-    longint taken_before = scoreboard.taken;
+    longint taken_before = scoreboard.taken - taken_at_reset;
+    longint taken_after;
     int value;
     counter(COUNT_SEGMENTS, value);
-    if (value < (taken_before % 65536) || value > (scoreboard.taken % 65536)) begin
-      if (scoreboard.taken < 65536) begin
-        bench_fail($sformatf("segment counter %0d, the testbench took %0d to %0d", value, taken_before, scoreboard.taken));
-      end
+    taken_after = scoreboard.taken - taken_at_reset;
+    if (value < counter_value(taken_before) || value > counter_value(taken_after)) begin
+      bench_fail($sformatf("segment counter %0d, the testbench took %0d to %0d segments since the core reset",
+        value, taken_before, taken_after));
     end
   endtask
 
@@ -721,7 +725,7 @@
     int value;
     longint since = scoreboard.taken - taken_at_reset;
     counter(COUNT_SEGMENTS, value);
-    if (value != int'(since % 65536)) begin
+    if (value != counter_value(since)) begin
       bench_fail($sformatf("segment counter %0d, the testbench took %0d segments since the core reset", value, since));
     end
     check_counter(COUNT_REJECTED, u_ring.rejected_writes, u_ring.rejected_writes, "rejected writes");
@@ -734,11 +738,13 @@
     logic [7:0] high;
     longint since;
     longint target;
+    int expected;
     quiesce();
     since = scoreboard.taken - taken_at_reset;
+    expected = counter_value(since);
     u_ring.read(12'h210, low);
-    if (low != 8'(since)) begin
-      bench_fail($sformatf("segment counter low byte 0x%02h, expected 0x%02h", low, 8'(since)));
+    if (low != 8'(expected)) begin
+      bench_fail($sformatf("segment counter low byte 0x%02h, expected 0x%02h", low, 8'(expected)));
     end
     resume();
     target = scoreboard.taken + 300;
@@ -748,9 +754,32 @@
     u_ring.read(12'h211, high);
     bench_note($sformatf("segment counter read as 0x%02h%02h while %0d segments were taken since the core reset",
       high, low, scoreboard.taken - taken_at_reset));
-    if (high != 8'(since >> 8)) begin
-      bench_fail($sformatf("segment counter high byte 0x%02h, expected 0x%02h held by the low-byte read", high, 8'(since >> 8)));
+    if (high != 8'(expected >> 8)) begin
+      bench_fail($sformatf("segment counter high byte 0x%02h, expected 0x%02h held by the low-byte read", high, 8'(expected >> 8)));
+    end
+  endtask
+
+  // Segment counter at its limit
+  // Of the four counters only this one can reach 0xFFFF within a run, at
+  // one segment per slot, so the traffic goes on until 2000 segments past
+  // that. Every read is held to the count since the core reset, stopped at
+  // 0xFFFF, which shows a counter that wraps or stops short.
+  task automatic run_to_segment_limit();
+    logic [7:0] value;
+    while (scoreboard.taken - taken_at_reset < longint'(COUNTER_MAX) + 2000) begin
+      core_cycles(2000);
+      check_segment_counter();
     end
+    check_counter(COUNT_SEGMENTS, COUNTER_MAX, COUNTER_MAX, "segments, past the limit");
+    check_holding_register();
+
+    // rejected write with counter 0 at its limit
+    u_ring.write(12'h300, 8'h00, 1);
+    status(value);
+    if (!value[STATUS_REJECTED]) begin
+      bench_fail($sformatf("status 0x%02h after a rejected write, expected the rejected-write flag", value));
+    end
+    check_counter(COUNT_REJECTED, u_ring.rejected_writes, u_ring.rejected_writes, "rejected writes");
   endtask
 
   // power-up
@@ -874,6 +903,7 @@
     check_high_water_restart(48);
     check_segment_counter();
     check_holding_register();
+    run_to_segment_limit();
     drain_and_finish();
   endtask
 
