// Two-level channel calendar with an active and a shadow bank.
// A three-stage lookup (level-1 group, group pointer, level-2 entry) runs
// ahead of the deskew into a four-entry buffer, so the channel of the next
// data slot always waits in a register. Every marker slot restarts the
// lookup from entry 0, and a flagged marker swaps the banks while a swap is
// pending. After a swap we watch one round, then offer a flush slot for every
// channel that got no slot in it.
module ipk_calendar #(
  parameter int CAL_L2_DEPTH = ipk_pkg::CAL_L2_DEPTH
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        cfg_wr,
  input  logic [10:0] cfg_addr,
  // Bit 7 of a table write carries nothing.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  cfg_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        cfg_reject,
  input  logic        swap_req,
  output logic        swap_pending,

  input  logic        cal_step,
  input  logic        marker_step,
  input  logic        marker_swap,
  input  logic        cancel,
  output logic        cal_ready,
  output logic [5:0]  cal_chan,
  output logic        cal_chan_valid,

  output logic        flush_req,
  output logic [5:0]  flush_chan,
  input  logic        flush_ack
);

  localparam int GROUPS = ipk_pkg::GROUPS;
  localparam int L1_ENTRIES = ipk_pkg::L1_ENTRIES;
  localparam int CHANNELS = ipk_pkg::CHANNELS;
  localparam int POINTER_BITS = (CAL_L2_DEPTH > 16) ? 5 : ((CAL_L2_DEPTH > 8) ? 4 : 3);
  localparam int BUFFER_DEPTH = 4;
  localparam int ROUND_SLOTS = L1_ENTRIES * CAL_L2_DEPTH;

  // tables, [bank][group][entry]
  logic [2:0] level1 [2][L1_ENTRIES];
  logic       level2_valid [2][GROUPS][CAL_L2_DEPTH];
  logic [5:0] level2_chan [2][GROUPS][CAL_L2_DEPTH];
  logic       active;

  // ring write decode
  logic       level1_address;
  logic       level2_address;
  logic [4:0] write_entry;
  logic [2:0] write_group;
  logic       write_ok;

  assign level1_address = (cfg_addr[10:5] == 6'd0);
  assign level2_address = (cfg_addr[10:8] == 3'd1);
  assign write_entry = cfg_addr[4:0];
  assign write_group = cfg_addr[7:5];

  // The ring node sends only table addresses here.
  assign cfg_reject = cfg_wr & (swap_pending | (level2_address & (32'(write_entry) >= CAL_L2_DEPTH)));

  assign write_ok = cfg_wr & ~cfg_reject;

  // shadow bank rows
  // Each row has its own clock gate, opened by a ring write to the row or by
  // the reset that clears the row.
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic       level1_write;
    logic       level1_clk;
    logic [2:0] level1_row [L1_ENTRIES];

    assign level1_write = write_ok & level1_address & (active != 1'(bank));

    ipk_clock_gate u_level1_gate (
      .clk         (clk),
      .enable      (reset | level1_write),
      .test_enable (scan_en),
      .gated_clk   (level1_clk)
    );

    always_ff @(posedge level1_clk) begin
      for (int index = 0; index < L1_ENTRIES; index++) begin
        if (reset) begin
          level1_row[index] <= 3'd0;
        end else if (write_entry == 5'(index)) begin
          level1_row[index] <= cfg_data[2:0];
        end
      end
    end

    assign level1[bank] = level1_row;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic       level2_write;
      logic       level2_clk;
      logic [CAL_L2_DEPTH-1:0] valid_row;
      logic [5:0] chan_row [CAL_L2_DEPTH];

      assign level2_write = write_ok & level2_address & (active != 1'(bank)) & (write_group == 3'(group));

      ipk_clock_gate u_level2_gate (
        .clk         (clk),
        .enable      (reset | level2_write),
        .test_enable (scan_en),
        .gated_clk   (level2_clk)
      );

      always_ff @(posedge level2_clk) begin
        for (int entry = 0; entry < CAL_L2_DEPTH; entry++) begin
          if (reset) begin
            valid_row[entry] <= 1'b0;
          end else if (write_entry == 5'(entry)) begin
            valid_row[entry] <= cfg_data[6];
          end
        end
      end

      always_ff @(posedge level2_clk) begin
        for (int entry = 0; entry < CAL_L2_DEPTH; entry++) begin
          if (!reset && write_entry == 5'(entry)) begin
            chan_row[entry] <= cfg_data[5:0];
          end
        end
      end

      for (genvar entry = 0; entry < CAL_L2_DEPTH; entry++) begin : g_valid
        assign level2_valid[bank][group][entry] = valid_row[entry];
      end
      assign level2_chan[bank][group] = chan_row;
    end
  end

  // swap
  logic swap_take;

  assign swap_take = marker_step & marker_swap & swap_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      swap_pending <= 1'b0;
    end else if (swap_take) begin
      active <= ~active;
      swap_pending <= 1'b0;
    end else if (swap_req) begin
      swap_pending <= 1'b1;
    end
  end

  // lookup issue
  // committed counts lookups in flight plus buffered entries, so an issued
  // lookup always finds a free buffer entry three cycles later.
  logic [4:0] index;
  logic [2:0] committed;
  logic       issue;
  logic       consume;

  assign consume = cal_step & cal_ready;
  assign issue = (committed < 3'(BUFFER_DEPTH));

  always_ff @(posedge clk) begin
    if (reset || marker_step) begin
      index <= 5'd0;
      committed <= 3'd0;
    end else begin
      if (issue) begin
        index <= index + 5'd1;
      end
      committed <= committed + 3'(issue) - 3'(consume);
    end
  end

  // stage A: level-1 group
  logic       group_valid;
  logic [2:0] group;

  always_ff @(posedge clk) begin
    if (reset || marker_step) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    group <= level1[active][index];
  end

  // stage B: group pointer
  logic [POINTER_BITS-1:0] pointer [GROUPS];
  logic                    entry_valid;
  logic [2:0]              entry_group;
  logic [POINTER_BITS-1:0] entry_pointer;

  always_ff @(posedge clk) begin
    for (int slot_group = 0; slot_group < GROUPS; slot_group++) begin
      if (reset || marker_step) begin
        pointer[slot_group] <= '0;
      end else if (group_valid && group == 3'(slot_group)) begin
        if (32'(pointer[slot_group]) == CAL_L2_DEPTH - 1) begin
          pointer[slot_group] <= '0;
        end else begin
          pointer[slot_group] <= pointer[slot_group] + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || marker_step) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= group_valid;
    end
  end

  always_ff @(posedge clk) begin
    entry_group <= group;
    entry_pointer <= pointer[group];
  end

  // stage C: level-2 entry into the buffer
  logic [6:0] looked_up;
  logic [6:0] buffer [BUFFER_DEPTH];
  logic [2:0] buffered;
  logic [2:0] kept;

  assign looked_up = {level2_valid[active][entry_group][entry_pointer],
                      level2_chan[active][entry_group][entry_pointer]};
  assign kept = buffered - 3'(consume);

  always_ff @(posedge clk) begin
    if (reset || marker_step) begin
      buffered <= 3'd0;
    end else begin
      buffered <= kept + 3'(entry_valid);
    end
  end

  always_ff @(posedge clk) begin
    for (int position = 0; position < BUFFER_DEPTH; position++) begin
      if (entry_valid && kept == 3'(position)) begin
        buffer[position] <= looked_up;
      end else if (consume && position < BUFFER_DEPTH - 1) begin
        buffer[position] <= buffer[position + 1];
      end
    end
  end

  assign cal_ready = (buffered != 3'd0);
  assign cal_chan_valid = buffer[0][6];
  assign cal_chan = buffer[0][5:0];

  // round watch after a swap
  typedef enum logic [1:0] {
    SWEEP_IDLE,
    SWEEP_WATCH,
    SWEEP_WALK
  } sweep_state_t;

  sweep_state_t            sweep_state;
  logic [CHANNELS-1:0]     seen;
  logic [9:0]              watched;
  logic [6:0]              walk_next;

  // A lock drop clears every channel to zero state, so there is nothing
  // left to flush and we give up the watch.
  always_ff @(posedge clk) begin
    if (reset || cancel) begin
      sweep_state <= SWEEP_IDLE;
      watched <= 10'd0;
      walk_next <= 7'd0;
      flush_req <= 1'b0;
    end else if (swap_take) begin
      sweep_state <= SWEEP_WATCH;
      watched <= 10'd0;
      flush_req <= 1'b0;
    end else begin
      case (sweep_state)
        SWEEP_WATCH: begin
          if (consume) begin
            watched <= watched + 10'd1;
            if (32'(watched) == ROUND_SLOTS - 1) begin
              sweep_state <= SWEEP_WALK;
              walk_next <= 7'd0;
            end
          end
        end

        SWEEP_WALK: begin
          if (!flush_req || flush_ack) begin
            if (walk_next[6]) begin
              sweep_state <= SWEEP_IDLE;
              flush_req <= 1'b0;
            end else begin
              flush_req <= ~seen[walk_next[5:0]];
              walk_next <= walk_next + 7'd1;
            end
          end
        end

        default: begin
          flush_req <= 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_state == SWEEP_WALK && (!flush_req || flush_ack)) begin
      flush_chan <= walk_next[5:0];
    end
  end

  // channels seen in the watched round
  always_ff @(posedge clk) begin
    if (reset || swap_take) begin
      seen <= '0;
    end else if (sweep_state == SWEEP_WATCH && consume && cal_chan_valid) begin
      seen[cal_chan] <= 1'b1;
    end
  end

  // buffer and sweep sanity
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(cal_step && !cal_ready));
      assert (!(flush_ack && !flush_req));
      assert (!(cal_step && marker_step));
    end
  end

endmodule
