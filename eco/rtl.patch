--- a/rtl/ipk_ring_node.sv
+++ b/rtl/ipk_ring_node.sv
@@ -385,11 +385,14 @@
     end
   end
 
+  // From release 1.2 a counter stops at 0xFFFF: an event that finds it
+  // there leaves it there. The event itself is unchanged, so the
+  // rejected-write flag still reads counter_event[3].
   always_ff @(posedge core_clk) begin
     for (int k = 0; k < 4; k++) begin
       if (core_reset) begin
         counter[k] <= 16'd0;
-      end else if (counter_event[k]) begin
+      end else if (counter_event[k] && counter[k] != 16'hFFFF) begin
         counter[k] <= counter[k] + 16'd1;
       end
     end
