// Lane receive: one lane's elastic buffer from rx_clk to core_clk.
// The write side registers the lane word, flags an alignment marker, and writes
// the word into the two-clock macro and its sideband into flops behind a Gray
// write pointer. The read side keeps the sideband of the oldest readable word in
// a head register, so the deskew sees it straight from flops, and reads the word
// from the macro when the deskew pops a data slot. Each side clears its pointer
// only once the other side is sure to be in reset, so no running side ever
// samples a pointer that jumps.
module ipk_lane_rx #(
  parameter int LANE = 0
) (
  input  logic        rx_clk,
  /* verilator lint_off SYNCASYNCNET */  // the pin also enters the core domain through a plain synchronizer
  input  logic        rx_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic [63:0] rx_data,
  input  logic [4:0]  rx_ctl,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_reset,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        pop,
  input  logic        read,
  output logic        head_valid,
  output logic        head_start,
  output logic        head_end,
  output logic [2:0]  head_count,
  output logic        head_marker,
  output logic        head_swap,
  output logic [6:0]  fill,
  output logic [63:0] rd_data,
  output logic        overflow,
  output logic        lane_reset
);

  // The other side sees a reset through a two-stage synchronizer. We wait this
  // many own cycles before clearing a pointer, so the other side has stopped
  // looking at it by then.
  localparam int WRITE_CLEAR_CYCLES = 4;
  localparam int READ_CLEAR_CYCLES = 6;

  function automatic logic [6:0] binary_to_gray(input logic [6:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [6:0] gray_to_binary(input logic [6:0] gray);
    logic [6:0] binary;
    for (int i = 6; i >= 0; i--) begin
      binary[i] = ^(gray >> i);
    end
    return binary;
  endfunction

  logic [6:0] write_pointer;
  logic [6:0] write_gray;
  logic [6:0] read_pointer;
  logic [6:0] read_gray;
  logic [6:0] read_gray_rx;
  logic [6:0] write_gray_core;
  logic       overflow_toggle;
  logic       overflow_toggle_core;

  // ---------------------------------------------------------------------------
  // Write side (rx_clk)
  // ---------------------------------------------------------------------------

  // write-side reset
  logic own_rst_n;
  logic core_rst_n_rx;

  ipk_reset_sync #(
    .ASYNC_ASSERT (1'b1)
  ) u_lane_reset_sync (
    .clk       (rx_clk),
    .rst_n_in  (rx_rst_n),
    .test_mode (test_mode),
    .rst_n_out (own_rst_n)
  );

  ipk_reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_core_reset_sync_rx (
    .clk       (rx_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_rx)
  );

  // delayed pointer clear
  // A shift register of the reset, not a counter, times the clear: it needs no
  // reset of its own, so a power-up unknown is flushed out by the reset itself.
  logic                          write_hold;
  logic                          write_clear;
  logic [WRITE_CLEAR_CYCLES-2:0] write_hold_history;

  assign write_hold = !own_rst_n || !core_rst_n_rx;
  assign write_clear = write_hold && &write_hold_history;

  always_ff @(posedge rx_clk) begin
    write_hold_history <= {write_hold_history[WRITE_CLEAR_CYCLES-3:0], write_hold};
  end

  // input registers
  // A word that entered while the side was held is dropped with the rest.
  logic [63:0] word_in;
  logic [4:0]  control_in;
  logic        accept_in;

  always_ff @(posedge rx_clk) begin
    word_in <= rx_data;
    control_in <= rx_ctl;
  end

  always_ff @(posedge rx_clk) begin
    if (write_hold) begin
      accept_in <= 1'b0;
    end else begin
      accept_in <= 1'b1;
    end
  end

  // marker detection
  logic marker_in;
  logic swap_in;

  assign marker_in = control_in[4] && control_in[3] && word_in[63:16] == ipk_pkg::MARKER_PATTERN && word_in[15:8] == 8'(LANE) && word_in[7:1] == 7'd0;
  assign swap_in = marker_in && word_in[0];

  // full and overflow
  // Gray codes of N and N + 64 differ in their two top bits only.
  logic buffer_full;
  logic write_enable;
  logic overflow_event;

  assign buffer_full = write_gray == {~read_gray_rx[6:5], read_gray_rx[4:0]};
  assign write_enable = accept_in && !write_hold && !buffer_full;
  assign overflow_event = accept_in && !write_hold && buffer_full;

  // write pointer
  logic [6:0] write_pointer_next;

  assign write_pointer_next = write_pointer + 7'd1;

  always_ff @(posedge rx_clk) begin
    if (write_clear) begin
      write_pointer <= 7'd0;
      write_gray <= 7'd0;
      overflow_toggle <= 1'b0;
    end else begin
      if (write_enable) begin
        write_pointer <= write_pointer_next;
        write_gray <= binary_to_gray(write_pointer_next);
      end
      if (overflow_event) begin
        overflow_toggle <= !overflow_toggle;
      end
    end
  end

  // sideband flops
  // Each group of four entries has its own clock gate, opened by a write to
  // the group. Four entries to a gate cost less clock power than eight,
  // because a gate's clock pin draws about as much as two or three flops'.
  localparam int GROUP_BITS = 2;
  localparam int GROUP_ENTRIES = 1 << GROUP_BITS;

  // The array keeps one name, because the crossing constraints find the
  // flops by it. It is packed, so that no tool reads it as a memory with a
  // write clock for each group.
  /* verilator lint_off MULTIDRIVEN */  // one process for each entry, on its group's clock
  logic [63:0][6:0] sideband;
  /* verilator lint_on MULTIDRIVEN */

  for (genvar group = 0; group < 64 / GROUP_ENTRIES; group++) begin : g_group
    logic group_clk;

    ipk_clock_gate u_sideband_gate (
      .clk         (rx_clk),
      .enable      (write_enable && write_pointer[5:GROUP_BITS] == (6 - GROUP_BITS)'(group)),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    for (genvar offset = 0; offset < GROUP_ENTRIES; offset++) begin : g_entry
      always_ff @(posedge group_clk) begin
        if (write_pointer[GROUP_BITS-1:0] == GROUP_BITS'(offset)) begin
          sideband[GROUP_ENTRIES * group + offset] <= {control_in, marker_in, swap_in};
        end
      end
    end
  end

  // read pointer from core
  ipk_sync #(
    .WIDTH (7)
  ) u_read_pointer_sync (
    .clk (rx_clk),
    .d   (read_gray),
    .q   (read_gray_rx)
  );

  // ---------------------------------------------------------------------------
  // Elastic-buffer macro
  // ---------------------------------------------------------------------------

  ipk_eb_ram u_eb_ram (
    .wr_clk  (rx_clk),
    .wr_en   (write_enable),
    .wr_addr (write_pointer[5:0]),
    .wr_data (word_in),
    .rd_clk  (core_clk),
    .rd_en   (pop && read),
    .rd_addr (read_pointer[5:0]),
    .rd_data (rd_data)
  );

  // ---------------------------------------------------------------------------
  // Read side (core_clk)
  // ---------------------------------------------------------------------------

  // read-side reset
  logic lane_rst_n_core;

  ipk_reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_lane_reset_sync_core (
    .clk       (core_clk),
    .rst_n_in  (rx_rst_n),
    .test_mode (test_mode),
    .rst_n_out (lane_rst_n_core)
  );

  // delayed pointer clear
  logic                         read_hold;
  logic                         read_clear;
  logic [READ_CLEAR_CYCLES-2:0] read_hold_history;

  assign read_hold = core_reset || !lane_rst_n_core;
  assign read_clear = read_hold && &read_hold_history;
  assign lane_reset = read_hold;

  always_ff @(posedge core_clk) begin
    read_hold_history <= {read_hold_history[READ_CLEAR_CYCLES-3:0], read_hold};
  end

  // write pointer from rx
  ipk_sync #(
    .WIDTH (7)
  ) u_write_pointer_sync (
    .clk (core_clk),
    .d   (write_gray),
    .q   (write_gray_core)
  );

  // write pointer in binary
  // Registered once more, so that the head and the fill both rest on the same
  // value and the Gray decode stays out of the fill's subtraction.
  logic [6:0] write_binary_core;

  always_ff @(posedge core_clk) begin
    write_binary_core <= gray_to_binary(write_gray_core);
  end

  // head prefetch
  // The head register holds entry read_pointer when head_valid is set. The
  // fetch pointer names the next entry not yet in it (read_pointer plus
  // head_valid), so a single sideband mux serves the first fetch and
  // back-to-back pops alike.
  logic [6:0] fetch_pointer;
  logic [6:0] fetch_pointer_next;
  logic [6:0] read_pointer_next;
  logic       fetch_ready;
  logic       fetch_take;

  assign fetch_ready = write_binary_core != fetch_pointer;
  assign fetch_take = fetch_ready && (pop || !head_valid);
  assign fetch_pointer_next = fetch_pointer + 7'd1;
  assign read_pointer_next = read_pointer + 7'd1;

  always_ff @(posedge core_clk) begin
    if (read_clear) begin
      read_pointer <= 7'd0;
      read_gray <= 7'd0;
      fetch_pointer <= 7'd0;
    end else if (!read_hold) begin
      if (pop) begin
        read_pointer <= read_pointer_next;
        read_gray <= binary_to_gray(read_pointer_next);
      end
      if (fetch_take) begin
        fetch_pointer <= fetch_pointer_next;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_hold) begin
      head_valid <= 1'b0;
    end else if (pop || !head_valid) begin
      head_valid <= fetch_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    if (fetch_take && !read_hold) begin
      {head_start, head_end, head_count, head_marker, head_swap} <= sideband[fetch_pointer[5:0]];
    end
  end

  // fill
  // Taken against the read pointer after this cycle's pop, so it never counts
  // a word that has already left.
  logic [6:0] fill_now;
  logic [6:0] fill_after_pop;

  assign fill_now = write_binary_core - read_pointer;
  assign fill_after_pop = write_binary_core + ~read_pointer;

  always_ff @(posedge core_clk) begin
    if (read_hold) begin
      fill <= 7'd0;
    end else if (pop) begin
      fill <= fill_after_pop;
    end else begin
      fill <= fill_now;
    end
  end

  // overflow pulse
  logic overflow_toggle_seen;

  ipk_sync #(
    .WIDTH (1)
  ) u_overflow_sync (
    .clk (core_clk),
    .d   (overflow_toggle),
    .q   (overflow_toggle_core)
  );

  always_ff @(posedge core_clk) begin
    overflow_toggle_seen <= overflow_toggle_core;
  end

  always_ff @(posedge core_clk) begin
    if (read_hold) begin
      overflow <= 1'b0;
    end else begin
      overflow <= overflow_toggle_core != overflow_toggle_seen;
    end
  end

  // checks
  // They also watch the raw core reset pin, because the synchronizer holds no
  // defined value before its first clock.
  fill_in_range: assert property (@(posedge core_clk) disable iff (!core_rst_n || core_reset) fill <= 7'd64);

  pop_only_valid: assert property (@(posedge core_clk) disable iff (!core_rst_n || core_reset) !(pop && !head_valid));

  // The core clock is faster than any rx clock, so a running read side sees
  // the write pointer move by at most one step per cycle.
  write_pointer_steps: assert property (@(posedge core_clk) disable iff (!core_rst_n || read_hold) $countones(write_gray_core ^ $past(write_gray_core)) <= 1);

endmodule
