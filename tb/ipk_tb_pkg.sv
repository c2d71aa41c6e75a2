// Stimulus and checking classes of the chitwan_ipk testbench
package ipk_tb_pkg;

  import ipk_pkg::*;
  import ipk_ref_pkg::*;

  int unsigned bench_failures = 0;

  function automatic void bench_fail(string message);
    bench_failures++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    $finish;
  endfunction

  function automatic void bench_note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // Own generator, so that a seed gives the same run in every simulator
  class ipk_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) begin
        state = 64'd1;
      end
      void'(next64());
      void'(next64());
    endfunction

    function longint unsigned next64();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int range(int low, int high);
      longint unsigned span = longint'(high - low + 1);
      return low + int'(next64() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  function automatic lane_word_t idle_word(ipk_random random);
    lane_word_t word;
    word.data = random.next64();
    if (word.data[63:16] == MARKER_PATTERN) begin
      word.data[63] = ~word.data[63];
    end
    word.start = 1'b1;
    word.stop = 1'b1;
    word.count = 3'(random.range(0, 7));
    return word;
  endfunction

  // stream entries
  localparam logic [1:0] ENTRY_DATA = 2'd0;
  localparam logic [1:0] ENTRY_IDLE = 2'd1;
  localparam logic [1:0] ENTRY_BREAK = 2'd2;
  localparam logic [1:0] ENTRY_GAP = 2'd3;

  typedef struct packed {
    logic [1:0] kind;
    lane_word_t word;
  } entry_t;

  localparam int MODE_AUTO = 0;
  localparam int MODE_DRAIN = 1;

  // Lane words of one channel
  class ipk_stream;
    int     chan;
    entry_t queue [$];
    int     mode;
    bit     in_packet;
    int     len_min;
    int     len_max;
    int     gap_pct;
    int     gap_max;
    int     idle_pct;
    int     partial_pct;
    int     split_pct;

    function new(int chan);
      this.chan = chan;
      mode = MODE_AUTO;
      in_packet = 1'b0;
      len_min = 64;
      len_max = 1500;
      gap_pct = 0;
      gap_max = 1;
      idle_pct = 0;
      partial_pct = 0;
      split_pct = 0;
    endfunction

    function void set_split(int percent);
      split_pct = percent;
    endfunction

    function void shape(int len_min, int len_max, int gap_pct, int gap_max, int idle_pct, int partial_pct);
      this.len_min = len_min;
      this.len_max = len_max;
      this.gap_pct = gap_pct;
      this.gap_max = gap_max;
      this.idle_pct = idle_pct;
      this.partial_pct = partial_pct;
    endfunction

    function void push_word(logic [1:0] kind, lane_word_t word);
      entry_t entry;
      entry.kind = kind;
      entry.word = word;
      queue.push_back(entry);
    endfunction

    // plain packets have full words and no idle words
    function void add_packet(ipk_random random, int length, bit plain);
      int left = length;
      bit first = 1'b1;
      while (left > 0) begin
        lane_word_t word;
        int count = 8;
        if (!plain && left > 8 && random.chance(partial_pct)) begin
          count = random.range(1, 7);
        end
        if (count > left) begin
          count = left;
        end
        if (!plain && !first && random.chance(idle_pct)) begin
          push_word(ENTRY_IDLE, idle_word(random));
        end
        word.data = random.next64();
        word.start = first;
        word.stop = (left == count);
        word.count = (count == 8) ? 3'd0 : 3'(count);
        push_word(ENTRY_DATA, word);
        left -= count;

        // An empty slot right after a start word flushes the end of the
        // packet before it while the new bytes stay behind.
        if (!plain && first && random.chance(split_pct)) begin
          push_word(ENTRY_GAP, '0);
        end
        first = 1'b0;
      end
    endfunction

    function void add_break();
      lane_word_t word = '0;
      push_word(ENTRY_BREAK, word);
    endfunction

    function void add_gap(int slots);
      lane_word_t word = '0;
      add_break();
      for (int k = 0; k < slots; k++) begin
        push_word(ENTRY_GAP, word);
      end
    endfunction

    function void refill(ipk_random random);
      add_packet(random, random.range(len_min, len_max), 1'b0);
      if (random.chance(gap_pct)) begin
        add_gap(random.range(1, gap_max));
      end
    endfunction

    // one data slot, reserved lanes already set
    function void fill(ipk_random random, ref slot_words_t words, input logic [3:0] reserved);
      int lane = 0;
      bit done = 1'b0;
      bit placed = 1'b0;
      while (lane < 4 && !done) begin
        entry_t entry;
        if (reserved[lane]) begin
          lane++;
          continue;
        end
        if (queue.size() == 0) begin
          if (mode == MODE_AUTO) begin
            refill(random);
          end else begin
            break;
          end
        end
        entry = queue[0];
        case (entry.kind)
          ENTRY_GAP: begin
            if (!placed) begin
              void'(queue.pop_front());
            end
            done = 1'b1;
          end
          ENTRY_BREAK: begin
            void'(queue.pop_front());
            done = 1'b1;
          end
          ENTRY_IDLE: begin
            void'(queue.pop_front());
            words[lane] = entry.word;
            lane++;
          end
          default: begin
            void'(queue.pop_front());
            words[lane] = entry.word;
            lane++;
            placed = 1'b1;
            if (entry.word.start) begin
              in_packet = 1'b1;
            end
            if (entry.word.stop) begin
              in_packet = 1'b0;
            end
          end
        endcase
      end
      for (int rest = 0; rest < 4; rest++) begin
        if (rest >= lane && !reserved[rest]) begin
          words[rest] = idle_word(random);
        end
      end
    endfunction
  endclass

  // scripted stream changes
  localparam int ACTION_MODE = 0;
  localparam int ACTION_SCRIPT = 1;

  typedef struct packed {
    longint at;
    int     chan;
    int     kind;
    int     arg;
    int     first;
    int     count;
  } action_t;

  localparam int CORRUPT_PATTERN = 0;
  localparam int CORRUPT_LANE = 1;
  localparam int CORRUPT_LOW_BITS = 2;

  // Slot stream of the sender. Every slot is kept, so that the scoreboard
  // can replay the stream from any marker at which the block may lock.
  class ipk_sender;
    ipk_random      random;
    ipk_stream   stream [CHANNELS];
    ipk_calendar calendar;

    slot_words_t words_q [$];
    int          chan_q [$];
    bit          swap_q [$];
    real         arrive_q [$];
    logic [3:0]  sent_q [$];
    longint      generated;

    int          delay [4];
    longint      last_sent [4];
    int          junk_pct;

    ipk_calendar calendar_at [longint];
    bit          swap_at [longint];
    logic [3:0]  flag_at [longint];
    logic [3:0]  corrupt_at [longint];
    int          corrupt_kind_at [longint];
    logic [3:0]  lone_at [longint];
    action_t     actions [$];
    entry_t      script [$];

    function new(longint unsigned seed);
      random = new(seed);
      for (int c = 0; c < CHANNELS; c++) begin
        stream[c] = new(c);
      end
      calendar = new();
      generated = 0;
      for (int lane = 0; lane < 4; lane++) begin
        delay[lane] = 0;
        last_sent[lane] = -1;
      end
      junk_pct = 30;
    endfunction

    function longint next_marker(longint after);
      return ((after / MARKER_PERIOD) + 1) * MARKER_PERIOD;
    endfunction

    // first marker not built yet
    function longint free_marker(int margin);
      return next_marker(generated + margin);
    endfunction

    function void require_future(longint at, string what);
      if (at < generated) begin
        bench_fail($sformatf("bench: %s planned at slot %0d but slot %0d is already built", what, at, generated));
      end
    endfunction

    function void plan_calendar(longint at, ipk_calendar next, bit swap);
      require_future(at, "calendar change");
      calendar_at[at] = next;
      swap_at[at] = swap;
    endfunction

    function void plan_flag(longint at, logic [3:0] lanes);
      require_future(at, "swap flag");
      flag_at[at] = lanes;
    endfunction

    function void plan_corrupt(longint at, logic [3:0] lanes, int kind);
      require_future(at, "corrupted marker");
      corrupt_at[at] = lanes;
      corrupt_kind_at[at] = kind;
    endfunction

    function void plan_lone(longint at, int lane);
      require_future(at, "lone marker");
      lone_at[at] = 4'(1 << lane);
    endfunction

    function void plan_mode(longint at, int chan, int mode);
      action_t action;
      require_future(at, "stream mode");
      action = '0;
      action.at = at;
      action.chan = chan;
      action.kind = ACTION_MODE;
      action.arg = mode;
      actions.push_back(action);
    endfunction

    // words queued when slot 'at' is built
    function void plan_script(longint at, int chan, entry_t entries [$]);
      action_t action;
      require_future(at, "scripted words");
      action = '0;
      action.at = at;
      action.chan = chan;
      action.kind = ACTION_SCRIPT;
      action.first = script.size();
      action.count = entries.size();
      foreach (entries[k]) begin
        script.push_back(entries[k]);
      end
      actions.push_back(action);
    endfunction

    function void apply_actions(longint index);
      int k = 0;
      while (k < actions.size()) begin
        if (actions[k].at <= index) begin
          action_t action = actions[k];
          if (action.kind == ACTION_MODE) begin
            stream[action.chan].mode = action.arg;
          end else begin
            for (int e = 0; e < action.count; e++) begin
              stream[action.chan].queue.push_back(script[action.first + e]);
            end
          end
          actions.delete(k);
        end else begin
          k++;
        end
      end
    endfunction

    function lane_word_t junk_word();
      lane_word_t word;
      word.data = random.next64();
      word.start = random.chance(10);
      word.stop = word.start ? 1'b0 : random.chance(10);
      word.count = 3'(random.range(0, 7));
      return word;
    endfunction

    function lane_word_t corrupt(lane_word_t word, int lane, int kind);
      lane_word_t changed = word;
      case (kind)
        CORRUPT_PATTERN: changed.data[40] = ~changed.data[40];
        CORRUPT_LANE: changed.data[15:8] = 8'((lane + 1) % 4);
        default: changed.data[5] = 1'b1;
      endcase
      return changed;
    endfunction

    function void build_slot();
      longint index = generated;
      slot_words_t words;
      int chan = SLOT_MARKER;
      bit swap = 1'b0;
      apply_actions(index);
      if (is_marker_slot(index)) begin
        logic [3:0] flags = flag_at.exists(index) ? flag_at[index] : 4'd0;
        if (calendar_at.exists(index)) begin
          calendar = calendar_at[index];
          swap = swap_at[index];
        end
        calendar.restart();
        for (int lane = 0; lane < 4; lane++) begin
          words[lane] = marker_word(lane, flags[lane]);
        end
        if (corrupt_at.exists(index)) begin
          for (int lane = 0; lane < 4; lane++) begin
            if (corrupt_at[index][lane]) begin
              words[lane] = corrupt(words[lane], lane, corrupt_kind_at[index]);
            end
          end
        end
      end else begin
        logic [3:0] lone = lone_at.exists(index) ? lone_at[index] : 4'd0;
        chan = calendar.next();
        for (int lane = 0; lane < 4; lane++) begin
          if (lone[lane]) begin
            words[lane] = marker_word(lane, 1'b0);
          end
        end
        if (chan >= 0) begin
          stream[chan].fill(random, words, lone);
        end else begin
          for (int lane = 0; lane < 4; lane++) begin
            if (!lone[lane]) begin
              words[lane] = random.chance(junk_pct) ? junk_word() : idle_word(random);
            end
          end
        end
      end
      words_q.push_back(words);
      chan_q.push_back(chan);
      swap_q.push_back(swap);
      arrive_q.push_back(0.0);
      sent_q.push_back(4'd0);
      generated++;
    endfunction

    function void build_to(longint index);
      while (generated <= index) begin
        build_slot();
      end
    endfunction

    // lane word for one rx cycle
    function lane_word_t lane_word(int lane, longint cycle, real sample_ns);
      longint index = cycle - delay[lane];
      if (index < 0) begin
        return idle_word(random);
      end
      build_to(index);
      if (sample_ns > arrive_q[index]) begin
        arrive_q[index] = sample_ns;
      end
      sent_q[index][lane] = 1'b1;
      last_sent[lane] = index;
      return words_q[index][lane];
    endfunction

    // newest slot sent on every lane
    function longint latest_sent();
      longint value = last_sent[0];
      for (int lane = 1; lane < 4; lane++) begin
        if (last_sent[lane] < value) begin
          value = last_sent[lane];
        end
      end
      return value;
    endfunction

    function longint earliest_sent();
      longint value = last_sent[0];
      for (int lane = 1; lane < 4; lane++) begin
        if (last_sent[lane] > value) begin
          value = last_sent[lane];
        end
      end
      return value;
    endfunction

    // A slot that a lane skipped, because its delay was cut while the lanes
    // were in reset, never arrived.
    function bit arrived(longint index);
      return index <= latest_sent() && sent_q[index] == 4'b1111;
    endfunction

    function real arrival(longint index);
      return arrive_q[index];
    endfunction
  endclass

  // Expected stream from one lock
  class ipk_epoch;
    ipk_ref_model model;
    longint       start;
    longint       next_index;

    function new(longint start);
      model = new();
      this.start = start;
      next_index = start + 1;
    endfunction

    // stop_at_output: a lock point under trial needs only its first segment
    function void advance(ipk_sender sender, longint limit, bit stop_at_output = 1'b0);
      while (next_index < limit && !(stop_at_output && model.out_q.size() > 0)) begin
        int chan = sender.chan_q[next_index];
        if (chan == SLOT_MARKER) begin
          model.marker(next_index, sender.swap_q[next_index]);
        end else begin
          model.data_slot(next_index, chan, sender.words_q[next_index]);
        end
        next_index++;
      end
    endfunction
  endclass

  // Every segment taken at the port is compared with the model. A new lock
  // is accepted only after an event that drops lock, and then the segments
  // of the old lock must be a prefix of what the model expected.
  class ipk_scoreboard;
    ipk_sender sender;
    ipk_epoch  current;

    // expected lock loss
    bit        armed;
    real       arm_ns;
    longint    arm_slot;
    string     arm_label;
    longint    search_slot;

    // margins, ns
    real       cut_margin_ns;
    real       end_margin_ns;
    real       latency_limit_ns;
    real       sweep_limit_ns;

    // results
    longint    taken;
    longint    accepted_full;
    longint    accepted_flush;
    longint    accepted_sweep;
    longint    accepted_kept;
    int        relocks;
    longint    lock_marker [$];
    longint    lock_words [$];
    bit        latency_on;
    real       latency_min_ns;
    real       latency_max_ns;
    longint    latency_samples;
    bit        window_on;
    real       window_start_ns;
    longint    window_words;
    longint    window_debt;
    ipk_epoch  window_epoch;
    longint    lock_credit;
    longint    round_from;
    longint    round_to;
    longint    round_bytes [CHANNELS];
    real       flush_offered_ns;
    longint    flush_slot;
    int        flush_then_full;
    int        recur_hist [8];
    int        undefined_flushes;
    int        flush_kept;
    int        kept_bytes;
    int        kept_recur_hist [8];

    function new(ipk_sender sender);
      this.sender = sender;
      current = null;
      armed = 1'b0;
      arm_ns = 0.0;
      arm_slot = 0;
      arm_label = "";
      search_slot = 0;
      cut_margin_ns = 40.0;
      end_margin_ns = 120.0;
      latency_limit_ns = 100.0;
      sweep_limit_ns = 1000.0;
      taken = 0;
      accepted_full = 0;
      accepted_flush = 0;
      accepted_sweep = 0;
      accepted_kept = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        round_bytes[c] = 0;
      end
      relocks = 0;
      latency_on = 1'b0;
      latency_min_ns = 1.0e9;
      latency_max_ns = 0.0;
      latency_samples = 0;
      window_on = 1'b0;
      window_start_ns = 0.0;
      window_words = 0;
      window_debt = 0;
      window_epoch = null;
      lock_credit = 0;
      round_from = 0;
      round_to = 0;
      flush_offered_ns = 0.0;
      flush_slot = 0;
      flush_then_full = 0;
      foreach (recur_hist[k]) begin
        recur_hist[k] = 0;
        kept_recur_hist[k] = 0;
      end
      undefined_flushes = 0;
      flush_kept = 0;
      kept_bytes = 0;
    endfunction

    // Segments of slots that arrived before the event, less the margin,
    // must still come. The new lock is at a marker from slot 'slot_min' on.
    function void arm(real event_ns, longint slot_min, string label);
      if (!armed) begin
        arm_ns = event_ns;
        arm_label = label;
      end
      arm_slot = slot_min;
      search_slot = sender.latest_sent();
      armed = 1'b1;
    endfunction

    // search start
    function void search_started();
      search_slot = sender.latest_sent();
    endfunction

    function bit same(ipk_segment expected, logic [255:0] data, logic [23:0] desc);
      return expected.data == data && expected.desc() == desc;
    endfunction

    function void collect(ipk_epoch epoch);
      undefined_flushes += epoch.model.undefined_flushes;
      flush_then_full += epoch.model.flush_then_full;
      flush_kept += epoch.model.flush_kept;
      kept_bytes += epoch.model.kept_bytes;
      foreach (recur_hist[k]) begin
        recur_hist[k] += epoch.model.recur_hist[k];
        kept_recur_hist[k] += epoch.model.kept_recur_hist[k];
      end
    endfunction

    function void accept(ipk_segment segment, real taken_ns, real offered_ns);
      if (sender.arrived(segment.slot) && taken_ns < sender.arrival(segment.slot)) begin
        bench_fail($sformatf("segment taken before its slot %0d arrived: %s", segment.slot, segment.show()));
      end
      case (segment.kind)
        SEG_FULL: accepted_full++;
        SEG_FLUSH: begin
          accepted_flush++;
          flush_offered_ns = offered_ns;
          flush_slot = segment.slot;
        end
        default: accepted_sweep++;
      endcase
      if (segment.kept) begin
        accepted_kept++;
      end
      lock_credit += segment.credit;
      if (window_on) begin
        window_words += segment.credit;
      end
      if (segment.slot >= round_from && segment.slot < round_to) begin
        round_bytes[segment.chan] += segment.round_bytes;
      end
      if (segment.kind == SEG_SWEEP) begin
        if (offered_ns > sender.arrival(segment.slot) + sweep_limit_ns) begin
          bench_fail($sformatf("channel %0d left the calendar and was flushed %0.1f ns after the round ended, limit %0.1f ns",
            segment.chan, offered_ns - sender.arrival(segment.slot), sweep_limit_ns));
        end
      end else if (latency_on) begin
        real latency = offered_ns - sender.arrival(segment.slot);
        latency_samples++;
        if (latency < latency_min_ns) begin
          latency_min_ns = latency;
        end
        if (latency > latency_max_ns) begin
          latency_max_ns = latency;
        end
        if (latency > latency_limit_ns) begin
          bench_fail($sformatf("latency %0.3f ns from the arrival of slot %0d to seg_valid, limit %0.3f ns: %s",
            latency, segment.slot, latency_limit_ns, segment.show()));
        end
      end
    endfunction

    function bit match(ipk_epoch epoch, logic [255:0] data, logic [23:0] desc, real taken_ns, real offered_ns);
      ipk_ref_model model = epoch.model;
      if (model.out_q.size() > 0 && same(model.out_q[0], data, desc)) begin
        accept(model.out_q.pop_front(), taken_ns, offered_ns);
        return 1'b1;
      end
      foreach (model.sweep_q[k]) begin
        if (same(model.sweep_q[k], data, desc)) begin
          ipk_segment segment = model.sweep_q[k];
          foreach (model.out_q[j]) begin
            if (model.out_q[j].chan == segment.chan && model.out_q[j].slot < segment.slot) begin
              bench_fail($sformatf("flush of channel %0d overtook its segment of slot %0d", segment.chan, model.out_q[j].slot));
            end
          end
          model.sweep_q.delete(k);
          accept(segment, taken_ns, offered_ns);
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // end of the old lock
    function void close(ipk_epoch epoch);
      epoch.advance(sender, sender.generated);
      foreach (epoch.model.out_q[k]) begin
        ipk_segment segment = epoch.model.out_q[k];
        if (sender.arrived(segment.slot) && sender.arrival(segment.slot) < arm_ns - cut_margin_ns) begin
          bench_fail($sformatf("%s: segment of slot %0d (arrived %0.1f ns) was lost, the event was at %0.1f ns: %s",
            arm_label, segment.slot, sender.arrival(segment.slot), arm_ns, segment.show()));
        end
      end
      collect(epoch);
    endfunction

    function string diagnose(logic [255:0] data, logic [23:0] desc);
      string text = $sformatf("got %s", show_desc(desc));
      if (current == null) begin
        return {text, "; no lock point matches"};
      end
      foreach (current.model.out_q[k]) begin
        ipk_segment segment = current.model.out_q[k];
        if (segment.chan == int'(desc[5:0])) begin
          int first_diff = -1;
          for (int b = 0; b < 32; b++) begin
            if (first_diff < 0 && segment.data[8 * b +: 8] != data[8 * b +: 8]) begin
              first_diff = b;
            end
          end
          text = {text, $sformatf("; next of this channel is %s (slot %0d, queue position %0d)", segment.show(), segment.slot, k)};
          if (first_diff >= 0) begin
            text = {text, $sformatf(", first differing byte %0d: expected %02h got %02h",
              first_diff, segment.data[8 * first_diff +: 8], data[8 * first_diff +: 8])};
          end else begin
            text = {text, ", same bytes"};
          end
          break;
        end
      end
      if (current.model.out_q.size() > 0) begin
        text = {text, $sformatf("; head of the expected stream is %s", current.model.out_q[0].show())};
      end else begin
        text = {text, "; nothing is expected"};
      end
      return text;
    endfunction

    function void receive(logic [255:0] data, logic [23:0] desc, real taken_ns, real offered_ns);
      taken++;
      if (current != null) begin
        current.advance(sender, sender.generated);
        if (match(current, data, desc, taken_ns, offered_ns)) begin
          return;
        end
      end
      if (armed) begin
        longint marker = (arm_slot <= 0) ? 0 : sender.next_marker(arm_slot - 1);
        while (marker < sender.generated) begin
          ipk_epoch candidate = new(marker);
          candidate.advance(sender, sender.generated, 1'b1);
          if (candidate.model.out_q.size() > 0 && same(candidate.model.out_q[0], data, desc)) begin
            if (current != null) begin
              close(current);
            end
            current = candidate;
            lock_credit = 0;
            relocks++;
            lock_marker.push_back(marker);
            lock_words.push_back(marker - search_slot);
            bench_note($sformatf("scoreboard: %s, lock at marker slot %0d, %0d words after the search started",
              arm_label, marker, marker - search_slot));
            armed = 1'b0;
            void'(match(current, data, desc, taken_ns, offered_ns));
            return;
          end
          marker += MARKER_PERIOD;
        end
      end
      bench_fail({"segment does not match the expected stream: ", diagnose(data, desc)});
    endfunction

    // segments the model still expects
    function int due();
      if (current == null) begin
        return 0;
      end
      current.advance(sender, sender.generated);
      return current.model.out_q.size() + current.model.sweep_q.size();
    endfunction

    // lane words of the current lock up to a slot, credited or still owed
    function longint credit_through(longint last);
      ipk_epoch probe = new(current.start);
      longint total;
      probe.advance(sender, last + 1);
      total = probe.model.pending_control;
      foreach (probe.model.out_q[k]) begin
        total += probe.model.out_q[k].credit;
      end
      foreach (probe.model.sweep_q[k]) begin
        total += probe.model.sweep_q[k].credit;
      end
      for (int c = 0; c < CHANNELS; c++) begin
        foreach (probe.model.state[c].residue[k]) begin
          total += probe.model.state[c].residue[k].credit;
        end
      end
      return total;
    endfunction

    // Only lane words of slots that arrive after the opening count. Words
    // still inside the block when the window opens are taken off what it
    // collects, and its time starts at the arrival of the last slot before
    // it. With equal lane rates the figure therefore stays below four words
    // per rx cycle, short by the words held inside the block at the close.
    function void open_window();
      longint last = sender.latest_sent();
      if (current == null) begin
        bench_fail("throughput window opened with no lock");
        return;
      end
      window_on = 1'b1;
      window_epoch = current;
      window_start_ns = sender.arrival(last);
      window_debt = credit_through(last) - lock_credit;
      window_words = 0;
    endfunction

    function real close_window(real now_ns);
      longint last = sender.latest_sent();
      longint held = credit_through(last) - lock_credit;
      longint counted = window_words - window_debt;
      window_on = 1'b0;
      if (current != window_epoch) begin
        bench_fail("lock changed while the throughput window was open");
      end
      bench_note($sformatf("throughput window %0.1f ns: %0d lane words in, %0d out, %0d still in the block",
        now_ns - window_start_ns, counted + held, counted, held));
      return real'(counted) * 64.0 / (now_ns - window_start_ns);
    endfunction

    function void final_check(real end_ns);
      if (current != null) begin
        current.advance(sender, sender.generated);
        foreach (current.model.out_q[k]) begin
          ipk_segment segment = current.model.out_q[k];
          if (sender.arrived(segment.slot) && sender.arrival(segment.slot) < end_ns - end_margin_ns) begin
            bench_fail($sformatf("segment of slot %0d (arrived %0.1f ns) never came: %s",
              segment.slot, sender.arrival(segment.slot), segment.show()));
          end
        end
        foreach (current.model.sweep_q[k]) begin
          ipk_segment segment = current.model.sweep_q[k];
          if (sender.arrival(segment.slot) + sweep_limit_ns < end_ns) begin
            bench_fail($sformatf("flush of channel %0d after it left the calendar never came: %s", segment.chan, segment.show()));
          end
        end
        collect(current);
      end
      if (undefined_flushes > 0) begin
        bench_fail("stimulus: a flush met two packet ends in one residue");
      end
    endfunction
  endclass

endpackage
