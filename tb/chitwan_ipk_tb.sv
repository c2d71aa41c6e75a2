// Top-level testbench of chitwan_ipk
module chitwan_ipk_tb;

  import ipk_pkg::*;
  import ipk_ref_pkg::*;
  import ipk_tb_pkg::*;

  // The core period comes from +period_ns, which the sign-off adds to every
  // run, so the same runs serve each speed grade of the core clock.
  localparam real CORE_PERIOD_DEFAULT = 0.88888;
  // Lane clocks are set in ppm from the nominal 830.08 MHz, so that
  // +100 ppm gives the 1.20458 ns period that timing uses.
  localparam real RX_PERIOD = 1.20470;
  localparam real RING_PERIOD = 4.0;

  // watchdog, 200 us at 1.125 GHz
  localparam longint WATCHDOG_CYCLES = 225000;

  // Relock comes from markers on the lanes, so its limit is lane time.
  localparam real RELOCK_LIMIT_NS = 4000.0;

  // status bits
  localparam int STATUS_PENDING = 0;
  localparam int STATUS_LOCKED = 1;
  localparam int STATUS_REJECTED = 2;

  // counters
  localparam int COUNT_SEGMENTS = 0;
  localparam int COUNT_LOCK_LOSS = 1;
  localparam int COUNT_OVERFLOW = 2;
  localparam int COUNT_REJECTED = 3;

  // ready patterns
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_PULSE = 2;

  // ports
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic [3:0]   rx_clk = 4'd0;
  logic [3:0]   rx_rst_n = 4'b1111;
  logic         seg_valid;
  logic [255:0] seg_data;
  logic [23:0]  seg_desc;
  logic         seg_ready = 1'b0;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b1;
  logic [7:0]   ring_in_data;
  logic         ring_in_valid;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = 16'd0;
  logic [15:0]  scan_out;

  // run set-up
  string         test_name = "workload";
  longint        seed = 1;
  bit            clocks_on = 1'b0;
  real           rx_half [4] = '{0.6, 0.6, 0.6, 0.6};
  real           rx_phase [4] = '{0.0, 0.0, 0.0, 0.0};
  real           core_period = CORE_PERIOD_DEFAULT;
  real           core_half = CORE_PERIOD_DEFAULT / 2.0;
  real           watchdog_ns = 0.0;
  ipk_sender     sender;
  ipk_scoreboard scoreboard;
  ipk_random        random;
  ipk_random        ready_random;

  // sink
  int           ready_mode = READY_HIGH;
  int           ready_pct = 100;
  int           ready_pulse_every = 4;
  int           ready_low_left = 0;
  longint       core_count = 0;
  bit           offered = 1'b0;
  real          offered_ns = 0.0;
  logic [255:0] offered_data = '0;
  logic [23:0]  offered_desc = '0;
  int           core_reset_age = 0;
  int           core_run_age = 0;
  int           core_low_edges = 0;
  bit           core_was_running = 1'b0;
  longint       taken_at_reset = 0;
  real          core_rise_ns = 0.0;
  logic [3:0]   late_reset = 4'b0000;

  // lanes
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [63:0] data = 64'd0;
    logic [4:0]  ctl = 5'b11000;
    longint      cycle = 0;

    initial begin
      real edge_ns;
      wait (clocks_on);
      edge_ns = $realtime + rx_phase[lane];
      #(edge_ns - $realtime);
      forever begin
        rx_clk[lane] = 1'b1;
        edge_ns = edge_ns + rx_half[lane];
        #(edge_ns - $realtime);
        rx_clk[lane] = 1'b0;
        edge_ns = edge_ns + rx_half[lane];
        #(edge_ns - $realtime);
      end
    end

    // A requested reset is asserted just after a rising edge that comes
    // shortly before a core edge.
    always @(posedge rx_clk[lane]) begin
      real to_core_edge;
      if (late_reset[lane]) begin
        #(0.1);
        to_core_edge = core_rise_ns + core_period - $realtime;
        if (to_core_edge >= 0.05 && to_core_edge <= 0.25) begin
          rx_rst_n[lane] = 1'b0;
          late_reset[lane] = 1'b0;
        end
      end
    end

    always @(negedge rx_clk[lane]) begin
      lane_word_t word;
      word = sender.lane_word(lane, cycle, $realtime + rx_half[lane]);
      data <= word.data;
      ctl <= {word.start, word.stop, word.count};
      cycle <= cycle + 1;
    end
  end

  chitwan_ipk dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rx_clk0        (rx_clk[0]),
    .rx_clk1        (rx_clk[1]),
    .rx_clk2        (rx_clk[2]),
    .rx_clk3        (rx_clk[3]),
    .rx_rst_n0      (rx_rst_n[0]),
    .rx_rst_n1      (rx_rst_n[1]),
    .rx_rst_n2      (rx_rst_n[2]),
    .rx_rst_n3      (rx_rst_n[3]),
    .rx_data0       (g_lane[0].data),
    .rx_data1       (g_lane[1].data),
    .rx_data2       (g_lane[2].data),
    .rx_data3       (g_lane[3].data),
    .rx_ctl0        (g_lane[0].ctl),
    .rx_ctl1        (g_lane[1].ctl),
    .rx_ctl2        (g_lane[2].ctl),
    .rx_ctl3        (g_lane[3].ctl),
    .seg_valid      (seg_valid),
    .seg_data       (seg_data),
    .seg_desc       (seg_desc),
    .seg_ready      (seg_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  ipk_ring_master u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  // core and ring clocks
  initial begin
    real edge_ns;
    wait (clocks_on);
    edge_ns = $realtime;
    forever begin
      core_clk = 1'b1;
      core_rise_ns = $realtime;
      edge_ns = edge_ns + core_half;
      #(edge_ns - $realtime);
      core_clk = 1'b0;
      edge_ns = edge_ns + core_half;
      #(edge_ns - $realtime);
    end
  end

  initial begin
    wait (clocks_on);
    #(1.3);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  always @(posedge core_clk) begin
    core_count <= core_count + 1;
    if (!core_rst_n) begin
      core_low_edges <= core_low_edges + 1;
      core_was_running <= core_was_running || core_run_age >= 4;
    end else begin
      core_low_edges <= 0;
      core_was_running <= 1'b0;
    end
  end

  // Segment sink. Outputs are sampled and seg_ready is driven at the falling
  // edge, so a segment counts as taken at the next rising edge.
  function automatic bit next_ready();
    if (ready_low_left > 0) begin
      ready_low_left--;
      return 1'b0;
    end
    case (ready_mode)
      READY_RANDOM: return ready_random.chance(ready_pct);
      READY_PULSE: return (core_count % ready_pulse_every) != 0;
      default: return 1'b1;
    endcase
  endfunction

  always @(negedge core_clk) begin
    bit ready;
    if (!core_rst_n) begin
      core_reset_age = core_reset_age + 1;
      core_run_age = 0;
    end else begin
      core_run_age = core_run_age + 1;
      core_reset_age = 0;
    end

    if (core_reset_age >= 3 && seg_valid !== 1'b0) begin
      bench_fail("seg_valid is not 0 while the core is in reset");
    end

    // A core reset that falls while the core runs clears seg_valid at the
    // first edge that sees the pin low.
    if (core_low_edges >= 1 && core_was_running && seg_valid !== 1'b0) begin
      bench_fail($sformatf("seg_valid is %b in core cycle %0d of the core reset", seg_valid, core_low_edges));
    end
    if (core_run_age >= 3 && ($isunknown(seg_valid) || $isunknown(seg_desc))) begin
      bench_fail($sformatf("seg_valid or seg_desc is unknown: %b %h", seg_valid, seg_desc));
    end
    if (seg_valid === 1'b1 && $isunknown(seg_data)) begin
      bench_fail($sformatf("seg_data is unknown while seg_valid is 1: %s", show_desc(seg_desc)));
    end

    ready = next_ready();
    seg_ready = ready;

    if (!core_rst_n || core_run_age < 3) begin
      offered = 1'b0;
    end else if (seg_valid === 1'b1) begin
      if (offered && (seg_data !== offered_data || seg_desc !== offered_desc)) begin
        bench_fail($sformatf("offered segment changed before it was taken: %s became %s",
          show_desc(offered_desc), show_desc(seg_desc)));
      end
      if (!offered) begin
        offered = 1'b1;
        offered_ns = $realtime - core_half;
        offered_data = seg_data;
        offered_desc = seg_desc;
      end
      if (ready) begin
        scoreboard.receive(seg_data, seg_desc, $realtime + core_half, offered_ns);
        offered = 1'b0;
      end
    end else if (offered) begin
      bench_fail($sformatf("offered segment withdrawn before it was taken: %s", show_desc(offered_desc)));
    end
  end

  task automatic watchdog();
    watchdog_ns = real'(WATCHDOG_CYCLES) * core_period;
    #(watchdog_ns);
    bench_fail($sformatf("watchdog: run %s did not finish within %0.0f ns", test_name, watchdog_ns));
  endtask

  // utility tasks

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // slot sent on every lane
  task automatic wait_slot(input longint index);
    while (sender.latest_sent() < index) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_lane_slot(input int lane, input longint index);
    while (sender.last_sent[lane] < index) begin
      @(posedge rx_clk[lane]);
    end
  endtask

  function automatic int earliest_lane();
    int lane = 0;
    for (int l = 1; l < 4; l++) begin
      if (sender.delay[l] < sender.delay[lane]) begin
        lane = l;
      end
    end
    return lane;
  endfunction

  // The phases are ordered so that the skew in time stays within the
  // largest difference of the delays in words.
  task automatic set_lanes(input int delay0, input int delay1, input int delay2, input int delay3, input real ppm [4]);
    int low;
    int high;
    sender.delay[0] = delay0;
    sender.delay[1] = delay1;
    sender.delay[2] = delay2;
    sender.delay[3] = delay3;
    for (int lane = 0; lane < 4; lane++) begin
      rx_half[lane] = RX_PERIOD / (1.0 + ppm[lane] * 1.0e-6) / 2.0;
      rx_phase[lane] = real'(random.range(0, 999)) * RX_PERIOD / 1000.0;
    end
    low = 0;
    high = 0;
    for (int lane = 1; lane < 4; lane++) begin
      if (sender.delay[lane] < sender.delay[low]) begin
        low = lane;
      end
      if (sender.delay[lane] > sender.delay[high]) begin
        high = lane;
      end
    end
    if (rx_phase[high] > rx_phase[low]) begin
      real keep = rx_phase[high];
      rx_phase[high] = rx_phase[low];
      rx_phase[low] = keep;
    end
  endtask

  // Each lane's reset is asserted where its write pointer clears a core
  // cycle after the read pointer, so that a fill that is not held at zero
  // in reset shows the old write pointer for that cycle.
  task automatic reset_lanes_late();
    late_reset = 4'b1111;
    wait (late_reset == 4'b0000);
  endtask

  function automatic void split_all(int percent);
    for (int c = 0; c < CHANNELS; c++) begin
      sender.stream[c].set_split(percent);
    end
  endfunction

  // data words of the given byte counts
  function automatic void push_words(ref entry_t script [$], input int counts [$], input bit start, input bit stop);
    foreach (counts[k]) begin
      entry_t entry;
      entry.kind = ENTRY_DATA;
      entry.word.data = random.next64();
      entry.word.start = start && k == 0;
      entry.word.stop = stop && k == counts.size() - 1;
      entry.word.count = (counts[k] == 8) ? 3'd0 : 3'(counts[k]);
      script.push_back(entry);
    end
  endfunction

  function automatic void push_entry(ref entry_t script [$], input logic [1:0] kind);
    entry_t entry = '0;
    entry.kind = kind;
    script.push_back(entry);
  endfunction

  function automatic void shape_all(int len_min, int len_max, int gap_pct, int gap_max, int idle_pct, int partial_pct);
    for (int c = 0; c < CHANNELS; c++) begin
      sender.stream[c].shape(len_min, len_max, gap_pct, gap_max, idle_pct, partial_pct);
    end
  endfunction

  // Calendar from a slot order. The order repeats over the whole level-2
  // depth, so data slot k of a period goes to order[k % size] at any depth
  // that the order's length divides.
  function automatic ipk_calendar sequence_calendar(int groups, int order [$]);
    ipk_calendar bank = new();
    for (int i = 0; i < L1_ENTRIES; i++) begin
      bank.l1[i] = i % groups;
    end
    for (int s = 0; s < groups * CAL_L2_DEPTH; s++) begin
      int chan = order[s % order.size()];
      if (chan >= 0) begin
        bank.set_entry(s % groups, s / groups, chan);
      end
    end
    return bank;
  endfunction

  // Random calendar over a list of channels. Level 1 names a random set
  // of groups in random order, and every level-2 entry of those groups is
  // drawn afresh, so that each index and pointer bit changes the channel
  // order. One entry of each named group is left invalid, every channel of
  // the list gets an entry, and the rest are drawn from the list or left
  // invalid. Negative list entries are ignored. The number of groups is
  // kept small because each one costs a level-2 table of ring writes.
  function automatic ipk_calendar random_calendar(int channels [$], int invalid_pct, int group_count = 3);
    ipk_calendar bank = new();
    int entries [$];
    int pool [$];
    int groups [$];
    bit used [GROUPS];
    bit has_invalid [GROUPS];
    int placed = 0;
    foreach (channels[k]) begin
      if (channels[k] >= 0) begin
        pool.push_back(channels[k]);
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      groups.push_back(g);
      used[g] = 1'b0;
      has_invalid[g] = 1'b0;
    end
    shuffle(groups);
    for (int i = 0; i < L1_ENTRIES; i++) begin
      bank.l1[i] = (i < group_count) ? groups[i] : groups[random.range(0, group_count - 1)];
      used[bank.l1[i]] = 1'b1;
    end
    for (int g = 0; g < GROUPS; g++) begin
      if (used[g]) begin
        for (int e = 0; e < CAL_L2_DEPTH; e++) begin
          entries.push_back(g * CAL_L2_DEPTH + e);
        end
      end
    end
    shuffle(entries);
    foreach (entries[k]) begin
      int group = entries[k] / CAL_L2_DEPTH;
      int entry = entries[k] % CAL_L2_DEPTH;
      if (!has_invalid[group]) begin
        has_invalid[group] = 1'b1;
      end else if (placed < pool.size()) begin
        bank.set_entry(group, entry, pool[placed]);
        placed++;
      end else if (!random.chance(invalid_pct)) begin
        bank.set_entry(group, entry, pool[random.range(0, pool.size() - 1)]);
      end
    end
    return bank;
  endfunction

  function automatic void shuffle(ref int values [$]);
    for (int k = values.size() - 1; k > 0; k--) begin
      int j = random.range(0, k);
      int keep = values[k];
      values[k] = values[j];
      values[j] = keep;
    end
  endfunction

  // status, with the rejected-write flag checked
  task automatic status(output logic [7:0] value);
    u_ring.read(12'h200, value);
    if (u_ring.core_running && value[STATUS_REJECTED] != u_ring.rejected_flag) begin
      bench_fail($sformatf("status 0x%02h: rejected-write flag %0b, expected %0b after %0d rejected writes",
        value, value[STATUS_REJECTED], u_ring.rejected_flag, u_ring.rejected_writes));
    end
  endtask

  // A channel that no valid entry of the group holds
  function automatic int spare_channel(ipk_calendar bank, int group);
    bit held [CHANNELS];
    for (int c = 0; c < CHANNELS; c++) begin
      held[c] = 1'b0;
    end
    for (int e = 0; e < CAL_L2_DEPTH; e++) begin
      if (bank.l2_valid[group][e]) begin
        held[bank.l2_chan[group][e]] = 1'b1;
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (!held[c]) begin
        return c;
      end
    end
    return 0;
  endfunction

  // Table writes go in random order, with the invalid level-2 entries of
  // every group last and carrying a channel that the group does not hold.
  // A row that wrongly takes the writes of other rows then ends up invalid
  // or with a foreign channel, where a fixed order would let the last
  // write hide it.
  task automatic load_shadow(input ipk_calendar bank);
    int addresses [$];
    int invalid [$];
    for (int i = 0; i < L1_ENTRIES; i++) begin
      addresses.push_back(i);
    end
    for (int g = 0; g < GROUPS; g++) begin
      if (bank.group_used(g)) begin
        for (int e = 0; e < CAL_L2_DEPTH; e++) begin
          if (bank.l2_valid[g][e]) begin
            addresses.push_back(12'h100 + 32 * g + e);
          end else begin
            invalid.push_back(12'h100 + 32 * g + e);
          end
        end
      end
    end
    shuffle(addresses);
    shuffle(invalid);
    foreach (addresses[k]) begin
      int address = addresses[k];
      if (address < L1_ENTRIES) begin
        u_ring.write(address, 8'(bank.l1[address]));
      end else begin
        int group = (address - 12'h100) / 32;
        int entry = address % 32;
        u_ring.write(address, {2'b01, 6'(bank.l2_chan[group][entry])});
      end
    end
    foreach (invalid[k]) begin
      int group = (invalid[k] - 12'h100) / 32;
      u_ring.write(invalid[k], {2'b00, 6'(spare_channel(bank, group))});
    end
  endtask

  // The invalid row of each group was written last in the load, so writes
  // that it wrongly took from other rows never showed. Here it takes the
  // channel of the group's next valid row, and that row is then written
  // invalid. A row that takes the writes of other rows ends up invalid or
  // with the spare channel, like the other rows of a load.
  task automatic move_invalid_rows(input ipk_calendar bank, output ipk_calendar moved);
    string rows = "";
    moved = bank.copy();
    for (int g = 0; g < GROUPS; g++) begin
      int row = -1;
      int next = -1;
      if (!bank.group_used(g)) begin
        continue;
      end
      for (int e = 0; e < CAL_L2_DEPTH && row < 0; e++) begin
        if (!bank.l2_valid[g][e]) begin
          row = e;
        end
      end
      for (int k = 1; k < CAL_L2_DEPTH && row >= 0 && next < 0; k++) begin
        if (bank.l2_valid[g][(row + k) % CAL_L2_DEPTH]) begin
          next = (row + k) % CAL_L2_DEPTH;
        end
      end
      if (next < 0) begin
        continue;
      end
      moved.set_entry(g, row, bank.l2_chan[g][next]);
      moved.l2_valid[g][next] = 1'b0;
      u_ring.write(12'h100 + 32 * g + row, {2'b01, 6'(moved.l2_chan[g][row])});
      u_ring.write(12'h100 + 32 * g + next, {2'b00, 6'(spare_channel(moved, g))});
      rows = {rows, $sformatf(" %0d:%0d>%0d", g, row, next)};
    end
    bench_note($sformatf("invalid level-2 rows made valid, group:row>new invalid row:%s", rows));
  endtask

  task automatic wait_locked(input int polls);
    logic [7:0] value;
    for (int k = 0; k < polls; k++) begin
      status(value);
      if (value[STATUS_LOCKED]) begin
        return;
      end
    end
    bench_fail($sformatf("no lock after %0d status reads", polls));
  endtask

  // swap request
  task automatic request_swap(output longint marker);
    logic [7:0] value;
    u_ring.write(12'h200, 8'h01);
    status(value);
    if (!value[STATUS_PENDING]) begin
      bench_fail($sformatf("status 0x%02h: swap not pending after the request", value));
    end
    marker = sender.free_marker(8);
  endtask

  task automatic finish_swap(input longint marker);
    logic [7:0] value;
    wait_slot(marker + 64);
    status(value);
    if (value[STATUS_PENDING]) begin
      bench_fail($sformatf("status 0x%02h: swap still pending after flagged marker slot %0d", value, marker));
    end
  endtask

  // Channels that the new calendar drops stop after their current packet,
  // so that none is left with bytes of a new packet behind a packet end.
  function automatic int drain_periods(ipk_calendar next, ref int drained [$]);
    int periods = 0;
    int channels [$];
    sender.calendar.period(channels);
    for (int c = 0; c < CHANNELS; c++) begin
      int share = 0;
      foreach (channels[s]) begin
        if (channels[s] == c) begin
          share++;
        end
      end
      if (share > 0 && !next.holds(c)) begin
        int needed = (sender.stream[c].len_max * 3 / 2) / 32 + 4;
        int count = (needed + share - 1) / share + 1;
        sender.plan_mode(sender.generated, c, MODE_DRAIN);
        drained.push_back(c);
        if (count > periods) begin
          periods = count;
        end
      end
    end
    return periods;
  endfunction

  // sender side of a swap
  function automatic longint plan_swap(ipk_calendar bank);
    int drained [$];
    int periods = drain_periods(bank, drained);
    longint marker = sender.free_marker(8 + periods * MARKER_PERIOD);
    foreach (drained[k]) begin
      sender.plan_mode(marker, drained[k], MODE_AUTO);
    end
    sender.plan_calendar(marker, bank.copy(), 1'b1);
    sender.plan_flag(marker, 4'b1111);
    return marker;
  endfunction

  task automatic swap_to(input ipk_calendar bank, input bit load, output longint marker);
    if (load) begin
      load_shadow(bank);
    end
    request_swap(marker);
    marker = plan_swap(bank);
    finish_swap(marker);
    bench_note($sformatf("calendar swap at marker slot %0d", marker));
  endtask

  task automatic counter(input int k, output int value);
    u_ring.read_counter(k, value);
  endtask

  // The bounds count events, which the register shows stopped at its limit.
  task automatic check_counter(input int k, input longint low, input longint high, input string what);
    int value;
    int least = counter_value(low);
    int most = counter_value(high);
    counter(k, value);
    if (value < least || value > most) begin
      bench_fail($sformatf("counter %0d (%s) is %0d, expected %0d to %0d", k, what, value, least, most));
    end
    bench_note($sformatf("counter %0d (%s) = %0d", k, what, value));
  endtask

  // segment counter against the sink
  task automatic check_segment_counter();
    longint taken_before = scoreboard.taken - taken_at_reset;
    longint taken_after;
    int value;
    counter(COUNT_SEGMENTS, value);
    taken_after = scoreboard.taken - taken_at_reset;
    if (value < counter_value(taken_before) || value > counter_value(taken_after)) begin
      bench_fail($sformatf("segment counter %0d, the testbench took %0d to %0d segments since the core reset",
        value, taken_before, taken_after));
    end
  endtask

  task automatic check_high_water(input int limit, input int floor = 0);
    logic [7:0] value;
    logic [7:0] upper;
    u_ring.read(12'h218, value);
    u_ring.read(12'h219, upper);
    bench_note($sformatf("elastic buffer high-water mark %0d", value));
    if (value > limit || value < floor) begin
      bench_fail($sformatf("elastic buffer high-water mark %0d, expected %0d to %0d", value, floor, limit));
    end
    if (upper != 8'd0) begin
      bench_fail($sformatf("0x219 reads 0x%02h, expected 0", upper));
    end
  endtask

  // The read of 0x218 clears the mark, which then starts again from the
  // fill of the moment. With equal lane rates the earliest lane holds at
  // least the skew, less the words still in the pointer synchronizer.
  task automatic check_high_water_restart(input int skew);
    logic [7:0] first;
    logic [7:0] second;
    u_ring.read(12'h218, first);
    u_ring.read(12'h218, second);
    bench_note($sformatf("high-water mark %0d, read again at once %0d, skew %0d words", first, second, skew));
    if (int'(second) < skew - 4 || second > 58) begin
      bench_fail($sformatf("high-water mark %0d right after it was read, expected %0d to 58", second, skew - 4));
    end
  endtask

  // Every stream stops after its packet, and the run waits until no
  // segment is due and none has come for 1000 core cycles.
  task automatic quiesce();
    int quiet = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      sender.plan_mode(sender.generated, c, MODE_DRAIN);
    end
    for (int k = 0; k < 30 && quiet < 2; k++) begin
      longint last_taken = scoreboard.taken;
      core_cycles(500);
      if (scoreboard.taken == last_taken && scoreboard.due() == 0 && !offered) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
    if (quiet < 2) begin
      bench_fail($sformatf("traffic did not stop, %0d segments still due", scoreboard.due()));
    end
  endtask

  function automatic void resume();
    for (int c = 0; c < CHANNELS; c++) begin
      sender.plan_mode(sender.generated, c, MODE_AUTO);
    end
  endfunction

  // With no traffic, the segment counter equals the segments taken since
  // the core reset.
  task automatic check_counters_exact();
    int value;
    longint since = scoreboard.taken - taken_at_reset;
    counter(COUNT_SEGMENTS, value);
    if (value != counter_value(since)) begin
      bench_fail($sformatf("segment counter %0d, the testbench took %0d segments since the core reset", value, since));
    end
    check_counter(COUNT_REJECTED, u_ring.rejected_writes, u_ring.rejected_writes, "rejected writes");
  endtask

  // The high byte of a counter comes from the copy made by the low-byte
  // read, so traffic between the two reads must not change it.
  task automatic check_holding_register();
    logic [7:0] low;
    logic [7:0] high;
    longint since;
    longint target;
    int expected;
    quiesce();
    since = scoreboard.taken - taken_at_reset;
    expected = counter_value(since);
    u_ring.read(12'h210, low);
    if (low != 8'(expected)) begin
      bench_fail($sformatf("segment counter low byte 0x%02h, expected 0x%02h", low, 8'(expected)));
    end
    resume();
    target = scoreboard.taken + 300;
    while (scoreboard.taken < target) begin
      core_cycles(50);
    end
    u_ring.read(12'h211, high);
    bench_note($sformatf("segment counter read as 0x%02h%02h while %0d segments were taken since the core reset",
      high, low, scoreboard.taken - taken_at_reset));
    if (high != 8'(expected >> 8)) begin
      bench_fail($sformatf("segment counter high byte 0x%02h, expected 0x%02h held by the low-byte read", high, 8'(expected >> 8)));
    end
  endtask

  // Segment counter at its limit
  // Of the four counters only this one can reach 0xFFFF within a run, at
  // one segment per slot, so the traffic goes on until 2000 segments past
  // that. Every read is held to the count since the core reset, stopped at
  // 0xFFFF, which shows a counter that wraps or stops short.
  task automatic run_to_segment_limit();
    logic [7:0] value;
    while (scoreboard.taken - taken_at_reset < longint'(COUNTER_MAX) + 2000) begin
      core_cycles(2000);
      check_segment_counter();
    end
    check_counter(COUNT_SEGMENTS, COUNTER_MAX, COUNTER_MAX, "segments, past the limit");
    check_holding_register();

    // rejected write with counter 0 at its limit
    u_ring.write(12'h300, 8'h00, 1);
    status(value);
    if (!value[STATUS_REJECTED]) begin
      bench_fail($sformatf("status 0x%02h after a rejected write, expected the rejected-write flag", value));
    end
    check_counter(COUNT_REJECTED, u_ring.rejected_writes, u_ring.rejected_writes, "rejected writes");
  endtask

  // power-up
  task automatic power_up();
    scoreboard.arm(0.0, 0, "first lock");
    ring_rst_n = 1'b0;
    core_rst_n = 1'b0;
    rx_rst_n = 4'b0000;
    clocks_on = 1'b1;
    u_ring.core_reset(1'b0);
    #(100.0);
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    rx_rst_n = 4'b1111;
    scoreboard.search_started();
    repeat (3) @(posedge ring_clk);
    u_ring.core_reset(1'b1);
  endtask

  task automatic bring_up(input ipk_calendar bank, output longint marker);
    power_up();
    load_shadow(bank);
    wait_locked(40);
    swap_to(bank, 1'b0, marker);
  endtask

  // new lock seen by the scoreboard
  task automatic wait_relock(input int relocks_before, input real limit_ns);
    real deadline = $realtime + limit_ns;
    while (scoreboard.relocks == relocks_before && $realtime < deadline) begin
      core_cycles(64);
    end
    if (scoreboard.relocks == relocks_before) begin
      bench_fail($sformatf("%s: no segment from a new lock within %0.0f ns", scoreboard.arm_label, limit_ns));
    end
  endtask

  function automatic void check_lock_words();
    if (scoreboard.lock_words[$] > 2 * MARKER_PERIOD) begin
      bench_fail($sformatf("%s: lock %0d words after the search started, limit 2048",
        scoreboard.arm_label, scoreboard.lock_words[$]));
    end
  endfunction

  task automatic drain_and_finish();
    logic [7:0] value;
    ready_mode = READY_HIGH;
    ready_low_left = 0;
    #(400.0);
    quiesce();
    check_counters_exact();
    status(value);
    u_ring.forget();
    bench_note($sformatf("ring responses %0d to %0d ring cycles after their requests, %0d rejected writes",
      u_ring.delay_min, u_ring.delay_max, u_ring.rejected_writes));
    scoreboard.final_check($realtime);
    bench_note($sformatf("segments taken %0d (full %0d, flushed %0d, flushed after a swap %0d), relocks %0d, slots %0d",
      scoreboard.taken, scoreboard.accepted_full, scoreboard.accepted_flush, scoreboard.accepted_sweep, scoreboard.relocks, sender.generated));
    if (scoreboard.latency_samples > 0) begin
      bench_note($sformatf("latency from slot arrival to seg_valid: %0.3f to %0.3f ns (%0.2f to %0.2f core cycles), %0d samples",
        scoreboard.latency_min_ns, scoreboard.latency_max_ns, scoreboard.latency_min_ns / core_period, scoreboard.latency_max_ns / core_period,
        scoreboard.latency_samples));
    end
    if (scoreboard.taken == 0) begin
      bench_fail("no segment was taken");
    end
    if (bench_failures == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Latency is seen from the ports: from the rising rx edge that samples
  // the slot's last word to the core edge that shows its segment. Beyond the
  // eight core cycles of the block, this spans the lane input register, the
  // buffer write and the pointer synchronizer.
  function automatic real latency_limit();
    return 8.0 * core_period + 3.0 * RX_PERIOD + 3.0 * core_period;
  endfunction

  // runs

  task automatic run_workload();
    real ppm [4] = '{100.0, 100.0, 100.0, 100.0};
    int channels [$];
    int order [$];
    int lanes [$] = '{0, 1, 2, 3};
    int skew [4];
    longint marker;
    real rate;

    shuffle(lanes);
    skew[lanes[0]] = 0;
    skew[lanes[1]] = 48;
    skew[lanes[2]] = random.range(0, 48);
    skew[lanes[3]] = random.range(0, 48);
    set_lanes(skew[0], skew[1], skew[2], skew[3], ppm);
    shape_all(64, 1500, 10, 2, 5, 5);
    for (int c = 0; c < CHANNELS; c++) begin
      channels.push_back(c);
    end
    shuffle(channels);
    for (int s = 0; s < 32; s++) begin
      order.push_back(channels[s]);
    end
    bring_up(sequence_calendar(2, order), marker);

    scoreboard.latency_on = 1'b1;
    scoreboard.latency_limit_ns = latency_limit();
    core_cycles(2000);
    scoreboard.open_window();
    core_cycles(38000);
    rate = scoreboard.close_window($realtime);
    $display("FIGURE throughput_gbps %0.2f", rate);
    if (rate < 212.0) begin
      bench_fail($sformatf("throughput %0.2f Gb/s, the specification asks for 212.0", rate));
    end
    check_counter(COUNT_OVERFLOW, 0, 0, "overflow cycles");
    check_counter(COUNT_LOCK_LOSS, 0, 0, "lock losses");
    check_high_water(58);
    check_high_water_restart(48);
    check_segment_counter();
    check_holding_register();
    run_to_segment_limit();
    drain_and_finish();
  endtask

  task automatic run_lock();
    real ppm [4] = '{100.0, 100.0, 100.0, 100.0};
    int orders [4][4] = '{'{0, 16, 32, 47}, '{47, 0, 16, 32}, '{32, 47, 0, 16}, '{16, 32, 47, 0}};
    int offsets [3] = '{-20, 12, 60};
    int order [$];
    longint marker;
    longint target;
    int losses = 0;
    int relocks_before;

    set_lanes(0, 16, 32, 47, ppm);
    shape_all(64, 600, 5, 1, 5, 5);
    for (int c = 0; c < 16; c++) begin
      order.push_back(c * 4 + 1);
    end
    bring_up(sequence_calendar(1, order), marker);
    core_cycles(1000);

    // single misses keep lock
    target = sender.free_marker(8);
    sender.plan_lone(target + 300, 1);
    sender.plan_corrupt(target + 2 * MARKER_PERIOD, 4'b1000, CORRUPT_LANE);
    wait_slot(target + 3 * MARKER_PERIOD + 200);

    // two misses drop lock
    sender.plan_lone(target + 4 * MARKER_PERIOD - 400, 2);
    sender.plan_corrupt(target + 4 * MARKER_PERIOD, 4'b0001, CORRUPT_PATTERN);
    wait_slot(target + 4 * MARKER_PERIOD);
    relocks_before = scoreboard.relocks;
    scoreboard.arm($realtime, target + 4 * MARKER_PERIOD + 1, "lone marker and corrupted marker");
    losses++;
    wait_relock(relocks_before, RELOCK_LIMIT_NS);
    check_lock_words();
    if (scoreboard.lock_marker[$] != target + 5 * MARKER_PERIOD) begin
      bench_fail($sformatf("lock at marker slot %0d after two misses, expected %0d", scoreboard.lock_marker[$], target + 5 * MARKER_PERIOD));
    end
    core_cycles(500);

    // search start swept across the skew window
    foreach (orders[o]) begin
      foreach (offsets[k]) begin
        int lane;
        longint lane_marker;
        if (o > 0 && k != 1) begin
          continue;
        end
        rx_rst_n = 4'b0000;
        relocks_before = scoreboard.relocks;
        scoreboard.arm($realtime, sender.latest_sent() - 64, $sformatf("all lanes reset, order %0d offset %0d", o, offsets[k]));
        losses++;
        for (int l = 0; l < 4; l++) begin
          sender.delay[l] = orders[o][l];
        end
        lane = earliest_lane();
        repeat (4) @(posedge rx_clk[lane]);
        lane_marker = sender.next_marker(sender.last_sent[lane] + 100);
        wait_lane_slot(lane, lane_marker + offsets[k]);
        #(0.3);
        rx_rst_n = 4'b1111;
        scoreboard.search_started();
        wait_relock(relocks_before, RELOCK_LIMIT_NS);
        check_lock_words();
        if (scoreboard.lock_marker[$] != ((offsets[k] < 0) ? lane_marker : lane_marker + MARKER_PERIOD)) begin
          bench_fail($sformatf("lock at marker slot %0d, expected %0d with the search starting %0d words from the first lane's marker",
            scoreboard.lock_marker[$], (offsets[k] < 0) ? lane_marker : lane_marker + MARKER_PERIOD, offsets[k]));
        end
        core_cycles(100);
      end
    end

    // lane reset across its marker
    for (int lane = 0; lane < 4; lane++) begin
      longint lane_marker = sender.next_marker(sender.earliest_sent() + 60);
      wait_lane_slot(lane, lane_marker - 30);
      relocks_before = scoreboard.relocks;
      scoreboard.arm($realtime, sender.latest_sent() - 64, $sformatf("lane %0d reset across its marker", lane));
      losses++;
      rx_rst_n[lane] = 1'b0;
      wait_lane_slot(lane, lane_marker + 30);
      rx_rst_n[lane] = 1'b1;
      wait_relock(relocks_before, RELOCK_LIMIT_NS);
      check_lock_words();
      if (scoreboard.lock_marker[$] != lane_marker + MARKER_PERIOD) begin
        bench_fail($sformatf("lane %0d missed marker slot %0d, lock at %0d, expected %0d",
          lane, lane_marker, scoreboard.lock_marker[$], lane_marker + MARKER_PERIOD));
      end
      core_cycles(100);
    end

    // search with a lone marker
    begin
      longint lane_marker;
      rx_rst_n = 4'b0000;
      relocks_before = scoreboard.relocks;
      scoreboard.arm($realtime, sender.latest_sent() - 64, "search with a marker on lane 2 only");
      losses++;
      lane_marker = sender.next_marker(sender.earliest_sent() + 300);
      sender.plan_lone(lane_marker - 200, 2);
      #(80.0);
      wait_slot(lane_marker - 260);
      rx_rst_n = 4'b1111;
      scoreboard.search_started();
      wait_relock(relocks_before, RELOCK_LIMIT_NS);
      check_lock_words();
      if (scoreboard.lock_marker[$] != lane_marker) begin
        bench_fail($sformatf("lock at marker slot %0d, expected %0d after the lone marker was released", scoreboard.lock_marker[$], lane_marker));
      end
      core_cycles(500);
    end

    check_counter(COUNT_LOCK_LOSS, losses, losses, "lock losses");
    check_counter(COUNT_OVERFLOW, 0, 0, "overflow cycles");
    check_high_water(58);
    drain_and_finish();
  endtask

  task automatic run_ready();
    real ppm [4];
    int order [$];
    longint marker;
    int relocks_before;
    longint last_marker;

    foreach (ppm[lane]) begin
      ppm[lane] = real'(random.range(-100, 100));
    end
    set_lanes(random.range(0, 8), random.range(0, 8), random.range(0, 8), random.range(0, 8), ppm);
    shape_all(64, 1000, 20, 2, 10, 10);
    split_all(15);
    for (int s = 0; s < 16; s++) begin
      order.push_back((s % 4 == 3) ? -1 : random.range(0, 63));
    end
    bring_up(random_calendar(order, 25), marker);

    // random ready
    ready_mode = READY_RANDOM;
    ready_pct = 85;
    core_cycles(3000);

    // single-cycle lows
    ready_mode = READY_PULSE;
    ready_pulse_every = 3;
    core_cycles(1500);
    ready_pulse_every = 7;
    core_cycles(1500);

    // short stalls
    ready_mode = READY_RANDOM;
    ready_pct = 90;
    for (int k = 0; k < 8; k++) begin
      ready_low_left = random.range(8, 16);
      core_cycles(random.range(150, 250));
    end
    check_counter(COUNT_OVERFLOW, 0, 0, "overflow cycles");
    check_counter(COUNT_LOCK_LOSS, 0, 0, "lock losses");

    // long stalls, overflow and relock
    for (int k = 0; k < 2; k++) begin
      int length = (k == 0) ? 150 : 400;
      last_marker = sender.next_marker(sender.latest_sent());
      wait_slot(last_marker + 20);
      relocks_before = scoreboard.relocks;
      ready_low_left = length;
      scoreboard.arm($realtime, sender.latest_sent() - 64, $sformatf("seg_ready low for %0d cycles", length));
      core_cycles(length);
      wait_relock(relocks_before, RELOCK_LIMIT_NS);
      check_lock_words();
      check_high_water(64, 64);
      core_cycles(1000);
    end
    check_counter(COUNT_LOCK_LOSS, 2, 2, "lock losses");
    check_counter(COUNT_OVERFLOW, 2, 65535, "overflow cycles");
    ready_mode = READY_RANDOM;
    ready_pct = 85;
    core_cycles(1500);
    check_segment_counter();
    drain_and_finish();
  endtask

  task automatic run_reset_lane();
    real ppm [4] = '{-100.0, -100.0, -100.0, -100.0};
    int order [$];
    longint marker;
    longint lane_marker;
    int relocks_before;

    set_lanes(random.range(6, 12), random.range(6, 12), 8, random.range(6, 12), ppm);
    shape_all(64, 1500, 10, 2, 5, 5);
    for (int s = 0; s < 16; s++) begin
      order.push_back(random.range(0, 63));
    end
    bring_up(random_calendar(order, 10), marker);
    core_cycles(1500);

    // Lane 2 is made the first lane, then the last one, while in reset. Its
    // marker comes in the first cycle in which both sides of its buffer are
    // out of reset, so the block must lock at that marker.
    for (int k = 0; k < 2; k++) begin
      lane_marker = sender.next_marker(sender.earliest_sent() + 200);
      wait_lane_slot(2, lane_marker - 90);
      relocks_before = scoreboard.relocks;
      scoreboard.arm($realtime, sender.latest_sent() - 64, $sformatf("rx_rst_n2 pulse, lane 2 %s", (k == 0) ? "first" : "last"));
      rx_rst_n[2] = 1'b0;
      sender.delay[2] = (k == 0) ? 0 : 24;
      #(20.0);
      wait_lane_slot(2, lane_marker - 4);
      #(0.3);
      rx_rst_n[2] = 1'b1;
      scoreboard.search_started();
      wait_relock(relocks_before, RELOCK_LIMIT_NS);
      check_lock_words();
      if (scoreboard.lock_marker[$] != lane_marker) begin
        bench_fail($sformatf("%s: lock at marker slot %0d, expected %0d, the first marker after the lane reset ends",
          scoreboard.arm_label, scoreboard.lock_marker[$], lane_marker));
      end
      core_cycles(1500);
    end
    check_counter(COUNT_LOCK_LOSS, 2, 2, "lock losses");
    check_counter(COUNT_OVERFLOW, 0, 0, "overflow cycles");
    check_high_water(58);
    drain_and_finish();
  endtask

  // core reset for 2000 cycles
  task automatic core_reset(input string label);
    logic [7:0] value;
    ipk_calendar empty = new();
    @(posedge core_clk);
    #(0.1);
    scoreboard.arm($realtime, sender.latest_sent() - 64, label);
    core_rst_n = 1'b0;
    u_ring.core_reset(1'b0);
    taken_at_reset = scoreboard.taken;
    sender.plan_calendar(sender.free_marker(1), empty, 1'b0);
    core_cycles(200);
    u_ring.read(12'h200, value, 1);

    // answered with an error, but not counted
    u_ring.write(12'h000, 8'h01, 1);
    u_ring.write(12'h300, 8'h00, 1);
    u_ring.pass(u_ring.frame_bytes(8'd3, 1'b0, 1'b1, 1'b0, 12'h200, 8'h01));
    core_cycles(1500);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_cycles(2);
    u_ring.core_reset(1'b1);

    // frame in the first cycle after
    status(value);
    if (value[2:0] != 3'b000) begin
      bench_fail($sformatf("status 0x%02h right after the core reset, expected no pending swap, no lock, no rejected write", value));
    end
    check_counter(COUNT_REJECTED, 0, 0, "rejected writes after the core reset");
  endtask

  task automatic run_reset_core();
    real ppm [4] = '{50.0, 50.0, 50.0, 50.0};
    int order [$];
    ipk_calendar first;
    ipk_calendar second;
    longint marker;
    longint flagged;
    int relocks_before;

    set_lanes(random.range(0, 24), random.range(0, 24), random.range(0, 24), random.range(0, 24), ppm);
    shape_all(64, 1500, 10, 2, 5, 5);
    for (int s = 0; s < 16; s++) begin
      order.push_back(random.range(0, 63));
    end
    first = random_calendar(order, 10);
    second = random_calendar(order, 10);
    bring_up(first, marker);
    core_cycles(1500);

    // core reset in mid-traffic
    relocks_before = scoreboard.relocks;
    core_reset("core reset");
    check_counter(COUNT_SEGMENTS, 0, 0, "segments after the core reset");
    check_counter(COUNT_LOCK_LOSS, 0, 0, "lock losses after the core reset");
    load_shadow(second);
    wait_locked(40);
    swap_to(second, 1'b0, marker);
    wait_relock(relocks_before, RELOCK_LIMIT_NS);
    core_cycles(1500);

    // core reset right after a swap command
    load_shadow(first);
    u_ring.write(12'h200, 8'h01);
    relocks_before = scoreboard.relocks;
    core_reset("core reset after a swap command");

    // flagged marker without a swap command
    load_shadow(first);
    wait_locked(40);
    flagged = sender.free_marker(8);
    sender.plan_flag(flagged, 4'b1111);
    wait_slot(flagged + 900);
    swap_to(first, 1'b0, marker);
    wait_relock(relocks_before, RELOCK_LIMIT_NS);
    core_cycles(1500);
    check_counter(COUNT_OVERFLOW, 0, 0, "overflow cycles");
    check_counter(COUNT_LOCK_LOSS, 0, 0, "lock losses since the core reset");
    check_high_water(58);
    drain_and_finish();
  endtask

  task automatic ring_reset(input int cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (cycles) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    u_ring.forget();
    // out of reset two cycles after the pin
    @(posedge ring_clk);
    @(posedge ring_clk);
  endtask

  task automatic run_reset_ring();
    real ppm [4] = '{0.0, 0.0, 0.0, 0.0};
    int unmapped [$] = '{12'h020, 12'h0FF, 12'h201, 12'h20F, 12'h21A, 12'h2FF, 12'h300, 12'h7FF};
    int counters [$] = '{12'h210, 12'h211, 12'h212, 12'h215, 12'h216, 12'h217, 12'h218, 12'h219};
    int write_only [$] = '{12'h000, 12'h01F, 12'h105, 12'h100 + 32 * 7 + CAL_L2_DEPTH - 1};
    int order [$];
    ipk_calendar first;
    ipk_calendar second;
    ipk_calendar moved;
    longint marker;
    logic [7:0] value;
    int relocks_before;

    set_lanes(random.range(0, 32), random.range(0, 32), random.range(0, 32), random.range(0, 32), ppm);
    shape_all(64, 1500, 10, 2, 5, 5);
    for (int s = 0; s < 16; s++) begin
      order.push_back(random.range(0, 63));
    end
    // both banks with all eight groups, one invalid entry in each
    first = random_calendar(order, 0, GROUPS);
    second = random_calendar(order, 0, GROUPS);
    bring_up(first, marker);

    // ring reset after a swap command
    load_shadow(second);
    request_swap(marker);
    ring_reset(20);
    status(value);
    if (value[1:0] != 2'b11) begin
      bench_fail($sformatf("status 0x%02h after the ring reset, expected the swap still pending and locked", value));
    end
    marker = plan_swap(second);
    finish_swap(marker);

    // flagged markers with no swap pending
    sender.plan_flag(marker + 2 * MARKER_PERIOD, 4'b1111);
    sender.plan_flag(marker + 3 * MARKER_PERIOD, 4'b0001);
    wait_slot(marker + 3 * MARKER_PERIOD + 64);
    status(value);
    if (value[STATUS_PENDING]) begin
      bench_fail("a swap is pending after a ring reset and flagged markers");
    end

    // invalid rows of both banks
    // These calendars read every row at least once a marker period, and a
    // slot of a running channel is empty only in a gap after a packet. So
    // three periods on the first bank, and the rest of the run on the
    // second, see every moved row carry data.
    move_invalid_rows(first, moved);
    swap_to(moved, 1'b0, marker);
    wait_slot(marker + 3 * MARKER_PERIOD);
    move_invalid_rows(second, moved);
    swap_to(moved, 1'b0, marker);

    // frames cut by or sent during a ring reset
    fork
      u_ring.start_frame(u_ring.frame_bytes(8'd0, 1'b0, 1'b1, 1'b0, 12'h200, 8'h01), 4);
      begin
        @(negedge ring_clk);
        @(negedge ring_clk);
        #(0.5);
        ring_rst_n = 1'b0;
      end
    join
    repeat (20) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    u_ring.forget();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    u_ring.silent(u_ring.frame_bytes(8'd0, 1'b0, 1'b1, 1'b0, 12'h200, 8'h01), 4, "a frame sent while the ring node is in reset");
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    status(value);
    if (value[STATUS_PENDING]) begin
      bench_fail("a swap request in progress at or sent during a ring reset was taken");
    end

    // frames for other nodes and responses pass through
    u_ring.pass(u_ring.frame_bytes(8'd1, 1'b0, 1'b0, 1'b0, 12'h200, 8'h00));
    u_ring.pass(u_ring.frame_bytes(8'd7, 1'b0, 1'b1, 1'b0, 12'h200, 8'h01));
    u_ring.pass(u_ring.frame_bytes(8'd255, 1'b0, 1'b1, 1'b0, 12'h7FF, 8'hA5));
    u_ring.pass(u_ring.frame_bytes(8'd128, 1'b0, 1'b0, 1'b0, 12'h218, 8'h3C));
    u_ring.pass(u_ring.frame_bytes(8'd0, 1'b1, 1'b1, 1'b0, 12'h200, 8'h01));
    u_ring.pass(u_ring.frame_bytes(8'd0, 1'b1, 1'b0, 1'b1, 12'h300, 8'h00));
    u_ring.pass(u_ring.frame_bytes(8'd5, 1'b1, 1'b1, 1'b1, 12'h100, 8'h41));
    u_ring.pass(u_ring.frame_bytes(8'd255, 1'b1, 1'b0, 1'b0, 12'h210, 8'hFF));
    for (int k = 0; k < 6; k++) begin
      logic [31:0] bytes = 32'(random.next64());
      bytes[12:11] = 2'b00;
      if (!bytes[15] && bytes[7:0] == 8'd0) begin
        bytes[7:0] = 8'd1;
      end
      u_ring.pass(bytes);
    end

    // fragments
    u_ring.fragment(u_ring.frame_bytes(8'd2, 1'b0, 1'b1, 1'b0, 12'h200, 8'h01), 3);
    u_ring.fragment(u_ring.frame_bytes(8'd9, 1'b0, 1'b0, 1'b0, 12'h010, 8'h00), 2);
    u_ring.fragment(u_ring.frame_bytes(8'd1, 1'b0, 1'b1, 1'b0, 12'h200, 8'h01), 1);
    u_ring.fragment(u_ring.frame_bytes(8'd6, 1'b1, 1'b1, 1'b0, 12'h200, 8'h01), 3);
    u_ring.fragment(u_ring.frame_bytes(8'd0, 1'b1, 1'b0, 1'b0, 12'h200, 8'h07), 3);
    u_ring.fragment(u_ring.frame_bytes(8'd0, 1'b0, 1'b1, 1'b0, 12'h200, 8'h01), 1);
    u_ring.silent(u_ring.frame_bytes(8'd0, 1'b0, 1'b1, 1'b0, 12'h200, 8'h01), 3, "a fragment with hop count 0 is dropped");
    u_ring.silent(u_ring.frame_bytes(8'd0, 1'b0, 1'b0, 1'b0, 12'h200, 8'h00), 2, "a fragment with hop count 0 is dropped");
    status(value);
    if (value[STATUS_PENDING]) begin
      bench_fail("a fragment made a swap request");
    end

    // writes answered with an error count and set the flag
    check_counter(COUNT_REJECTED, u_ring.rejected_writes, u_ring.rejected_writes, "rejected writes");
    u_ring.write(12'h300, 8'h00, 1);
    status(value);
    check_counter(COUNT_REJECTED, u_ring.rejected_writes, u_ring.rejected_writes, "rejected writes");
    foreach (unmapped[k]) begin
      u_ring.write(unmapped[k], 8'(k + 1), 1);
    end
    if (CAL_L2_DEPTH < 32) begin
      u_ring.write(12'h100 + CAL_L2_DEPTH, 8'h41, 1);
      u_ring.write(12'h1E0 + CAL_L2_DEPTH, 8'h41, 1);
    end
    foreach (counters[k]) begin
      u_ring.write(counters[k], 8'hFF, 1);
    end

    // reads outside the table give an error and 0, the others no error
    foreach (unmapped[k]) begin
      u_ring.read(unmapped[k], value, 1);
    end
    foreach (write_only[k]) begin
      u_ring.read(write_only[k], value, 0);
      if (value != 8'd0) begin
        bench_fail($sformatf("read of write-only address 0x%03h gave 0x%02h, expected 0", write_only[k], value));
      end
    end
    u_ring.read(12'h219, value, 0);
    if (value != 8'd0) begin
      bench_fail($sformatf("0x219 reads 0x%02h, expected 0", value));
    end
    status(value);
    check_counter(COUNT_REJECTED, u_ring.rejected_writes, u_ring.rejected_writes, "rejected writes");
    u_ring.write(12'h200, 8'h02);
    status(value);
    check_counter(COUNT_REJECTED, u_ring.rejected_writes, u_ring.rejected_writes, "rejected writes");

    // test mode bypasses the reset synchronizer
    test_mode = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (20) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    u_ring.forget();
    status(value);
    test_mode = 1'b0;
    repeat (4) @(negedge ring_clk);

    core_cycles(1000);
    check_counter(COUNT_LOCK_LOSS, 0, 0, "lock losses");
    check_segment_counter();

    // level-2 entries beyond the depth are outside the register table
    if (CAL_L2_DEPTH < 32) begin
      u_ring.read(12'h100 + CAL_L2_DEPTH, value, 1);
      u_ring.read(12'h1E0 + CAL_L2_DEPTH, value, 1);
    end
    drain_and_finish();
  endtask

  task automatic run_calendar();
    real ppm [4] = '{100.0, 100.0, 100.0, 100.0};
    int channels [$];
    int order [$];
    ipk_calendar first;
    ipk_calendar second;
    int period [$];
    int slots [$];
    longint marker;
    longint swap_marker;
    logic [7:0] value;
    int removed [4];
    int rejected;
    entry_t script [$];
    ipk_stream scratch;
    longint total;
    longint low;
    longint high;

    set_lanes(random.range(0, 30), random.range(0, 30), random.range(0, 30), random.range(0, 30), ppm);
    shape_all(128, 128, 0, 1, 0, 0);
    scoreboard.sweep_limit_ns = latency_limit() + 300.0 * core_period;
    for (int c = 0; c < CHANNELS; c++) begin
      channels.push_back(c);
    end
    shuffle(channels);
    first = sequence_calendar(4, channels);
    foreach (removed[k]) begin
      removed[k] = 16 * k + random.range(0, 15);
    end
    shuffle(channels);
    foreach (channels[k]) begin
      order.push_back((channels[k] inside {removed[0], removed[1], removed[2], removed[3]}) ? -1 : channels[k]);
    end
    second = sequence_calendar(4, order);
    bring_up(first, marker);

    // byte counts over four periods
    scoreboard.round_from = marker + MARKER_PERIOD;
    scoreboard.round_to = marker + 5 * MARKER_PERIOD;
    load_shadow(second);
    wait_slot(scoreboard.round_to + 600);

    // Lanes 1 to 3 are flagged one marker early, lane 0 at the swap.
    request_swap(swap_marker);
    swap_marker = sender.free_marker(MARKER_PERIOD + 100);
    sender.plan_flag(swap_marker - MARKER_PERIOD, 4'b1110);
    sender.plan_calendar(swap_marker, second.copy(), 1'b1);
    sender.plan_flag(swap_marker, 4'b0001);

    // Packet end in the last slot of each removed channel, in every other
    // one followed by the next packet's first word. The flush after the
    // round keeps that word.
    first.period(period);
    foreach (removed[k]) begin
      scratch = new(removed[k]);
      slots.delete();
      foreach (period[s]) begin
        if (period[s] == removed[k]) begin
          slots.push_back(s + 1);
        end
      end
      sender.plan_mode(sender.generated, removed[k], MODE_DRAIN);
      scratch.add_packet(random, 69 + k, 1'b1);
      script = scratch.queue;
      if (k % 2 == 0) begin
        scratch.queue.delete();
        scratch.add_packet(random, 64, 1'b1);
        script.push_back(scratch.queue[0]);
      end
      push_entry(script, ENTRY_BREAK);
      sender.plan_script(swap_marker - MARKER_PERIOD + slots[slots.size() - 4] + 1, removed[k], script);
    end

    // writes to the locked shadow bank
    counter(COUNT_REJECTED, rejected);
    u_ring.write(12'h100 + 32 * 0 + 0, {2'b01, 6'(removed[0])}, 1);
    status(value);
    if (!value[STATUS_REJECTED] || !value[STATUS_PENDING]) begin
      bench_fail($sformatf("status 0x%02h after a rejected write, expected pending and rejected", value));
    end
    check_counter(COUNT_REJECTED, rejected + 1, rejected + 1, "rejected writes");
    u_ring.write(12'h200, 8'h02);
    u_ring.write(12'h200, 8'h01);
    status(value);
    if (value[STATUS_REJECTED] || !value[STATUS_PENDING]) begin
      bench_fail($sformatf("status 0x%02h after clearing the flag, expected pending only", value));
    end
    finish_swap(swap_marker);
    bench_note($sformatf("calendar swap at marker slot %0d removes channels %0d, %0d, %0d and %0d",
      swap_marker, removed[0], removed[1], removed[2], removed[3]));

    // flush after one round, flagged marker without a swap
    sender.plan_flag(swap_marker + 2 * MARKER_PERIOD, 4'b1111);
    wait_slot(swap_marker + 2 * MARKER_PERIOD + 200);
    if (scoreboard.accepted_sweep != 4 || scoreboard.accepted_kept != 2) begin
      bench_fail($sformatf("%0d flushes of channels that left the calendar, %0d flushes that kept bytes, expected 4 and 2",
        scoreboard.accepted_sweep, scoreboard.accepted_kept));
    end

    // channel shares
    total = 0;
    low = 1 << 40;
    high = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      total += scoreboard.round_bytes[c];
      if (scoreboard.round_bytes[c] < low) begin
        low = scoreboard.round_bytes[c];
      end
      if (scoreboard.round_bytes[c] > high) begin
        high = scoreboard.round_bytes[c];
      end
    end
    bench_note($sformatf("bytes per channel over four periods' full rounds: %0d to %0d, mean %0.1f",
      low, high, real'(total) / 64.0));
    if (real'(low) < 0.99 * real'(total) / 64.0 || real'(high) > 1.01 * real'(total) / 64.0) begin
      bench_fail("per-channel byte counts differ by more than 1%");
    end
    check_counter(COUNT_LOCK_LOSS, 0, 0, "lock losses");
    drain_and_finish();
  endtask

  task automatic run_markers();
    real ppm [4] = '{100.0, 100.0, 100.0, 100.0};
    int channels [$];
    int order [$];
    ipk_calendar first;
    ipk_calendar second;
    longint marker;

    set_lanes(random.range(0, 48), random.range(0, 48), random.range(0, 48), random.range(0, 48), ppm);
    shape_all(64, 400, 10, 1, 5, 5);
    split_all(15);
    for (int c = 0; c < CHANNELS; c++) begin
      channels.push_back(c);
    end
    shuffle(channels);
    for (int s = 0; s < 32; s++) begin
      order.push_back(channels[s]);
    end
    first = sequence_calendar(2, order);
    order.delete();
    order.push_back(channels[40]);
    order.push_back(channels[40]);
    for (int s = 2; s < 14; s++) begin
      order.push_back(channels[40 + s]);
    end
    order.push_back(channels[60]);
    order.push_back(channels[60]);
    second = sequence_calendar(1, order);
    bring_up(first, marker);
    load_shadow(second);
    wait_slot(marker + 3 * MARKER_PERIOD + 10);
    swap_to(second, 1'b0, marker);
    wait_slot(marker + 3 * MARKER_PERIOD + 10);
    check_counter(COUNT_LOCK_LOSS, 0, 0, "lock losses");
    drain_and_finish();
  endtask

  // Channel 'chan' holds slots 0 to 2 of every 32-slot cycle. It ends a
  // packet in one slot, gets an empty slot and then a full 32-byte slot.
  task automatic plan_flush_case(input int chan, input longint cycle_start);
    entry_t script [$];
    entry_t gap = '0;
    ipk_stream scratch = new(chan);
    gap.kind = ENTRY_GAP;
    script.push_back(gap);
    scratch.add_packet(random, 64 + 5, 1'b1);
    scratch.add_break();
    foreach (scratch.queue[k]) begin
      script.push_back(scratch.queue[k]);
    end
    script.push_back(gap);
    scratch.queue.delete();
    scratch.add_packet(random, 64, 1'b1);
    foreach (scratch.queue[k]) begin
      script.push_back(scratch.queue[k]);
    end
    sender.plan_mode(cycle_start - MARKER_PERIOD, chan, MODE_DRAIN);
    sender.plan_script(cycle_start - 33, chan, script);
    sender.plan_mode(cycle_start + 64, chan, MODE_AUTO);
  endtask

  task automatic run_recur();
    real ppm [4];
    int names [$];
    int pattern [32] = '{0, 0, 0, 1, 2, 1, 3, 2, 4, 5, 3, 6, 7, 4, 8, 5,
                         9, 10, 6, 11, 11, 12, 11, 13, 12, 14, 15, 13, 16, 17, 14, 18};
    int order [$];
    longint marker;
    longint cycle_start;

    foreach (ppm[lane]) begin
      ppm[lane] = real'(random.range(-100, 100));
    end
    set_lanes(random.range(0, 8), random.range(0, 8), random.range(0, 8), random.range(0, 8), ppm);
    shape_all(64, 300, 30, 1, 5, 10);
    split_all(40);
    for (int c = 0; c < CHANNELS; c++) begin
      names.push_back(c);
    end
    shuffle(names);
    foreach (pattern[s]) begin
      order.push_back(names[pattern[s]]);
    end
    bring_up(sequence_calendar(2, order), marker);

    // flush case with and without bubbles
    cycle_start = sender.free_marker(MARKER_PERIOD + 8) + 1 + 32 * 6;
    plan_flush_case(names[0], cycle_start);
    plan_flush_case(names[0], cycle_start + 2 * MARKER_PERIOD);
    wait_slot(cycle_start + 200);

    // backlogs read back to back
    while (sender.latest_sent() < cycle_start + 2 * MARKER_PERIOD - 200) begin
      core_cycles(150);
      ready_low_left = 12;
    end
    wait_slot(cycle_start + 2 * MARKER_PERIOD - 40);
    ready_low_left = 12;
    wait_slot(cycle_start + 2 * MARKER_PERIOD + 600);

    check_counter(COUNT_LOCK_LOSS, 0, 0, "lock losses");
    check_counter(COUNT_OVERFLOW, 0, 0, "overflow cycles");
    scoreboard.final_check($realtime - 200.0);
    bench_note($sformatf("recurrence distances 1 to 7: %0d %0d %0d %0d %0d %0d %0d, flush then full slot %0d",
      scoreboard.recur_hist[1], scoreboard.recur_hist[2], scoreboard.recur_hist[3], scoreboard.recur_hist[4], scoreboard.recur_hist[5],
      scoreboard.recur_hist[6], scoreboard.recur_hist[7], scoreboard.flush_then_full));
    for (int d = 1; d < 8; d++) begin
      if (scoreboard.recur_hist[d] == 0) begin
        bench_fail($sformatf("no slot recurred at distance %0d", d));
      end
    end
    if (scoreboard.flush_then_full < 2) begin
      bench_fail($sformatf("the flush followed by a full slot was met %0d times, expected 2", scoreboard.flush_then_full));
    end
    bench_note($sformatf("flushes that kept bytes %0d (%0d bytes), the channel's next slot 1 to 7 slots later: %0d %0d %0d %0d %0d %0d %0d",
      scoreboard.accepted_kept, scoreboard.kept_bytes, scoreboard.kept_recur_hist[1], scoreboard.kept_recur_hist[2],
      scoreboard.kept_recur_hist[3], scoreboard.kept_recur_hist[4], scoreboard.kept_recur_hist[5],
      scoreboard.kept_recur_hist[6], scoreboard.kept_recur_hist[7]));
    for (int d = 1; d < 6; d++) begin
      if (scoreboard.kept_recur_hist[d] == 0) begin
        bench_fail($sformatf("no slot followed a flush that kept bytes at distance %0d", d));
      end
    end
    drain_and_finish();
  endtask

  task automatic run_directed();
    real ppm [4] = '{100.0, 100.0, 100.0, 100.0};
    int order [$];
    int names [4];
    longint marker;
    longint at;
    entry_t script [$];
    ipk_stream scratch;
    real rate;
    longint flushes;
    longint kept;
    int counts [$];

    set_lanes(random.range(0, 16), random.range(0, 16), random.range(0, 16), random.range(0, 16), ppm);
    for (int k = 0; k < 4; k++) begin
      names[k] = 10 * k + 3;
    end
    for (int s = 0; s < 16; s++) begin
      order.push_back(names[s % 4]);
    end
    for (int k = 0; k < 4; k++) begin
      sender.stream[names[k]].mode = MODE_DRAIN;
    end
    bring_up(sequence_calendar(1, order), marker);
    scoreboard.latency_on = 1'b1;
    scoreboard.latency_limit_ns = latency_limit();

    // full words, idle words, short end word
    scratch = new(names[0]);
    scratch.add_packet(random, 64, 1'b1);
    script = scratch.queue;
    script[7].word.stop = 1'b0;
    script.push_back(entry_t'({ENTRY_IDLE, idle_word(random)}));
    script.push_back(entry_t'({ENTRY_DATA, random.next64(), 1'b0, 1'b1, 3'd3}));
    script.push_back(entry_t'({ENTRY_BREAK, 69'd0}));
    at = sender.generated + 8;
    sender.plan_script(at, names[0], script);
    wait_slot(at + 200);

    // 65-byte packet then idle slots
    flushes = scoreboard.accepted_flush;
    scratch = new(names[1]);
    scratch.add_packet(random, 65, 1'b1);
    scratch.add_break();
    at = sender.generated + 8;
    sender.plan_script(at, names[1], scratch.queue);
    wait_slot(at + 200);
    if (scoreboard.accepted_flush != flushes + 1) begin
      bench_fail("the tail of the 65-byte packet did not leave as one short segment");
    end
    bench_note($sformatf("tail of the 65-byte packet: seg_valid %0.3f ns after its end slot arrived, the channel's next slot came %0.3f ns after it",
      scoreboard.flush_offered_ns - sender.arrival(scoreboard.flush_slot - 4), sender.arrival(scoreboard.flush_slot) - sender.arrival(scoreboard.flush_slot - 4)));

    // back-to-back packets, partial words
    scratch = new(names[2]);
    for (int k = 0; k < 6; k++) begin
      scratch.partial_pct = 40;
      scratch.add_packet(random, 64 + k * 9, 1'b0);
    end
    scratch.add_break();
    at = sender.generated + 8;
    sender.plan_script(at, names[2], scratch.queue);
    wait_slot(at + 400);

    // Packet ends followed by the next start in one slot, then an empty
    // slot. The first end stays in the residue at offset 19 with 8 new
    // bytes behind it; the second passes the 32-byte cut and stays at
    // offset 9 with 16 new bytes behind it.
    kept = scoreboard.accepted_kept;
    flushes = scoreboard.accepted_flush;
    script.delete();
    counts = '{8, 8, 8, 8, 8, 8, 8, 8, 8, 8, 4};
    push_words(script, counts, 1'b1, 1'b1);
    counts = '{8};
    push_words(script, counts, 1'b1, 1'b0);
    push_entry(script, ENTRY_GAP);
    counts = '{8, 8, 8, 8, 8, 8, 8, 8, 8, 8, 8, 4};
    push_words(script, counts, 1'b0, 1'b1);
    push_entry(script, ENTRY_BREAK);
    push_entry(script, ENTRY_GAP);
    counts = '{8, 8, 8, 4, 8, 8, 8, 8, 8, 6};
    push_words(script, counts, 1'b1, 1'b1);
    counts = '{8, 8};
    push_words(script, counts, 1'b1, 1'b0);
    push_entry(script, ENTRY_GAP);
    counts = '{8, 8, 8, 8, 8, 8, 8};
    push_words(script, counts, 1'b0, 1'b1);
    push_entry(script, ENTRY_BREAK);
    at = sender.generated + 8;
    sender.plan_script(at, names[3], script);
    wait_slot(at + 200);
    if (scoreboard.accepted_kept != kept + 2 || scoreboard.accepted_flush != flushes + 4) begin
      bench_fail($sformatf("%0d flushes, %0d of them keeping the next packet's bytes, expected 4 and 2",
        scoreboard.accepted_flush - flushes, scoreboard.accepted_kept - kept));
    end

    // 65-byte packets at line rate
    shape_all(65, 65, 0, 1, 0, 0);
    for (int k = 0; k < 4; k++) begin
      sender.plan_mode(sender.generated + 4, names[k], MODE_AUTO);
    end
    core_cycles(1500);
    scoreboard.open_window();
    core_cycles(14000);
    rate = scoreboard.close_window($realtime);
    $display("FIGURE throughput65_gbps %0.2f", rate);
    if (rate < 212.0) begin
      bench_fail($sformatf("65-byte throughput %0.2f Gb/s, the specification asks for 212.0", rate));
    end
    check_counter(COUNT_OVERFLOW, 0, 0, "overflow cycles");
    check_counter(COUNT_LOCK_LOSS, 0, 0, "lock losses");
    check_high_water(58);
    drain_and_finish();
  endtask

  task automatic run_overflow();
    real ppm [4] = '{100.0, 100.0, 100.0, 100.0};
    int order [$];
    int lanes [$] = '{0, 1, 2, 3};
    int skew [4];
    longint marker;
    longint last_marker;
    int relocks_before;
    int overflows;
    int losses;
    int offsets [4] = '{0, 2, 4, 8};

    shuffle(lanes);
    skew[lanes[0]] = 0;
    skew[lanes[1]] = 48;
    skew[lanes[2]] = random.range(0, 48);
    skew[lanes[3]] = random.range(0, 48);
    set_lanes(skew[0], skew[1], skew[2], skew[3], ppm);
    shape_all(64, 1500, 10, 2, 5, 5);
    for (int s = 0; s < 16; s++) begin
      order.push_back(random.range(0, 63));
    end
    bring_up(random_calendar(order, 10), marker);
    core_cycles(1000);

    // short stalls at full skew
    for (int k = 0; k < 4; k++) begin
      ready_low_left = 16;
      core_cycles(200);
    end
    check_counter(COUNT_OVERFLOW, 0, 0, "overflow cycles");
    check_counter(COUNT_LOCK_LOSS, 0, 0, "lock losses");

    // long stall
    last_marker = sender.next_marker(sender.latest_sent());
    wait_slot(last_marker + 20);
    relocks_before = scoreboard.relocks;
    ready_low_left = 300;
    scoreboard.arm($realtime, sender.latest_sent() - 64, "seg_ready low for 300 cycles");
    core_cycles(300);
    wait_relock(relocks_before, RELOCK_LIMIT_NS);
    check_lock_words();
    core_cycles(1500);
    counter(COUNT_OVERFLOW, overflows);
    bench_note($sformatf("overflow cycles %0d", overflows));
    if (overflows == 0) begin
      bench_fail("the overflow counter did not count");
    end
    check_counter(COUNT_LOCK_LOSS, 1, 1, "lock losses");
    check_high_water(64, 64);
    core_cycles(1500);
    check_high_water(58);
    check_high_water_restart(48);
    check_counter(COUNT_OVERFLOW, overflows, overflows, "overflow cycles");

    // Each lane in turn runs eight words ahead of the others, so that it
    // fills first and must overflow at exactly 64 words while the others are
    // still short of 63. With the queue full, the block locks, takes the
    // marker slot and reads no further, so the leading lane's read pointer
    // stops right behind the marker. Each of these locks follows a lane
    // reset released a set number of words before the marker, which moves
    // the stop by 0, 2, 4 and 8 positions. A read pointer that reaches the
    // write side with one of its low three Gray bits wrong then shows as a
    // mark other than 64 at one of them at least. Outside the overflows no
    // lane holds more than the lead and the words in the synchronizers, so
    // the mark is held to 16, except in the first check, which still covers
    // the 48-word skew from before.
    losses = 1;
    for (int lane = 0; lane < 4; lane++) begin
      relocks_before = scoreboard.relocks;
      scoreboard.arm($realtime, sender.latest_sent() - 64, $sformatf("all lanes reset, lane %0d ahead", lane));
      losses++;
      reset_lanes_late();
      for (int other = 0; other < 4; other++) begin
        sender.delay[other] = (other == lane) ? 0 : 8;
      end
      #(80.0);
      rx_rst_n = 4'b1111;
      scoreboard.search_started();
      wait_relock(relocks_before, RELOCK_LIMIT_NS);
      check_lock_words();
      core_cycles(300);
      check_high_water((lane == 0) ? 58 : 16);

      // overflows with the read pointer stopped behind a marker
      relocks_before = scoreboard.relocks;
      ready_low_left = 1000000;
      scoreboard.arm($realtime, sender.latest_sent() - 64, $sformatf("seg_ready low, lane %0d ahead", lane));
      losses++;
      // The queue fills at the lane rate, so the wait counts slots, not core
      // cycles. Eight segments took about 28 slots at 0.889 ns and more at
      // 0.8 ns, where 40 core cycles left the queue one entry short.
      wait_slot(sender.latest_sent() + 64);
      foreach (offsets[k]) begin
        longint lane_marker = sender.next_marker(sender.last_sent[lane] + 250);
        rx_rst_n = 4'b0000;
        wait_lane_slot(lane, lane_marker - 120 - offsets[k]);
        #(0.3);
        rx_rst_n = 4'b1111;
        losses++;
        wait_lane_slot(lane, lane_marker + 200);
        check_high_water(64, 64);
      end
      ready_low_left = 0;
      wait_relock(relocks_before, RELOCK_LIMIT_NS);
      core_cycles(300);
      check_high_water(16);
    end
    check_counter(COUNT_LOCK_LOSS, losses, losses, "lock losses");
    check_counter(COUNT_OVERFLOW, overflows + 16, 65535, "overflow cycles");
    drain_and_finish();
  endtask

  task automatic run_lostlock();
    real ppm [4] = '{100.0, 100.0, 100.0, 100.0};
    int order [$];
    longint marker;
    longint first_bad;
    int relocks_before;

    set_lanes(random.range(0, 40), random.range(0, 40), random.range(0, 40), random.range(0, 40), ppm);
    shape_all(200, 1500, 5, 1, 5, 5);
    for (int s = 0; s < 16; s++) begin
      order.push_back(random.range(0, 63));
    end
    bring_up(random_calendar(order, 10), marker);

    first_bad = sender.free_marker(MARKER_PERIOD);
    sender.plan_corrupt(first_bad, 4'b0010, CORRUPT_PATTERN);
    sender.plan_corrupt(first_bad + MARKER_PERIOD, 4'b0100, CORRUPT_LOW_BITS);
    wait_slot(first_bad + MARKER_PERIOD);
    relocks_before = scoreboard.relocks;
    scoreboard.cut_margin_ns = 12.0;
    scoreboard.arm($realtime, first_bad + MARKER_PERIOD + 1, "two corrupted markers in a row");
    wait_relock(relocks_before, RELOCK_LIMIT_NS);
    check_lock_words();
    if (scoreboard.lock_marker[$] != first_bad + 2 * MARKER_PERIOD) begin
      bench_fail($sformatf("relock at marker slot %0d, expected %0d", scoreboard.lock_marker[$], first_bad + 2 * MARKER_PERIOD));
    end
    core_cycles(2000);
    check_counter(COUNT_LOCK_LOSS, 1, 1, "lock losses");
    drain_and_finish();
  endtask

  // run selection
  initial begin
    int value;
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns < 0.5 || period_ns > 2.0) begin
        bench_fail($sformatf("core period %0.5f ns is outside 0.5 to 2.0 ns", period_ns));
      end
      core_period = period_ns;
      core_half = period_ns / 2.0;
    end
    fork
      watchdog();
    join_none
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", value)) begin
      seed = value;
    end
    random = new(64'(seed) * 64'd7919 + 64'd17);
    ready_random = new(64'(seed) * 64'd104729 + 64'd5);
    sender = new(64'(seed) * 64'd15485863 + 64'd3);
    scoreboard = new(sender);
    bench_note($sformatf("run %s, seed %0d, core period %0.5f ns", test_name, seed, core_period));
    case (test_name)
      "workload": run_workload();
      "lock": run_lock();
      "ready": run_ready();
      "reset_lane": run_reset_lane();
      "reset_core": run_reset_core();
      "reset_ring": run_reset_ring();
      "calendar": run_calendar();
      "markers": run_markers();
      "recur": run_recur();
      "directed": run_directed();
      "overflow": run_overflow();
      "lostlock": run_lostlock();
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
