--- a/tb/chitwan_ipk_tb.sv
+++ b/tb/chitwan_ipk_tb.sv
@@ -12,6 +12,7 @@
   // +100 ppm gives the 1.20458 ns period that timing uses.
   localparam real RX_PERIOD = 1.20470;
   localparam real RING_PERIOD = 4.0;
+  localparam real SHIFT_PERIOD = 4.0;
 
   // watchdog, 200 us at 1.125 GHz
   localparam longint WATCHDOG_CYCLES = 225000;
@@ -63,7 +64,14 @@
   real           rx_phase [4] = '{0.0, 0.0, 0.0, 0.0};
   real           core_period = CORE_PERIOD_DEFAULT;
   real           core_half = CORE_PERIOD_DEFAULT / 2.0;
+  real           rx_func_half [4] = '{0.6, 0.6, 0.6, 0.6};
   real           watchdog_ns = 0.0;
+  string         part_name = "workload";
+  int            part_count = 0;
+  real           part_start_ns = 0.0;
+  string         part_names [$];
+  longint        part_seeds [$];
+  bit            part_ahead [$];
   ipk_sender     sender;
   ipk_scoreboard scoreboard;
   ipk_random        random;
@@ -75,6 +83,7 @@
   int           ready_pulse_every = 4;
   int           ready_low_left = 0;
   longint       core_count = 0;
+  longint       first_core_count = 0;
   bit           offered = 1'b0;
   real          offered_ns = 0.0;
   logic [255:0] offered_data = '0;
@@ -87,24 +96,55 @@
   real          core_rise_ns = 0.0;
   logic [3:0]   late_reset = 4'b0000;
 
+  // While the clocks change mode and until the next reset the block's state
+  // is not defined, so the sink takes what it offers without a check. The
+  // ring monitor is quiet (u_ring.quiet) until the reset has cleared the
+  // node's output, which holds scan data where the chains shifted.
+  bit           check_segments = 1'b1;
+
+  // clock changes
+  real          change_ns = 1.0e15;
+  real          change_delay [6] = '{0.0, 0.0, 0.0, 0.0, 0.0, 0.0};
+  real          rx_half_next [4] = '{0.6, 0.6, 0.6, 0.6};
+  real          core_half_next = CORE_PERIOD_DEFAULT / 2.0;
+  real          ring_half = RING_PERIOD / 2.0;
+  real          ring_half_next = RING_PERIOD / 2.0;
+
+  // A clock whose next edge falls past change_ns keeps its level there and
+  // takes its next edge change_delay after it, on the new half period. An
+  // edge within half a picosecond of change_ns counts as before it, because
+  // edges often fall right on it and rounding must not decide.
+  function automatic bit changes_now(real edge_ns, real half);
+    return edge_ns < change_ns + 0.0005 && edge_ns + half >= change_ns + 0.0005;
+  endfunction
+
   // lanes
   for (genvar lane = 0; lane < 4; lane++) begin : g_lane
     logic [63:0] data = 64'd0;
     logic [4:0]  ctl = 5'b11000;
     longint      cycle = 0;
+    longint      first_cycle = 0;
 
+    // Every clock stops low at its next edge once clocks_on falls, and
+    // starts again from its phase as at power-up.
     initial begin
       real edge_ns;
-      wait (clocks_on);
-      edge_ns = $realtime + rx_phase[lane];
-      #(edge_ns - $realtime);
       forever begin
-        rx_clk[lane] = 1'b1;
-        edge_ns = edge_ns + rx_half[lane];
+        wait (clocks_on);
+        first_cycle = cycle;
+        edge_ns = $realtime + rx_phase[lane];
         #(edge_ns - $realtime);
+        while (clocks_on) begin
+          rx_clk[lane] = ~rx_clk[lane];
+          if (changes_now(edge_ns, rx_half[lane])) begin
+            rx_half[lane] = rx_half_next[lane];
+            edge_ns = change_ns + change_delay[lane];
+          end else begin
+            edge_ns = edge_ns + rx_half[lane];
+          end
+          #(edge_ns - $realtime);
+        end
         rx_clk[lane] = 1'b0;
-        edge_ns = edge_ns + rx_half[lane];
-        #(edge_ns - $realtime);
       end
     end
 
@@ -124,7 +164,7 @@
 
     always @(negedge rx_clk[lane]) begin
       lane_word_t word;
