--- a/tb/ipk_ring_node_tb.sv
+++ b/tb/ipk_ring_node_tb.sv
@@ -210,6 +210,19 @@
     accesses++;
   endtask
 
+  // request frame alone, for a reset to cut
+  task automatic send_request(input logic [10:0] address);
+    logic [7:0] request [4] = '{8'd0, {5'b00000, address[10:8]}, address[7:0], 8'd0};
+    for (int index = 0; index < 4; index++) begin
+      @(negedge ring_clk);
+      ring_in_valid = 1'b1;
+      ring_in_data = request[index];
+    end
+    @(negedge ring_clk);
+    ring_in_valid = 1'b0;
+    ring_in_data = 8'd0;
+  endtask
+
   task automatic ring_read(input logic [10:0] address, input bit expect_error, output logic [7:0] data);
     bit error;
     ring_access(1'b0, address, 8'd0, data, error);
@@ -408,7 +421,7 @@
       ZERO_ADDRESS, when, expected_value(3)));
   endtask
 
-  // one holding register for the four counters
+  // holding register reads
   task automatic check_held_byte(input int k, input logic [7:0] expect_high, input string when);
     logic [7:0] high;
     read_high(k, high);
@@ -417,7 +430,13 @@
     end
   endtask
 
-  task automatic check_single_holding();
+  task automatic check_high_error(input int k, input string when);
+    check_read_error(COUNTER_ADDRESS + 11'(2 * k + 1), when);
+  endtask
+
+  // An error answer is no write, so the flag is cleared first and must stay
+  // clear, and counter 3 must not count it.
+  task automatic check_tagged_holding();
     logic [7:0] low;
     logic [7:0] value;
     logic [7:0] held;
@@ -426,17 +445,26 @@
       add_to(k, DISTINCT_VALUES[k]);
     end
     check_all("with four different high bytes");
+    ring_write(CONTROL_ADDRESS, CLEAR_REJECTED, 1'b0);
 
     for (int first = 0; first < 4; first++) begin
       for (int second = 0; second < 4; second++) begin
+        held = 8'(expected_value(first) >> 8);
         read_low(first, low);
         if (low != 8'(expected_value(first))) begin
           fail($sformatf("low byte of counter %0d reads 0x%02h, expected 0x%02h", first, low,
             8'(expected_value(first))));
         end
-        check_held_byte(second, 8'(expected_value(first) >> 8), $sformatf("after the low byte of counter %0d", first));
+        if (second == first) begin
+          check_held_byte(first, held, "after its own low byte");
+        end else begin
+          check_high_error(second, $sformatf("after the low byte of counter %0d", first));
+        end
+        check_held_byte(first, held, $sformatf("after a high-byte read of counter %0d", second));
       end
     end
+    check_status("after high-byte reads of other counters");
+    check_all("after high-byte reads of other counters");
 
     // Only a read of a low-byte address loads the holding register.
     read_low(0, low);
@@ -453,17 +481,77 @@
       ring_write(COUNTER_ADDRESS + 11'(2 * k), COUNTER_DATA, 1'b1);
     end
     ring_write(CONTROL_ADDRESS, CLEAR_REJECTED, 1'b0);
-    for (int k = 3; k >= 0; k--) begin
-      check_held_byte(k, held, "after other reads and writes");
+    for (int k = 3; k > 0; k--) begin
+      check_high_error(k, "after other reads and writes");
     end
+    check_held_byte(0, held, "after other reads and writes");
+    check_status("after other reads and writes");
 
-    // The ring reset leaves the holding register and the counters alone.
+    // The ring reset leaves the holding register, its tag and the counters alone.
     read_low(2, low);
     ring_reset_pulse();
-    check_held_byte(0, 8'(expected_value(2) >> 8), "after a ring reset");
-    check_all("after a ring reset");
+    check_held_byte(2, 8'(expected_value(2) >> 8), "after a ring reset");
+    check_high_error(1, "after a ring reset");
+    check_held_byte(2, 8'(expected_value(2) >> 8), "after a ring reset, read again");
     check_status("after a ring reset");
-    note("one holding register serves all four counters and keeps its byte across a ring reset");
+    check_all("after a ring reset");
+    note("a high-byte read gets the copy of its own counter alone, as often as it is read and across a ring reset");
+  endtask
+
+  // ring reset against a low-byte read of counter 2 on its way
+  // The reset falls 0 to 15 ring cycles after the request, so it drops the
+  // read before the core, abandons it after the core has carried it out, or
+  // comes after the response. Either way the register holds a whole copy of
+  // one counter, so exactly one of counters 1 and 2 gets its high byte.
+  task automatic check_ring_reset_during_read();
+    int owners [4] = '{0, 0, 0, 0};
+
+    for (int delay = 0; delay < 16; delay++) begin
+      logic [7:0] low;
+      int owner;
+
+      owner = -1;
+      read_low(1, low);
+      listening = 1'b1;
+      send_request(COUNTER_ADDRESS + 11'd4);
+      repeat (delay) @(negedge ring_clk);
+      ring_reset_pulse();
+      listening = 1'b0;
+
+      for (int k = 1; k <= 2; k++) begin
+        logic [7:0] high;
+        bit error;
+        ring_access(1'b0, COUNTER_ADDRESS + 11'(2 * k + 1), 8'd0, high, error);
+        if (error && high != 8'd0) begin
+          fail($sformatf("error response to the high byte of counter %0d after a ring reset %0d cycles into a read carries 0x%02h, expected 0",
+            k, delay, high));
+        end
+        if (!error && high != 8'(expected_value(k) >> 8)) begin
+          fail($sformatf("high byte of counter %0d after a ring reset %0d cycles into a read is 0x%02h, expected 0x%02h",
+            k, delay, high, 8'(expected_value(k) >> 8)));
+        end
+        if (!error && owner >= 0) begin
+          fail($sformatf("counters %0d and %0d both answer their high byte after a ring reset %0d cycles into a read",
+            owner, k, delay));
+        end
+        if (!error) begin
+          owner = k;
+        end
+      end
+      if (owner < 0) begin
+        fail($sformatf("neither counter 1 nor 2 answers its high byte after a ring reset %0d cycles into a read", delay));
+      end
+      owners[owner]++;
+    end
+
+    if (owners[1] == 0 || owners[2] == 0) begin
+      fail($sformatf("ring resets into a read left counter 1's copy %0d times and counter 2's %0d times, expected both",
+        owners[1], owners[2]));
+    end
+    check_status("after ring resets into reads");
+    check_all("after ring resets into reads");
+    note($sformatf("ring resets into a low-byte read left the older copy %0d times and the new one %0d times",
+      owners[1], owners[2]));
   endtask
 
   // core reset of the saturated counters
@@ -498,12 +586,12 @@
     rejected_flag = 1'b0;
   endtask
 
-  // Read before any low byte, the high bytes give the byte held from before
-  // the reset.
+  // Read before any low byte, each high byte gets an error, that of counter
+  // 2 too, whose copy was made just before the reset.
   task automatic check_after_reset();
     int counts [4] = '{3, 5, 7, 4};
     for (int k = 0; k < 4; k++) begin
-      check_held_byte(k, 8'hFF, "after the core reset");
+      check_high_error(k, "after the core reset");
     end
     check_all("after the core reset");
     check_status("after the core reset");
@@ -515,7 +603,73 @@
       add_events(k, PAST_LIMIT);
     end
     check_all("counting again after the core reset");
-    note("the holding register kept 0xff across the core reset, and every counter read 0 and counted from 0");
+    note("high-byte reads after the core reset got an error, and every counter read 0 and counted from 0");
+  endtask
+
+  // core reset against a low-byte read that the core carries out
+  // The node takes a command in the core cycle in which cfg_addr changes and
+  // carries it out two cycles later. So with the pin falling one core cycle
+  // after the change, the read lands in the first cycle of the reset, and
+  // later delays land it before the reset while its response is on its way.
+  task automatic check_core_reset_during_read();
+    int refused = 0;
+    int answered = 0;
+
+    for (int delay = 0; delay < 16; delay++) begin
+      int k;
+      int value_before;
+      logic [10:0] address;
+      logic [7:0] low;
+      logic [7:0] value;
+      bit error;
+
+      k = delay % 4;
+      address = COUNTER_ADDRESS + 11'(2 * k);
+      add_to(k, DISTINCT_VALUES[k]);
+      value_before = expected_value(k);
+      read_low(k, low);
+      check_held_byte(k, 8'(value_before >> 8), "before the core reset");
+      check_status("before the core reset");
+
+      fork
+        ring_access(1'b0, address, 8'd0, value, error);
+        begin
+          do @(negedge core_clk); while (cfg_addr !== address);
+          repeat (delay) @(negedge core_clk);
+          core_rst_n = 1'b0;
+        end
+      join
+      if (error && value != 8'd0) begin
+        fail($sformatf("read of 0x%03h met by the core reset %0d cycles after the core took it answered with error and 0x%02h, expected 0",
+          address, delay, value));
+      end
+      if (!error && delay < 2) begin
+        fail($sformatf("read of 0x%03h met by the core reset %0d cycles after the core took it answered without error, expected an error",
+          address, delay));
+      end
+      if (!error && value != 8'(value_before)) begin
+        fail($sformatf("read of 0x%03h met by the core reset %0d cycles after the core took it answered 0x%02h, expected 0x%02h",
+          address, delay, value, 8'(value_before)));
+      end
+      if (error) begin
+        refused++;
+      end else begin
+        answered++;
+      end
+
+      repeat (16) @(negedge ring_clk);
+      check_read_error(address, "during the core reset");
+      core_rst_n = 1'b1;
+      repeat (8) @(negedge ring_clk);
+      event_count = '{0, 0, 0, 0};
+      rejected_flag = 1'b0;
+
+      check_high_error(k, $sformatf("after a core reset %0d cycles into its low-byte read", delay));
+      check_status($sformatf("after a core reset %0d cycles into a low-byte read", delay));
+      check_all($sformatf("after a core reset %0d cycles into a low-byte read", delay));
+    end
+    note($sformatf("core resets into a low-byte read: %0d reads refused, %0d answered, every copy invalid after the reset",
+      refused, answered));
   endtask
 
   initial begin
@@ -525,6 +679,9 @@
     repeat (8) @(negedge ring_clk);
     watching = 1'b1;
 
+    for (int k = 0; k < 4; k++) begin
+      check_high_error(k, "after power-up");
+    end
     check_all("after power-up");
     check_status("after power-up");
 
@@ -536,7 +693,9 @@
 
     core_reset_pulse();
     check_after_reset();
-    check_single_holding();
+    check_tagged_holding();
+    check_ring_reset_during_read();
+    check_core_reset_during_read();
     check_counter_writes("below the limit");
 
     if (table_writes_seen != table_writes) begin
