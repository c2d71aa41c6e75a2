// Reference model of the segment stream and the ring counters, for the testbench
package ipk_ref_pkg;

  import ipk_pkg::*;

  localparam int MARKER_PERIOD = 1024;
  localparam int ROUND_SLOTS = L1_ENTRIES * CAL_L2_DEPTH;

  // Bytes of the first 512 data slots of each period are counted per
  // channel. A round at the largest depth does not fit in a period, so the
  // window is fixed, and the calendars that are measured repeat within it.
  localparam int SHARE_SLOTS = 512;

  // lane word and slot
  typedef struct packed {
    logic [63:0] data;
    logic        start;
    logic        stop;
    logic [2:0]  count;
  } lane_word_t;

  typedef lane_word_t [3:0] slot_words_t;

  // slot channel codes
  localparam int SLOT_DROPPED = -1;
  localparam int SLOT_MARKER = -2;

  // segment kinds
  localparam int SEG_FULL = 0;
  localparam int SEG_FLUSH = 1;
  localparam int SEG_SWEEP = 2;

  // residue byte
  typedef struct packed {
    logic [7:0]  value;
    logic        first;
    logic        last;
    logic        full_round;
    logic [15:0] credit;
  } byte_t;

  function automatic logic is_control(lane_word_t word);
    return word.start && word.stop;
  endfunction

  function automatic logic is_marker(lane_word_t word, int lane);
    return is_control(word)
      && word.data[63:16] == MARKER_PATTERN
      && word.data[15:8] == 8'(lane)
      && word.data[7:1] == 7'd0;
  endfunction

  function automatic int valid_bytes(lane_word_t word);
    if (is_control(word)) begin
      return 0;
    end
    if (word.count == 3'd0) begin
      return 8;
    end
    return int'(word.count);
  endfunction

  function automatic lane_word_t marker_word(int lane, logic swap_flag);
    lane_word_t word;
    word.data = {MARKER_PATTERN, 8'(lane), 7'd0, swap_flag};
    word.start = 1'b1;
    word.stop = 1'b1;
    word.count = 3'd0;
    return word;
  endfunction

  function automatic logic is_marker_slot(longint index);
    return (index % MARKER_PERIOD) == 0;
  endfunction

  // ring counters
  // From release 1.2 a counter stops at 0xFFFF instead of wrapping to 0.
  localparam int COUNTER_MAX = 'hFFFF;

  function automatic int counter_value(longint events);
    return (events < COUNTER_MAX) ? int'(events) : COUNTER_MAX;
  endfunction

  // Channel calendar, one bank
  class ipk_calendar;
    int l1 [L1_ENTRIES];
    bit l2_valid [GROUPS][CAL_L2_DEPTH];
    int l2_chan [GROUPS][CAL_L2_DEPTH];
    int index;
    int ptr [GROUPS];

    function new();
      for (int i = 0; i < L1_ENTRIES; i++) begin
        l1[i] = 0;
      end
      for (int g = 0; g < GROUPS; g++) begin
        ptr[g] = 0;
        for (int e = 0; e < CAL_L2_DEPTH; e++) begin
          l2_valid[g][e] = 1'b0;
          l2_chan[g][e] = 0;
        end
      end
      index = 0;
    endfunction

    function ipk_calendar copy();
      ipk_calendar other = new();
      other.l1 = l1;
      other.l2_valid = l2_valid;
      other.l2_chan = l2_chan;
      other.index = index;
      other.ptr = ptr;
      return other;
    endfunction

    function void set_entry(int group, int entry, int chan);
      l2_valid[group][entry] = 1'b1;
      l2_chan[group][entry] = chan;
    endfunction

    function bit group_used(int group);
      for (int i = 0; i < L1_ENTRIES; i++) begin
        if (l1[i] == group) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function void restart();
      index = 0;
      for (int g = 0; g < GROUPS; g++) begin
        ptr[g] = 0;
      end
    endfunction

    // next data slot
    function int next();
      int group = l1[index];
      int entry = ptr[group];
      index = (index + 1) % L1_ENTRIES;
      ptr[group] = (ptr[group] + 1) % CAL_L2_DEPTH;
      if (l2_valid[group][entry]) begin
        return l2_chan[group][entry];
      end
      return SLOT_DROPPED;
    endfunction

    // channels of one marker period
    function void period(ref int channels [$]);
      ipk_calendar cursor = copy();
      cursor.restart();
      channels.delete();
      for (int s = 1; s < MARKER_PERIOD; s++) begin
        channels.push_back(cursor.next());
      end
    endfunction

    function bit holds(int chan);
      for (int i = 0; i < L1_ENTRIES; i++) begin
        int group = l1[i];
        for (int e = 0; e < CAL_L2_DEPTH; e++) begin
          if (l2_valid[group][e] && l2_chan[group][e] == chan) begin
            return 1'b1;
          end
        end
      end
      return 1'b0;
    endfunction
  endclass

  // Expected segment
  class ipk_segment;
    logic [255:0] data;
    int           chan;
    int           seq;
    bit           sop;
    bit           eop;
    int           end_off;
    bit           flushed;
    longint       slot;
    int           kind;
    int           credit;
    int           round_bytes;
    bit           kept;

    function logic [23:0] desc();
      logic [23:0] value;
      value = 24'd0;
      value[5:0] = 6'(chan);
      value[13:6] = 8'(seq);
      value[14] = sop;
      value[15] = eop;
      value[20:16] = 5'(end_off);
      value[21] = flushed;
      return value;
    endfunction

    function string show();
      return $sformatf("chan %0d seq %0d sop %0b eop %0b end_off %0d short %0b slot %0d kind %0d",
        chan, seq, sop, eop, end_off, flushed, slot, kind);
    endfunction
  endclass

  function automatic string show_desc(logic [23:0] desc);
    return $sformatf("chan %0d seq %0d sop %0b eop %0b end_off %0d short %0b top %0d",
      desc[5:0], desc[13:6], desc[14], desc[15], desc[20:16], desc[21], desc[23:22]);
  endfunction

  // Channel state
  class ipk_chan_state;
    bit    valid;
    bit    in_packet;
    int    seq;
    byte_t residue [$];

    function new();
      clear();
    endfunction

    function void clear();
      valid = 1'b0;
      in_packet = 1'b0;
      seq = 0;
      residue.delete();
    endfunction

    function bit holds_end();
      foreach (residue[k]) begin
        if (residue[k].last) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction
  endclass

  // The model is fed every slot that the block reads after lock, in order,
  // and queues segments in the order of the slots that complete them.
  class ipk_ref_model;
    ipk_chan_state state [CHANNELS];
    ipk_segment    out_q [$];
    ipk_segment    sweep_q [$];
    int            pending_control;
    int            watch_left;
    bit            watch_seen [CHANNELS];
    longint        last_flush_slot [CHANNELS];
    longint        last_slot [CHANNELS];

    // stimulus faults and coverage
    int undefined_flushes;
    int flush_then_full;
    int recur_hist [8];
    int flush_kept;
    int kept_bytes;
    int kept_recur_hist [8];
    bit kept_chan [CHANNELS];
    longint kept_slot [CHANNELS];

    function new();
      for (int c = 0; c < CHANNELS; c++) begin
        state[c] = new();
        last_flush_slot[c] = -10;
        last_slot[c] = -100;
        watch_seen[c] = 1'b0;
        kept_chan[c] = 1'b0;
        kept_slot[c] = 0;
      end
      pending_control = 0;
      watch_left = 0;
      undefined_flushes = 0;
      flush_then_full = 0;
      flush_kept = 0;
      kept_bytes = 0;
      foreach (recur_hist[k]) begin
        recur_hist[k] = 0;
        kept_recur_hist[k] = 0;
      end
    endfunction

    function ipk_segment emit(int chan, int take, bit flushed, longint slot, int kind);
      ipk_chan_state chan_state = state[chan];
      ipk_segment segment = new();
      segment.data = '0;
      segment.chan = chan;
      segment.seq = chan_state.seq;
      segment.sop = 1'b0;
      segment.eop = 1'b0;
      segment.end_off = 0;
      segment.flushed = flushed;
      segment.slot = slot;
      segment.kind = kind;
      segment.credit = 0;
      segment.round_bytes = 0;
      segment.kept = 1'b0;
      for (int k = 0; k < take; k++) begin
        byte_t item = chan_state.residue.pop_front();
        segment.data[8 * k +: 8] = item.value;
        if (item.first) begin
          segment.sop = 1'b1;
        end
        if (item.last) begin
          segment.eop = 1'b1;
          segment.end_off = k;
        end
        segment.credit += int'(item.credit);
        if (item.full_round) begin
          segment.round_bytes++;
        end
      end
      chan_state.seq = (chan_state.seq + 1) % 256;
      return segment;
    endfunction

    // Bytes up to the packet end leave as a short segment. Bytes of the
    // next packet behind the end stay as the new residue.
    function void flush(int chan, longint slot, int kind);
      ipk_chan_state chan_state = state[chan];
      int last_pos = -1;
      int ends = 0;
      ipk_segment segment;
      foreach (chan_state.residue[k]) begin
        if (chan_state.residue[k].last) begin
          if (last_pos < 0) begin
            last_pos = k;
          end
          ends++;
        end
      end
      if (ends > 1) begin
        undefined_flushes++;
      end
      segment = emit(chan, last_pos + 1, 1'b1, slot, kind);
      if (chan_state.residue.size() > 0) begin
        segment.kept = 1'b1;
        flush_kept++;
        kept_bytes += chan_state.residue.size();
        kept_chan[chan] = 1'b1;
        kept_slot[chan] = slot;
      end
      if (kind == SEG_SWEEP) begin
        sweep_q.push_back(segment);
      end else begin
        out_q.push_back(segment);
      end
      last_flush_slot[chan] = slot;
    endfunction

    // marker slot
    function void marker(longint index, bit swap);
      pending_control += 4;
      if (swap) begin
        watch_left = ROUND_SLOTS;
        for (int c = 0; c < CHANNELS; c++) begin
          watch_seen[c] = 1'b0;
        end
      end
    endfunction

    function void data_slot(longint index, int chan, slot_words_t words);
      ipk_chan_state chan_state;
      bit any_valid = 1'b0;
      bit starts_full = 1'b0;
      int taken = 0;
      bit full_round = (index % MARKER_PERIOD) <= SHARE_SLOTS;

      // round watched after a swap
      if (watch_left > 0) begin
        if (chan >= 0) begin
          watch_seen[chan] = 1'b1;
        end
        watch_left--;
        if (watch_left == 0) begin
          for (int c = 0; c < CHANNELS; c++) begin
            if (!watch_seen[c] && state[c].holds_end()) begin
              flush(c, index, SEG_SWEEP);
            end
          end
        end
      end

      if (chan < 0) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (is_control(words[lane])) begin
            pending_control++;
          end else begin
            pending_control = 0;
          end
        end
        return;
      end

      chan_state = state[chan];
      if (!chan_state.valid) begin
        chan_state.clear();
        chan_state.valid = 1'b1;
      end

      if (index - last_slot[chan] < 8) begin
        recur_hist[index - last_slot[chan]]++;
      end
      last_slot[chan] = index;

      // next slot after a flush that kept bytes
      if (kept_chan[chan]) begin
        if (index - kept_slot[chan] < 8) begin
          kept_recur_hist[index - kept_slot[chan]]++;
        end
        kept_chan[chan] = 1'b0;
      end

      for (int lane = 0; lane < 4; lane++) begin
        lane_word_t word = words[lane];
        int count = valid_bytes(word);
        int credit;
        if (is_control(word)) begin
          pending_control++;
          continue;
        end
        any_valid = 1'b1;
        credit = 1 + pending_control;
        pending_control = 0;
        if (word.start) begin
          chan_state.in_packet = 1'b1;
          if (lane == 0 && chan_state.residue.size() == 0) begin
            starts_full = 1'b1;
          end
        end
        if (chan_state.in_packet) begin
          for (int k = 0; k < count; k++) begin
            byte_t item;
            item.value = word.data[8 * k +: 8];
            item.first = word.start && k == 0;
            item.last = word.stop && k == count - 1;
            item.full_round = full_round;
            item.credit = (k == count - 1) ? 16'(credit) : 16'd0;
            chan_state.residue.push_back(item);
            taken++;
          end
        end
        if (word.stop) begin
          chan_state.in_packet = 1'b0;
        end
      end

      if (!any_valid) begin
        if (chan_state.holds_end()) begin
          flush(chan, index, SEG_FLUSH);
        end
        return;
      end

      if (starts_full && taken == 32 && last_flush_slot[chan] == index - 1) begin
        flush_then_full++;
      end

      if (chan_state.residue.size() >= 32) begin
        out_q.push_back(emit(chan, 32, 1'b0, index, SEG_FULL));
      end
    endfunction
  endclass

endpackage