-      word = sender.lane_word(lane, cycle, $realtime + rx_half[lane]);
+      word = sender.lane_word(lane, cycle - first_cycle, $realtime + rx_half[lane]);
       data <= word.data;
       ctl <= {word.start, word.stop, word.count};
       cycle <= cycle + 1;
@@ -178,27 +218,43 @@
   // core and ring clocks
   initial begin
     real edge_ns;
-    wait (clocks_on);
-    edge_ns = $realtime;
     forever begin
-      core_clk = 1'b1;
-      core_rise_ns = $realtime;
-      edge_ns = edge_ns + core_half;
-      #(edge_ns - $realtime);
+      wait (clocks_on);
+      edge_ns = $realtime;
+      while (clocks_on) begin
+        core_clk = ~core_clk;
+        if (core_clk) begin
+          core_rise_ns = $realtime;
+        end
+        if (changes_now(edge_ns, core_half)) begin
+          core_half = core_half_next;
+          edge_ns = change_ns + change_delay[4];
+        end else begin
+          edge_ns = edge_ns + core_half;
+        end
+        #(edge_ns - $realtime);
+      end
       core_clk = 1'b0;
-      edge_ns = edge_ns + core_half;
-      #(edge_ns - $realtime);
     end
   end
 
   initial begin
-    wait (clocks_on);
-    #(1.3);
+    real edge_ns;
     forever begin
-      ring_clk = 1'b1;
-      #(RING_PERIOD / 2.0);
+      wait (clocks_on);
+      edge_ns = $realtime + 1.3;
+      #(edge_ns - $realtime);
+      while (clocks_on) begin
+        ring_clk = ~ring_clk;
+        if (changes_now(edge_ns, ring_half)) begin
+          ring_half = ring_half_next;
+          edge_ns = change_ns + change_delay[5];
+        end else begin
+          edge_ns = edge_ns + ring_half;
+        end
+        #(edge_ns - $realtime);
+      end
       ring_clk = 1'b0;
-      #(RING_PERIOD / 2.0);
     end
   end
 
@@ -222,7 +278,7 @@
     end
     case (ready_mode)
       READY_RANDOM: return ready_random.chance(ready_pct);
-      READY_PULSE: return (core_count % ready_pulse_every) != 0;
+      READY_PULSE: return ((core_count - first_core_count) % ready_pulse_every) != 0;
       default: return 1'b1;
     endcase
   endfunction
@@ -237,26 +293,26 @@
       core_reset_age = 0;
     end
 
