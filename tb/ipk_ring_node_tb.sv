// Unit testbench of the ring node's counter registers
module ipk_ring_node_tb;

  localparam real CORE_HALF = 0.44444;
  localparam real RING_HALF = 2.0;
  localparam real WATCHDOG_NS = 12.0e6;

  // ring protocol
  localparam int GAP_CYCLES = 24;
  localparam int RESPONSE_LIMIT = 20;

  // registers
  localparam logic [10:0] CONTROL_ADDRESS = 11'h200;
  localparam logic [10:0] COUNTER_ADDRESS = 11'h210;
  localparam logic [10:0] HIGH_WATER_ADDRESS = 11'h218;
  localparam logic [10:0] ZERO_ADDRESS = 11'h219;
  localparam logic [10:0] SHADOW_ADDRESS = 11'h125;
  localparam logic [10:0] UNMAPPED_ADDRESS = 11'h3F0;
  localparam logic [7:0]  CLEAR_REJECTED = 8'h02;
  localparam logic [7:0]  TABLE_DATA = 8'h41;
  localparam logic [7:0]  COUNTER_DATA = 8'h5A;

  localparam int COUNTER_LIMIT = 'hFFFF;
  localparam int PAST_LIMIT = 300;

  // Values with four different high bytes, for the holding register
  localparam int DISTINCT_VALUES [4] = '{'h0412, 'h0334, 'h0256, 'h0178};

  localparam string COUNTER_NAMES [4] = '{"segments", "lock losses", "overflow cycles", "rejected writes"};

  // ports
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [7:0]  ring_in_data = 8'd0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        core_reset;
  logic        cfg_wr;
  logic [10:0] cfg_addr;
  logic [7:0]  cfg_data;
  logic        cfg_reject;
  logic        swap_req;
  logic        swap_pending = 1'b0;
  logic        locked = 1'b1;
  logic [2:0]  events = 3'b000;

  // bench state
  int          event_count [4] = '{0, 0, 0, 0};
  bit          rejected_flag = 1'b0;
  bit          watching = 1'b0;
  bit          listening = 1'b0;
  int          response_max = 0;
  int          accesses = 0;
  int          table_writes = 0;
  int          table_writes_seen = 0;

  always #(CORE_HALF) core_clk = !core_clk;
  always #(RING_HALF) ring_clk = !ring_clk;

  // core reset as the block's own synchronizer gives it
  logic [1:0] core_reset_stages;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_reset_stages <= 2'b00;
    end else begin
      core_reset_stages <= {core_reset_stages[0], 1'b1};
    end
  end

  assign core_reset = !core_reset_stages[1];

  // calendar stand-in
  // The shadow bank is locked while a swap is pending, so the calendar
  // rejects every table write in the cycle of cfg_wr.
  assign cfg_reject = cfg_wr && swap_pending;

  ipk_ring_node u_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .core_reset     (core_reset),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .cfg_wr         (cfg_wr),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .cfg_reject     (cfg_reject),
    .swap_req       (swap_req),
    .swap_pending   (swap_pending),
    .locked         (locked),
    .ev_segment     (events[0]),
    .ev_lock_loss   (events[1]),
    .ev_overflow    (events[2]),
    .fill_max       (7'd0)
  );

  function automatic void fail(input string reason);
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, reason);
    $error("%s", reason);
    $finish;
  endfunction

  function automatic void note(input string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: the run did not finish within %0.0f ns", WATCHDOG_NS));
  end

  // ring output outside a response
  always @(negedge ring_clk) begin
    if (watching && !listening && ring_out_valid !== 1'b0) begin
      fail($sformatf("ring_out_valid is %b while no response is due", ring_out_valid));
    end
  end

  // calendar writes and swap requests
  always @(posedge core_clk) begin
    if (!core_reset && cfg_wr === 1'b1) begin
      if (cfg_addr !== SHADOW_ADDRESS || cfg_data !== TABLE_DATA) begin
        fail($sformatf("cfg_wr to 0x%03h with 0x%02h, expected 0x%02h to 0x%03h", cfg_addr, cfg_data,
          TABLE_DATA, SHADOW_ADDRESS));
      end
      table_writes_seen++;
    end
    if (!core_reset && swap_req !== 1'b0) begin
      fail($sformatf("swap_req is %b, but no swap was requested", swap_req));
    end
  end

  // One request frame, then the gap of idle cycles, within which the whole
  // response must come back.
  task automatic ring_access(input bit write, input logic [10:0] address, input logic [7:0] data,
                             output logic [7:0] reply_data, output bit reply_error);
    logic [7:0] request [4];
    logic [7:0] reply [4];
    logic [7:0] expect_control;
    int received = 0;
    int first_cycle = 0;
    string what = $sformatf("%s of 0x%03h", write ? "write" : "read", address);

    request[0] = 8'd0;
    request[1] = {1'b0, write, 1'b0, 2'b00, address[10:8]};
    request[2] = address[7:0];
    request[3] = data;

    listening = 1'b1;
    for (int index = 0; index < 4; index++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = request[index];
    end

    for (int cycle = 0; cycle < GAP_CYCLES; cycle++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = 8'd0;
      if (ring_out_valid === 1'b1) begin
        if (received == 4) begin
          fail($sformatf("ring: more than four bytes came back for the %s", what));
        end
        if (received == 0) begin
          first_cycle = cycle;
        end else if (cycle != first_cycle + received) begin
          fail($sformatf("ring: the response to the %s has a gap after byte %0d", what, received - 1));
        end
        if ($isunknown(ring_out_data)) begin
          fail($sformatf("ring: byte %0d of the response to the %s is unknown", received, what));
        end
        reply[received] = ring_out_data;
        received++;
      end else if (ring_out_valid !== 1'b0) begin
        fail($sformatf("ring: ring_out_valid is %b after the %s", ring_out_valid, what));
      end
    end
    listening = 1'b0;

    if (received != 4) begin
      fail($sformatf("ring: %0d response bytes came back for the %s within %0d cycles", received, what, GAP_CYCLES));
    end

    // The delay runs to the edge at which the next node takes the first byte.
    if (first_cycle + 1 > RESPONSE_LIMIT) begin
      fail($sformatf("ring: the response to the %s left %0d ring cycles after the request, limit %0d",
        what, first_cycle + 1, RESPONSE_LIMIT));
    end
    response_max = (first_cycle + 1 > response_max) ? first_cycle + 1 : response_max;

    reply_error = reply[1][5];
    expect_control = {1'b1, write, reply_error, 2'b00, address[10:8]};
    if (reply[0] != 8'd0 || reply[1] != expect_control || reply[2] != address[7:0]) begin
      fail($sformatf("ring: response %02h %02h %02h %02h to the %s, expected %02h %02h %02h with the data",
        reply[0], reply[1], reply[2], reply[3], what, 8'd0, expect_control, address[7:0]));
    end
    if (write && reply[3] != data) begin
      fail($sformatf("ring: response to the %s carries 0x%02h, expected the written 0x%02h", what, reply[3], data));
    end
    reply_data = reply[3];
    accesses++;
  endtask

  task automatic ring_read(input logic [10:0] address, input bit expect_error, output logic [7:0] data);
    bit error;
    ring_access(1'b0, address, 8'd0, data, error);
    if (error != expect_error) begin
      fail($sformatf("ring: read of 0x%03h answered with error %0b, expected %0b", address, error, expect_error));
    end
  endtask

  // A write answered with an error is a counter 3 event and sets the flag.
  task automatic ring_write(input logic [10:0] address, input logic [7:0] data, input bit expect_error);
    logic [7:0] echo;
    bit error;
    ring_access(1'b1, address, data, echo, error);
    if (address == SHADOW_ADDRESS) begin
      table_writes++;
    end
    if (error != expect_error) begin
      fail($sformatf("ring: write of 0x%02h to 0x%03h answered with error %0b, expected %0b",
        data, address, error, expect_error));
    end
    if (error) begin
      event_count[3]++;
      rejected_flag = 1'b1;
    end else if (address == CONTROL_ADDRESS && data[1]) begin
      rejected_flag = 1'b0;
    end
  endtask

  function automatic int expected_value(input int k);
    return (event_count[k] < COUNTER_LIMIT) ? event_count[k] : COUNTER_LIMIT;
  endfunction

  // events
  // Counters 0 to 2 take one event in every core cycle of a burst; counter 3
  // takes table writes that the locked shadow bank rejects.
  task automatic add_events(input int k, input int count);
    if (count <= 0) begin
      return;
    end
    if (k == 3) begin
      swap_pending = 1'b1;
      repeat (count) begin
        ring_write(SHADOW_ADDRESS, TABLE_DATA, 1'b1);
      end
      swap_pending = 1'b0;
    end else begin
      @(negedge core_clk);
      events[k] = 1'b1;
      repeat (count) begin
        @(negedge core_clk);
      end
      events[k] = 1'b0;
      event_count[k] += count;
      repeat (4) @(negedge core_clk);
    end
  endtask

  task automatic add_to(input int k, input int value);
    add_events(k, value - event_count[k]);
  endtask

  // reads
  task automatic read_low(input int k, output logic [7:0] value);
    ring_read(COUNTER_ADDRESS + 11'(2 * k), 1'b0, value);
  endtask

  task automatic read_high(input int k, output logic [7:0] value);
    ring_read(COUNTER_ADDRESS + 11'(2 * k + 1), 1'b0, value);
  endtask

  task automatic check_counter(input int k, input string when);
    logic [7:0] low;
    logic [7:0] high;
    int expect_value = expected_value(k);
    read_low(k, low);
    read_high(k, high);
    if ({high, low} != 16'(expect_value)) begin
      fail($sformatf("counter %0d (%s) %s reads 0x%02h%02h after %0d events, expected 0x%04h",
        k, COUNTER_NAMES[k], when, high, low, event_count[k], expect_value));
    end
  endtask

  task automatic check_all(input string when);
    for (int k = 0; k < 4; k++) begin
      check_counter(k, when);
    end
  endtask

  // The high byte must come from the low-byte read, not from the counter as
  // it stands at the high-byte read.
  task automatic check_holding(input int k, input int count, input string when);
    logic [7:0] low;
    logic [7:0] high;
    int held = expected_value(k);
    read_low(k, low);
    add_events(k, count);
    read_high(k, high);
    if (low != 8'(held) || high != 8'(held >> 8)) begin
      fail($sformatf("counter %0d %s: low byte 0x%02h and held high byte 0x%02h after %0d more events, expected 0x%04h",
        k, when, low, high, count, held));
    end
  endtask

  task automatic check_status(input string when);
    logic [7:0] status;
    logic [7:0] expect_status = {5'd0, rejected_flag, locked, swap_pending};
    ring_read(CONTROL_ADDRESS, 1'b0, status);
    if (status != expect_status) begin
      fail($sformatf("status %s is 0x%02h, expected 0x%02h", when, status, expect_status));
    end
  endtask

  // one counter from below its limit to well past it
  task automatic run_counter(input int k);
    check_counter(k, "before its events");
    add_to(k, 300);
    check_counter(k, "below the limit");
    check_holding(k, 512, "below the limit");
    check_counter(k, "below the limit");

    add_to(k, 'hFEFF);
    check_holding(k, 1, "across its top byte");
    check_counter(k, "below the limit");
    add_to(k, COUNTER_LIMIT - 1);
    check_counter(k, "one event short of the limit");

    add_events(k, 1);
    check_counter(k, "at the limit");
    check_holding(k, PAST_LIMIT, "at the limit");
    check_counter(k, "past the limit");
    add_events(k, PAST_LIMIT);
    check_counter(k, "past the limit");
    check_all($sformatf("after the events of counter %0d", k));
    note($sformatf("counter %0d (%s) reads 0x%04h after %0d events", k, COUNTER_NAMES[k],
      expected_value(k), event_count[k]));
  endtask

  // rejected-write flag with counter 3 at its limit
  task automatic check_flag_at_limit();
    check_status("with counter 3 at the limit");
    ring_write(CONTROL_ADDRESS, CLEAR_REJECTED, 1'b0);
    check_status("after the flag was cleared");

    add_events(3, 1);
    check_status("after a rejected table write");
    check_counter(3, "after a rejected table write");

    ring_write(CONTROL_ADDRESS, CLEAR_REJECTED, 1'b0);
    ring_write(SHADOW_ADDRESS, TABLE_DATA, 1'b0);
    check_status("after an accepted table write");
    check_counter(3, "after an accepted table write");

    ring_write(UNMAPPED_ADDRESS, 8'h5A, 1'b1);
    check_status("after a write to an unmapped address");
    check_counter(3, "after a write to an unmapped address");
    note($sformatf("rejected-write flag checked with counter 3 at 0x%04h", expected_value(3)));
  endtask

  task automatic ring_reset_pulse();
    ring_rst_n = 1'b0;
    repeat (20) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (8) @(negedge ring_clk);
  endtask

  task automatic check_read_error(input logic [10:0] address, input string when);
    logic [7:0] value;
    ring_read(address, 1'b1, value);
    if (value != 8'd0) begin
      fail($sformatf("error response to the read of 0x%03h %s carries 0x%02h, expected 0", address, when, value));
    end
  endtask

  // The response checks the echo of the written byte.
  task automatic check_write_error(input logic [10:0] address, input logic [7:0] data, input string when);
    logic [7:0] echo;
    bit error;
    ring_access(1'b1, address, data, echo, error);
    if (error != 1'b1) begin
      fail($sformatf("write of 0x%02h to 0x%03h %s answered without error", data, address, when));
    end
  endtask

  // writes to the read-only addresses
  // Each is rejected like a write to an unmapped address. The flag is
  // cleared first, so that the status read shows this write setting it.
  task automatic check_counter_writes(input string when);
    for (logic [10:0] address = COUNTER_ADDRESS; address <= ZERO_ADDRESS; address++) begin
      logic [7:0] data = COUNTER_DATA + 8'(address - COUNTER_ADDRESS);
      ring_write(CONTROL_ADDRESS, CLEAR_REJECTED, 1'b0);
      ring_write(address, data, 1'b1);
      check_status($sformatf("after a write to 0x%03h %s", address, when));
      check_all($sformatf("after a write to 0x%03h %s", address, when));
    end
    note($sformatf("writes to 0x%03h to 0x%03h rejected %s, counter 3 now 0x%04h", COUNTER_ADDRESS,
      ZERO_ADDRESS, when, expected_value(3)));
  endtask

  // one holding register for the four counters
  task automatic check_held_byte(input int k, input logic [7:0] expect_high, input string when);
    logic [7:0] high;
    read_high(k, high);
    if (high != expect_high) begin
      fail($sformatf("high byte of counter %0d %s reads 0x%02h, expected the held 0x%02h", k, when, high, expect_high));
    end
  endtask

  task automatic check_single_holding();
    logic [7:0] low;
    logic [7:0] value;
    logic [7:0] held;

    for (int k = 0; k < 4; k++) begin
      add_to(k, DISTINCT_VALUES[k]);
    end
    check_all("with four different high bytes");

    for (int first = 0; first < 4; first++) begin
      for (int second = 0; second < 4; second++) begin
        read_low(first, low);
        if (low != 8'(expected_value(first))) begin
          fail($sformatf("low byte of counter %0d reads 0x%02h, expected 0x%02h", first, low,
            8'(expected_value(first))));
        end
        check_held_byte(second, 8'(expected_value(first) >> 8), $sformatf("after the low byte of counter %0d", first));
      end
    end

    // Only a read of a low-byte address loads the holding register.
    read_low(0, low);
    held = 8'(expected_value(0) >> 8);
    check_status("between the low and the high byte");
    for (int address = HIGH_WATER_ADDRESS; address <= ZERO_ADDRESS; address++) begin
      ring_read(11'(address), 1'b0, value);
      if (value != 8'd0) begin
        fail($sformatf("0x%03h reads 0x%02h with no fill, expected 0", address, value));
      end
    end
    check_read_error(UNMAPPED_ADDRESS, "between the low and the high byte");
    for (int k = 1; k < 4; k++) begin
      ring_write(COUNTER_ADDRESS + 11'(2 * k), COUNTER_DATA, 1'b1);
    end
    ring_write(CONTROL_ADDRESS, CLEAR_REJECTED, 1'b0);
    for (int k = 3; k >= 0; k--) begin
      check_held_byte(k, held, "after other reads and writes");
    end

    // The ring reset leaves the holding register and the counters alone.
    read_low(2, low);
    ring_reset_pulse();
    check_held_byte(0, 8'(expected_value(2) >> 8), "after a ring reset");
    check_all("after a ring reset");
    check_status("after a ring reset");
    note("one holding register serves all four counters and keeps its byte across a ring reset");
  endtask

  // core reset of the saturated counters
  // The pin falls with the last byte of a read, so the node abandons it. The
  // requests that follow come while the node sees the core in reset.
  task automatic core_reset_pulse();
    logic [7:0] value;
    bit error;
    read_low(2, value);

    fork
      ring_access(1'b0, COUNTER_ADDRESS, 8'd0, value, error);
      begin
        repeat (4) @(negedge ring_clk);
        core_rst_n = 1'b0;
      end
    join
    if (error != 1'b1 || value != 8'd0) begin
      fail($sformatf("read of 0x%03h cut short by the core reset answered with error %0b and 0x%02h, expected 1 and 0",
        COUNTER_ADDRESS, error, value));
    end

    repeat (4) @(negedge ring_clk);
    check_read_error(COUNTER_ADDRESS, "during the core reset");
    check_read_error(COUNTER_ADDRESS + 11'd1, "during the core reset");
    check_read_error(CONTROL_ADDRESS, "during the core reset");
    check_write_error(COUNTER_ADDRESS + 11'd6, COUNTER_DATA, "during the core reset");
    check_write_error(SHADOW_ADDRESS, TABLE_DATA, "during the core reset");
    core_rst_n = 1'b1;
    repeat (8) @(negedge ring_clk);
    event_count = '{0, 0, 0, 0};
    rejected_flag = 1'b0;
  endtask

  // Read before any low byte, the high bytes give the byte held from before
  // the reset.
  task automatic check_after_reset();
    int counts [4] = '{3, 5, 7, 4};
    for (int k = 0; k < 4; k++) begin
      check_held_byte(k, 8'hFF, "after the core reset");
    end
    check_all("after the core reset");
    check_status("after the core reset");
    for (int k = 0; k < 4; k++) begin
      add_events(k, counts[k]);
    end
    check_all("counting again after the core reset");
    for (int k = 0; k < 4; k++) begin
      add_events(k, PAST_LIMIT);
    end
    check_all("counting again after the core reset");
    note("the holding register kept 0xff across the core reset, and every counter read 0 and counted from 0");
  endtask

  initial begin
    #(100.0);
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (8) @(negedge ring_clk);
    watching = 1'b1;

    check_all("after power-up");
    check_status("after power-up");

    for (int k = 0; k < 4; k++) begin
      run_counter(k);
    end
    check_flag_at_limit();
    check_counter_writes("at the limit");

    core_reset_pulse();
    check_after_reset();
    check_single_holding();
    check_counter_writes("below the limit");

    if (table_writes_seen != table_writes) begin
      fail($sformatf("%0d table writes reached cfg_wr, expected %0d", table_writes_seen, table_writes));
    end
    note($sformatf("%0d ring accesses, responses at most %0d ring cycles after their requests",
      accesses, response_max));
    $display("BENCH PASS");
    $finish;
  end

endmodule
