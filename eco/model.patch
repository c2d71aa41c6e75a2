--- a/model/ipk_ref_model.sv
+++ b/model/ipk_ref_model.sv
@@ -1,4 +1,4 @@
-// Reference model of the segment stream, for the testbench scoreboard
+// Reference model of the segment stream and the ring counters, for the testbench
 package ipk_ref_pkg;
 
   import ipk_pkg::*;
@@ -73,6 +73,14 @@
     return (index % MARKER_PERIOD) == 0;
   endfunction
 
+  // ring counters
+  // From release 1.2 a counter stops at 0xFFFF instead of wrapping to 0.
+  localparam int COUNTER_MAX = 'hFFFF;
+
+  function automatic int counter_value(longint events);
+    return (events < COUNTER_MAX) ? int'(events) : COUNTER_MAX;
+  endfunction
+
   // Channel calendar, one bank
   class ipk_calendar;
     int l1 [L1_ENTRIES];