-    if (core_reset_age >= 3 && seg_valid !== 1'b0) begin
+    if (check_segments && core_reset_age >= 3 && seg_valid !== 1'b0) begin
       bench_fail("seg_valid is not 0 while the core is in reset");
     end
 
     // A core reset that falls while the core runs clears seg_valid at the
     // first edge that sees the pin low.
-    if (core_low_edges >= 1 && core_was_running && seg_valid !== 1'b0) begin
+    if (check_segments && core_low_edges >= 1 && core_was_running && seg_valid !== 1'b0) begin
       bench_fail($sformatf("seg_valid is %b in core cycle %0d of the core reset", seg_valid, core_low_edges));
     end
-    if (core_run_age >= 3 && ($isunknown(seg_valid) || $isunknown(seg_desc))) begin
+    if (check_segments && core_run_age >= 3 && ($isunknown(seg_valid) || $isunknown(seg_desc))) begin
       bench_fail($sformatf("seg_valid or seg_desc is unknown: %b %h", seg_valid, seg_desc));
     end
-    if (seg_valid === 1'b1 && $isunknown(seg_data)) begin
+    if (check_segments && seg_valid === 1'b1 && $isunknown(seg_data)) begin
       bench_fail($sformatf("seg_data is unknown while seg_valid is 1: %s", show_desc(seg_desc)));
     end
 
     ready = next_ready();
     seg_ready = ready;
 
-    if (!core_rst_n || core_run_age < 3) begin
+    if (!core_rst_n || core_run_age < 3 || !check_segments) begin
       offered = 1'b0;
     end else if (seg_valid === 1'b1) begin
       if (offered && (seg_data !== offered_data || seg_desc !== offered_desc)) begin
@@ -278,10 +334,15 @@
     end
   end
 
+  // Each part of a run has the whole limit.
   task automatic watchdog();
+    int part;
     watchdog_ns = real'(WATCHDOG_CYCLES) * core_period;
-    #(watchdog_ns);
-    bench_fail($sformatf("watchdog: run %s did not finish within %0.0f ns", test_name, watchdog_ns));
+    do begin
+      part = part_count;
+      #(part_start_ns + watchdog_ns - $realtime);
+    end while (part != part_count);
+    bench_fail($sformatf("watchdog: run %s did not finish within %0.0f ns", part_name, watchdog_ns));
   endtask
 
   // utility tasks
@@ -324,6 +385,7 @@
     sender.delay[3] = delay3;
     for (int lane = 0; lane < 4; lane++) begin
       rx_half[lane] = RX_PERIOD / (1.0 + ppm[lane] * 1.0e-6) / 2.0;
+      rx_func_half[lane] = rx_half[lane];
       rx_phase[lane] = real'(random.range(0, 999)) * RX_PERIOD / 1000.0;
     end
     low = 0;
@@ -809,6 +871,52 @@
     u_ring.core_reset(1'b1);
   endtask
 
+  // Every domain is reset as at power-up, after a time in which the block's
+  // state was not defined.
+  task automatic reset_all(input string label);
+    ipk_calendar empty = new();
+    scoreboard.arm($realtime, sender.latest_sent() - 64, label);
+    ring_rst_n = 1'b0;
+    core_rst_n = 1'b0;
+    rx_rst_n = 4'b0000;
+    u_ring.core_reset(1'b0);
+    taken_at_reset = scoreboard.taken;
+    sender.plan_calendar(sender.free_marker(1), empty, 1'b0);
+    check_segments = 1'b1;
+    #(100.0);
+    u_ring.quiet = 1'b0;
+    ring_rst_n = 1'b1;
+    core_rst_n = 1'b1;
+    rx_rst_n = 4'b1111;
+    u_ring.forget();
+    scoreboard.search_started();
+    repeat (3) @(posedge ring_clk);
+    u_ring.core_reset(1'b1);
+  endtask
+
+  // All six clocks take their new periods at one instant, 10 ns on. Each
+  // goes on from a phase of its own, as from another source, and scan_en
+  // and test_mode change at that instant.
+  task automatic change_clocks(input bit shift, input real shift_core_period = SHIFT_PERIOD);
+    real delays [6];
+    change_ns = $realtime + 10.0;
+    for (int lane = 0; lane < 4; lane++) begin
+      rx_half_next[lane] = shift ? SHIFT_PERIOD / 2.0 : rx_func_half[lane];
+      delays[lane] = rx_half_next[lane];
+    end
+    core_half_next = shift ? shift_core_period / 2.0 : core_period / 2.0;
+    ring_half_next = RING_PERIOD / 2.0;
+    delays[4] = core_half_next;
+    delays[5] = ring_half_next;
+    foreach (delays[k]) begin
+      change_delay[k] = delays[k] * real'(random.range(1, 1000)) / 1000.0;
+    end
+    #(change_ns - $realtime);
+    scan_en = shift;
+    test_mode = shift;
+    bench_note($sformatf("clocks to %s", shift ? "shift" : "func"));
+  endtask
+
   task automatic bring_up(input ipk_calendar bank, output longint marker);
     power_up();
     load_shadow(bank);
@@ -856,10 +964,6 @@
     if (scoreboard.taken == 0) begin
       bench_fail("no segment was taken");
     end
-    if (bench_failures == 0) begin
-      $display("BENCH PASS");
-    end
-    $finish;
   endtask
 
   // Latency is seen from the ports: from the rising rx edge that samples
@@ -1911,10 +2015,265 @@
     drain_and_finish();
   endtask
 
+  // Each stall starts some 60 core cycles before marker slot 'target'
+  // reaches the earliest lane and overflows that lane's buffer with the
+  // marker slot waiting in all four buffers. Lock may come back only at the
+  // next marker, the first written after the lost words.
+  task automatic run_stall_marker();
+    real ppm [4];
+    real lane_ppm = real'(random.range(-100, 100));
+    int order [$];
+    int channels [$];
+    longint marker;
+    int relocks_before;
+    int losses = 0;
+    int overflows = 0;
+    int value;
+
+    foreach (ppm[lane]) begin
+      ppm[lane] = lane_ppm;
+    end
+    set_lanes(random.range(0, 5), random.range(0, 5), random.range(0, 5), random.range(0, 5), ppm);
+
+    // Whole words only, so that every slot completes one segment
+    for (int c = 0; c < CHANNELS; c++) begin
+      int length = 8 * random.range(8, 40);
+      sender.stream[c].shape(length, length, 0, 1, 0, 0);
+      channels.push_back(c);
+    end
+    shuffle(channels);
+    for (int s = 0; s < 32; s++) begin
+      order.push_back(channels[s]);
+    end
+    bring_up(sequence_calendar(2, order), marker);
+    core_cycles(500);
+
+    for (int k = 0; k < 4; k++) begin
+      int lane;
+      int lead = random.range(52, 68);
+      int length = random.range(125, 140);
+      longint target;
+      string label;
+
+      // new skew
+      if (k > 0) begin
+        rx_rst_n = 4'b0000;
+        relocks_before = scoreboard.relocks;
+        scoreboard.arm($realtime, sender.latest_sent() - 64, "all lanes reset for a new skew");
+        losses++;
+        for (int l = 0; l < 4; l++) begin
+          sender.delay[l] = random.range(0, 5);
+        end
+        #(80.0);
+        rx_rst_n = 4'b1111;
+        scoreboard.search_started();
+        wait_relock(relocks_before, RELOCK_LIMIT_NS);
+        core_cycles(300);
+        check_high_water(58);
+      end
+
+      lane = earliest_lane();
+      target = sender.next_marker(sender.last_sent[lane] + 100);
+      wait_lane_slot(lane, target - longint'(real'(lead) * core_period / RX_PERIOD));
+      relocks_before = scoreboard.relocks;
+      ready_low_left = length;
+      label = $sformatf("seg_ready low for %0d cycles from %0d cycles before marker slot %0d, skew %0d %0d %0d %0d",
+        length, lead, target, sender.delay[0], sender.delay[1], sender.delay[2], sender.delay[3]);
+      scoreboard.arm($realtime, sender.latest_sent() - 64, label);
+      losses++;
+      wait_relock(relocks_before, RELOCK_LIMIT_NS);
+      if (scoreboard.lock_marker[$] != target + MARKER_PERIOD) begin
+        bench_fail($sformatf("%s: lock at marker slot %0d, expected %0d, the first marker after the lost words",
+          label, scoreboard.lock_marker[$], target + MARKER_PERIOD));
+      end
+      check_high_water(64, 64);
+      check_counter(COUNT_LOCK_LOSS, losses, losses, "lock losses");
+      counter(COUNT_OVERFLOW, value);
+      bench_note($sformatf("overflow cycles %0d", value));
+      if (value <= overflows) begin
+        bench_fail($sformatf("%s: overflow counter %0d, no more than before", label, value));
+      end
+      overflows = value;
+      core_cycles(500);
+    end
+    check_counter(COUNT_LOCK_LOSS, losses, losses, "lock losses");
+    drain_and_finish();
+  endtask
+
+  // Shift mode from power-up. The core runs 100 ppm slower than the lanes,
+  // so now and then two lane edges fall between two core edges. Ahead of
+  // another test we stop with the clocks back in func, and the reset of
+  // that test's power-up follows.
+  task automatic run_shift_clocks(input bit ahead);
+    real ppm [4] = '{0.0, 0.0, 0.0, 0.0};
+    int order [$];
+    ipk_calendar bank;
+    longint marker;
+
+    set_lanes(random.range(0, 24), random.range(0, 24), random.range(0, 24), random.range(0, 24), ppm);
+    shape_all(64, 1500, 10, 2, 5, 5);
+    for (int s = 0; s < 16; s++) begin
+      order.push_back(random.range(0, 63));
+    end
+    bank = random_calendar(order, 10);
+
+    foreach (rx_half[lane]) begin
+      rx_half[lane] = SHIFT_PERIOD / 2.0;
+    end
+    core_half = SHIFT_PERIOD * (1.0 + 100.0e-6) / 2.0;
+    scan_en = 1'b1;
+    test_mode = 1'b1;
+    check_segments = 1'b0;
+    u_ring.quiet = 1'b1;
+    power_up();
+    #(60000.0);
+
+    change_clocks(1'b0);
+    if (ahead) begin
+      return;
+    end
+    reset_all("reset after shift");
+    load_shadow(bank);
+    wait_locked(40);
+    swap_to(bank, 1'b0, marker);
+    core_cycles(4000);
+    check_counter(COUNT_LOCK_LOSS, 0, 0, "lock losses");
+    check_counter(COUNT_OVERFLOW, 0, 0, "overflow cycles");
+    check_high_water(58);
+    drain_and_finish();
+  endtask
+
+  task automatic run_mode_changes();
+    real ppm [4];
+    int order [$];
+    ipk_calendar bank;
+    longint marker;
+
+    foreach (ppm[lane]) begin
+      ppm[lane] = real'(random.range(-100, 100));
+    end
+    set_lanes(random.range(0, 24), random.range(0, 24), random.range(0, 24), random.range(0, 24), ppm);
+    shape_all(64, 1500, 10, 2, 5, 5);
+    for (int s = 0; s < 16; s++) begin
+      order.push_back(random.range(0, 63));
+    end
+    bank = random_calendar(order, 10);
+    power_up();
+    wait_locked(40);
+    core_cycles(random.range(100, 1000));
+
+    // func and shift, three times each
+    check_segments = 1'b0;
+    u_ring.quiet = 1'b1;
+    for (int k = 0; k < 6; k++) begin
+      change_clocks(k % 2 == 0);
+      #(real'(random.range(1000, 3000)));
+    end
+
+    reset_all("reset after the mode changes");
+    load_shadow(bank);
+    wait_locked(40);
+    swap_to(bank, 1'b0, marker);
+    core_cycles(4000);
+    check_counter(COUNT_LOCK_LOSS, 0, 0, "lock losses");
+    check_counter(COUNT_OVERFLOW, 0, 0, "overflow cycles");
+    check_high_water(58);
+    drain_and_finish();
+  endtask
+
+  task automatic run_test(input string name, input bit ahead);
+    case (name)
+      "workload": run_workload();
+      "lock": run_lock();
+      "ready": run_ready();
+      "reset_lane": run_reset_lane();
+      "reset_core": run_reset_core();
+      "reset_ring": run_reset_ring();
+      "calendar": run_calendar();
+      "markers": run_markers();
+      "recur": run_recur();
+      "directed": run_directed();
+      "overflow": run_overflow();
+      "lostlock": run_lostlock();
+      "stall_marker": run_stall_marker();
+      "shift_clocks": run_shift_clocks(ahead);
+      "mode_changes": run_mode_changes();
+      default: bench_fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
+  // Tests of +first and +then, each NAME or NAME:SEED, split by commas. A
+  // test without a seed takes the run's own.
+  function automatic void add_parts(input string list, input bit ahead);
+    string item = "";
+    for (int k = 0; k <= list.len(); k++) begin
+      if (k < list.len() && list.substr(k, k) != ",") begin
+        item = {item, list.substr(k, k)};
+        continue;
+      end
+      if (item.len() > 0) begin
+        int colon = -1;
+        for (int c = 0; c < item.len(); c++) begin
+          if (item.substr(c, c) == ":") begin
+            colon = c;
+          end
+        end
+        part_names.push_back((colon < 0) ? item : item.substr(0, colon - 1));
+        part_seeds.push_back((colon < 0) ? seed : longint'(item.substr(colon + 1, item.len() - 1).atoi()));
+        part_ahead.push_back(ahead);
+      end
+      item = "";
+    end
+  endfunction
+
+  // stimulus and checking of one part
+  function automatic void start_part(input string name, input longint part_seed);
+    part_name = name;
+    part_count++;
+    part_start_ns = $realtime;
+    random = new(64'(part_seed) * 64'd7919 + 64'd17);
+    ready_random = new(64'(part_seed) * 64'd104729 + 64'd5);
+    sender = new(64'(part_seed) * 64'd15485863 + 64'd3);
+    scoreboard = new(sender);
+  endfunction
+
+  // Between parts every domain is reset with the clocks running, then the
+  // clocks stop and the bench goes back to its state before power-up. The
+  // next part's power-up starts them again.
+  task automatic stop_part();
+    ring_rst_n = 1'b0;
+    core_rst_n = 1'b0;
+    rx_rst_n = 4'b0000;
+    u_ring.core_reset(1'b0);
+    check_segments = 1'b1;
+    #(100.0);
+    u_ring.quiet = 1'b0;
+    clocks_on = 1'b0;
+    #(20.0);
+    u_ring.forget();
+    u_ring.delay_min = 1000;
+    u_ring.delay_max = 0;
+    scan_en = 1'b0;
+    test_mode = 1'b0;
+    change_ns = 1.0e15;
+    core_half = core_period / 2.0;
+    ring_half = RING_PERIOD / 2.0;
+    ready_mode = READY_HIGH;
+    ready_pct = 100;
+    ready_pulse_every = 4;
+    ready_low_left = 0;
+    late_reset = 4'b0000;
+    taken_at_reset = 0;
+    first_core_count = core_count;
+  endtask
+
   // run selection
+  // The run's own test can have others ahead of it (+first) and after it
+  // (+then). Of shift_clocks only the shift itself runs ahead.
   initial begin
     int value;
     real period_ns;
+    string list;
     if ($value$plusargs("period_ns=%f", period_ns)) begin
       if (period_ns < 0.5 || period_ns > 2.0) begin
         bench_fail($sformatf("core period %0.5f ns is outside 0.5 to 2.0 ns", period_ns));
@@ -1929,26 +2288,30 @@
     if ($value$plusargs("seed=%d", value)) begin
       seed = value;
     end
-    random = new(64'(seed) * 64'd7919 + 64'd17);
-    ready_random = new(64'(seed) * 64'd104729 + 64'd5);
-    sender = new(64'(seed) * 64'd15485863 + 64'd3);
-    scoreboard = new(sender);
+    if ($value$plusargs("first=%s", list)) begin
+      add_parts(list, 1'b1);
+    end
+    part_names.push_back(test_name);
+    part_seeds.push_back(seed);
+    part_ahead.push_back(1'b0);
+    if ($value$plusargs("then=%s", list)) begin
+      add_parts(list, 1'b0);
+    end
     bench_note($sformatf("run %s, seed %0d, core period %0.5f ns", test_name, seed, core_period));
-    case (test_name)
-      "workload": run_workload();
-      "lock": run_lock();
-      "ready": run_ready();
-      "reset_lane": run_reset_lane();
-      "reset_core": run_reset_core();
-      "reset_ring": run_reset_ring();
-      "calendar": run_calendar();
-      "markers": run_markers();
-      "recur": run_recur();
-      "directed": run_directed();
-      "overflow": run_overflow();
-      "lostlock": run_lostlock();
-      default: bench_fail($sformatf("unknown test %s", test_name));
-    endcase
+    foreach (part_names[k]) begin
+      if (k > 0) begin
+        stop_part();
+      end
+      start_part(part_names[k], part_seeds[k]);
+      if (part_names.size() > 1) begin
+        bench_note($sformatf("part %0d of %0d: %s, seed %0d", k + 1, part_names.size(), part_names[k], part_seeds[k]));
+      end
+      run_test(part_names[k], part_ahead[k]);
+    end
+    if (bench_failures == 0) begin
+      $display("BENCH PASS");
+    end
+    $finish;
   end
 
 endmodule
--- a/tb/ipk_ring_master.sv
+++ b/tb/ipk_ring_master.sv
@@ -59,26 +59,33 @@
     end
   end
 
+  // While the scan chains may shift, the node's outputs carry scan data, so
+  // the bench sets quiet and the monitor takes no frame and checks nothing.
+  bit   quiet = 1'b0;
+  logic out_valid;
+
+  assign out_valid = quiet ? 1'b0 : ring_out_valid;
+
   // Monitor. A reset that falls while the node runs clears ring_out_valid
   // at the first edge that sees the pin low; at power-up the synchronizer
   // itself needs one more edge.
   always @(negedge ring_clk) begin
     if (reset_edges >= 2 || (reset_edges == 1 && was_running)) begin
-      if (ring_out_valid !== 1'b0) begin
-        bench_fail($sformatf("ring_out_valid is %b in ring cycle %0d of the ring reset", ring_out_valid, reset_edges));
+      if (out_valid !== 1'b0) begin
+        bench_fail($sformatf("ring_out_valid is %b in ring cycle %0d of the ring reset", out_valid, reset_edges));
       end
     end
-    if (run_edges >= 3 && $isunknown(ring_out_valid)) begin
+    if (run_edges >= 3 && $isunknown(out_valid)) begin
       bench_fail("ring_out_valid is unknown");
     end
-    if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) begin
+    if (out_valid === 1'b1 && $isunknown(ring_out_data)) begin
       bench_fail("ring_out_data is unknown while ring_out_valid is 1");
     end
-    if (ring_out_valid === 1'b1 && !listening) begin
+    if (out_valid === 1'b1 && !listening) begin
       bench_fail($sformatf("ring_out_valid is 1 (data %02h) while no frame can be on its way", ring_out_data));
     end
 
-    if (ring_out_valid === 1'b1) begin
+    if (out_valid === 1'b1) begin
       if (partial_length == 0) begin
         partial_edge = edges;
       end
