// Channel state loop of the byte packer.
// Every data or flush slot reads its channel's state word in cycle 0 and its
// residue in cycle 2, decides lengths, flags and the descriptor, and writes
// both back in cycle 5 while the packer moves the bytes. A slot of the same
// channel one to five cycles later sees the older slot's result through
// forwarding and the write-through bypass, so it behaves as if the two were
// far apart.
module ipk_chan_state (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         cancel,
  input  logic         scan_en,

  input  logic         s0_valid,
  input  logic [5:0]   s0_chan,
  input  logic         s1_valid,
  input  logic [5:0]   s1_chan,
  input  logic         s1_flush,
  input  logic [15:0]  s1_count,
  input  logic [3:0]   s1_start,
  input  logic [3:0]   s1_end,

  output logic         compact_valid,
  output logic [31:0]  byte_keep,
  output logic [3:0]   word1_offset,
  output logic [4:0]   word2_offset,
  output logic [4:0]   word3_offset,

  output logic         rotate_valid,
  output logic         rotate_emit,
  output logic         rotate_flush,
  output logic [4:0]   rotate_length,

  output logic         merge_valid,
  output logic         merge_push,
  output logic         merge_emit,
  output logic         merge_flush,
  output logic [4:0]   merge_length,
  output logic [4:0]   merge_end_offset,
  output logic [23:0]  merge_descriptor,
  output logic         residue_forward,
  output logic [247:0] residue,

  input  logic [247:0] residue_write
);

  typedef struct packed {
    logic       has_start;
    logic [4:0] end_offset;
    logic       holds_end;
    logic       in_packet;
    logic [7:0] sequence_number;
    logic [4:0] length;
  } state_t;

  typedef struct packed {
    logic [15:0] kept_count;
    logic [3:0]  offset1;
    logic [4:0]  offset2;
    logic [4:0]  offset3;
    logic [5:0]  total;
    logic        end_present;
    logic [4:0]  end_position;
    logic        start_present;
    logic [4:0]  start_position;
    logic        in_packet_after;
  } walk_t;

  // Walk the four words of a slot from a given in-packet state. Bytes are
  // kept from a start word up to and including the next end word. Each sum
  // is written out in full, so that synthesis builds shallow adder trees
  // rather than one ripple chain through the four words.
  function automatic walk_t walk(input logic in_packet,
                                 input logic [3:0] starts,
                                 input logic [3:0] ends,
                                 input logic [15:0] counts);
    walk_t      result;
    logic [4:0] open;
    logic [3:0] keep;
    logic [3:0] kept_ends;
    logic [4:0] count [4];
    logic [4:0] last_byte [4];

    open[0] = in_packet;
    for (int word = 0; word < 4; word++) begin
      keep[word] = open[word] | starts[word];
      open[word + 1] = keep[word] & ~ends[word];
      count[word] = keep[word] ? 5'(counts[4*word +: 4]) : 5'd0;
      last_byte[word] = 5'(counts[4*word +: 4]) - 5'd1;
    end
    kept_ends = keep & ends;

    // offsets and total
    result.kept_count = {count[3][3:0], count[2][3:0], count[1][3:0], count[0][3:0]};
    result.offset1 = count[0][3:0];
    result.offset2 = count[0] + count[1];
    result.offset3 = count[0] + count[1] + count[2];
    result.total = 6'(count[0]) + 6'(count[1]) + 6'(count[2]) + 6'(count[3]);
    result.in_packet_after = open[4];

    // last packet end
    result.end_present = |kept_ends;
    if (kept_ends[3]) begin
      result.end_position = count[0] + count[1] + count[2] + last_byte[3];
    end else if (kept_ends[2]) begin
      result.end_position = count[0] + count[1] + last_byte[2];
    end else if (kept_ends[1]) begin
      result.end_position = count[0] + last_byte[1];
    end else begin
      result.end_position = last_byte[0];
    end

    // last packet start
    result.start_present = |starts;
    if (starts[3]) begin
      result.start_position = result.offset3;
    end else if (starts[2]) begin
      result.start_position = result.offset2;
    end else if (starts[1]) begin
      result.start_position = 5'(result.offset1);
    end else begin
      result.start_position = 5'd0;
    end
    return result;
  endfunction

  // pipeline registers
  logic        valid2;
  logic        valid3;
  logic        valid4;
  logic        valid5;
  logic [5:0]  channel2;
  logic [5:0]  channel3;
  logic [5:0]  channel4;
  logic [5:0]  channel5;
  state_t      base2;
  state_t      state3;
  state_t      state4;
  state_t      state5;
  logic        in_packet2;
  logic [3:1]  forward2;
  logic [3:1]  forward3;
  logic [5:0]  total2;
  logic        end_present2;
  logic [4:0]  end_position2;
  logic        start_present2;
  logic [4:0]  start_position2;
  logic        emit3;
  logic        flush3;
  logic        segment_start3;
  logic        segment_end3;
  logic [4:0]  segment_end_offset3;
  logic [7:0]  sequence_number3;
  logic        segment_start4;
  logic        segment_end4;
  logic [4:0]  segment_end_offset4;
  logic [7:0]  sequence_number4;

  logic [ipk_pkg::CHANNELS-1:0] channel_valid;
  logic        previous_valid;
  logic [5:0]  previous_channel;
  state_t      previous_state;
  logic [247:0] previous_residue;

  logic        write_enable;
  // verilator lint_off UNUSEDSIGNAL
  // The macros are 64 bits wide, of which the info word uses 21 bits and the
  // residue 248.
  logic [63:0] info_read;
  logic [255:0] residue_read;
  // verilator lint_on UNUSEDSIGNAL

  assign write_enable = valid5 & ~cancel;

  // state macros
  // The info word is read in cycle 0 because the length loop needs it in
  // cycle 2. The residue is read in cycle 2 because the bytes are needed
  // only in cycle 4, which saves carrying 248 bits through three stages.
  ipk_state_ram u_ram_info (
    .clk     (core_clk),
    .wr_en   (write_enable),
    .wr_addr (channel5),
    .wr_data ({43'd0, state5}),
    .rd_en   (s0_valid),
    .rd_addr (s0_chan),
    .rd_data (info_read)
  );

  ipk_state_ram u_ram_residue0 (
    .clk     (core_clk),
    .wr_en   (write_enable),
    .wr_addr (channel5),
    .wr_data (residue_write[63:0]),
    .rd_en   (valid2),
    .rd_addr (channel2),
    .rd_data (residue_read[63:0])
  );

  ipk_state_ram u_ram_residue1 (
    .clk     (core_clk),
    .wr_en   (write_enable),
    .wr_addr (channel5),
    .wr_data (residue_write[127:64]),
    .rd_en   (valid2),
    .rd_addr (channel2),
    .rd_data (residue_read[127:64])
  );

  ipk_state_ram u_ram_residue2 (
    .clk     (core_clk),
    .wr_en   (write_enable),
    .wr_addr (channel5),
    .wr_data (residue_write[191:128]),
    .rd_en   (valid2),
    .rd_addr (channel2),
    .rd_data (residue_read[191:128])
  );

  ipk_state_ram u_ram_residue3 (
    .clk     (core_clk),
    .wr_en   (write_enable),
    .wr_addr (channel5),
    .wr_data ({8'd0, residue_write[247:192]}),
    .rd_en   (valid2),
    .rd_addr (channel2),
    .rd_data (residue_read[255:192])
  );

  // channel-valid bits
  always_ff @(posedge core_clk) begin
    if (core_reset || cancel) begin
      channel_valid <= '0;
    end else if (write_enable) begin
      channel_valid[channel5] <= 1'b1;
    end
  end

  // last write, for the distance-5 bypass
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      previous_valid <= 1'b0;
    end else begin
      previous_valid <= write_enable;
    end
  end

  // The younger slot reads these only after a write, so they load only
  // on one.
  logic previous_clk;

  ipk_clock_gate u_previous_gate (
    .clk         (core_clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    previous_channel <= channel5;
    previous_state <= state5;
    previous_residue <= residue_write;
  end

  // valid chain
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      valid5 <= 1'b0;
    end else begin
      valid2 <= s1_valid & ~cancel;
      valid3 <= valid2 & ~cancel;
      valid4 <= valid3 & ~cancel;
      valid5 <= valid4 & ~cancel;
    end
  end

  // stage clock gates
  // A stage's registers load only for a live slot. Every reader of them
  // also waits for that slot's valid bit, and a cancel kills the younger
  // slots with the older one, so no stale value is used.
  logic cycle2_clk;
  logic cycle3_clk;
  logic cycle4_clk;

  ipk_clock_gate u_cycle2_gate (
    .clk         (core_clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (cycle2_clk)
  );

  ipk_clock_gate u_cycle3_gate (
    .clk         (core_clk),
    .enable      (valid2),
    .test_enable (scan_en),
    .gated_clk   (cycle3_clk)
  );

  ipk_clock_gate u_cycle4_gate (
    .clk         (core_clk),
    .enable      (valid3),
    .test_enable (scan_en),
    .gated_clk   (cycle4_clk)
  );

  assign compact_valid = valid2;
  assign rotate_valid = valid3;
  assign merge_valid = valid4;

  // cycle 1: matches by distance
  logic [5:1] match;

  assign match[1] = valid2 & (channel2 == s1_chan);
  assign match[2] = valid3 & (channel3 == s1_chan);
  assign match[3] = valid4 & (channel4 == s1_chan);
  assign match[4] = valid5 & (channel5 == s1_chan);
  assign match[5] = previous_valid & (previous_channel == s1_chan);

  // cycle 1: write-through bypass
  // The macro returns the old word when the channel was written in cycle 0
  // or is written now, so we take the written word instead.
  state_t stored_state;
  state_t base_state;

  assign stored_state = channel_valid[s1_chan] ? state_t'(info_read[20:0]) : '0;
  assign base_state = match[4] ? state5 : match[5] ? previous_state : stored_state;

  // cycle 1: in-packet state and word walk
  // The in-packet bit is resolved here, one cycle ahead of the length loop,
  // so that the packer gets final offsets from flops in cycle 2.
  logic  in_packet_before;
  walk_t walk_outside;
  walk_t walk_inside;
  walk_t slot_walk;

  assign in_packet_before = match[1] ? in_packet2
                          : match[2] ? state3.in_packet
                          : match[3] ? state4.in_packet
                          : base_state.in_packet;

  assign walk_outside = walk(1'b0, s1_start, s1_end, s1_count);
  assign walk_inside = walk(1'b1, s1_start, s1_end, s1_count);
  assign slot_walk = in_packet_before ? walk_inside : walk_outside;

  always_ff @(posedge cycle2_clk) begin
    channel2 <= s1_chan;
    base2 <= base_state;
    in_packet2 <= slot_walk.in_packet_after;
    forward2 <= match[3:1];
    total2 <= slot_walk.total;
    end_present2 <= slot_walk.end_present;
    end_position2 <= slot_walk.end_position;
    start_present2 <= slot_walk.start_present;
    start_position2 <= slot_walk.start_position;
    word1_offset <= slot_walk.offset1;
    word2_offset <= slot_walk.offset2;
    word3_offset <= slot_walk.offset3;
    for (int word = 0; word < 4; word++) begin
      for (int position = 0; position < 8; position++) begin
        byte_keep[8*word + position] <= (4'(position) < slot_walk.kept_count[4*word +: 4]);
      end
    end
  end

  // cycle 2: forward from slots in cycles 3 to 5
  state_t current;

  assign current = forward2[1] ? state3
                 : forward2[2] ? state4
                 : forward2[3] ? state5
                 : base2;

  // cycle 2: length loop
  // A flush keeps any bytes of the next packet that follow the end in the
  // residue, moved down to byte 0, because a short segment can carry only
  // the bytes up to the end.
  logic       emit;
  logic       flush;
  logic [5:0] sum;
  logic [5:0] end_absolute;
  logic       start_late;
  logic [4:0] flush_length;
  logic       segment_start;
  logic       segment_end;
  logic [4:0] segment_end_offset;
  state_t     next;

  assign sum = 6'(current.length) + total2;
  assign end_absolute = 6'(current.length) + 6'(end_position2);
  assign start_late = (6'(current.length) + 6'(start_position2)) > 6'd31;
  assign flush_length = current.length - current.end_offset - 5'd1;

  assign emit = sum[5];
  assign flush = (total2 == 6'd0) & current.holds_end;

  always_comb begin
    next = current;
    next.in_packet = in_packet2;
    next.length = flush ? flush_length : sum[4:0];
    if (emit || flush) begin
      next.sequence_number = current.sequence_number + 8'd1;
    end
    if (emit) begin
      next.holds_end = end_present2 & end_absolute[5];
      next.end_offset = end_absolute[4:0];
      next.has_start = start_present2 & start_late;
    end else begin
      next.holds_end = ~flush & (current.holds_end | end_present2);
      next.has_start = current.has_start | start_present2;
      if (!current.holds_end) begin
        next.end_offset = end_absolute[4:0];
      end
    end
  end

  // cycle 2: descriptor fields
  assign segment_start = emit & (current.has_start | (start_present2 & ~start_late));
  assign segment_end = flush | (emit & (current.holds_end | (end_present2 & ~end_absolute[5])));
  assign segment_end_offset = ~segment_end ? 5'd0
                            : current.holds_end ? current.end_offset
                            : end_absolute[4:0];

  always_ff @(posedge cycle3_clk) begin
    channel3 <= channel2;
    state3 <= next;
    forward3 <= forward2;
    rotate_length <= current.length;
    emit3 <= emit;
    flush3 <= flush;
    segment_start3 <= segment_start;
    segment_end3 <= segment_end;
    segment_end_offset3 <= segment_end_offset;
    sequence_number3 <= current.sequence_number;
  end

  assign rotate_emit = emit3;
  assign rotate_flush = flush3;

  // cycle 3: residue bypass
  // The residue was read in cycle 2, so a slot two cycles older is being
  // written now, and the write of one three cycles older came with the read,
  // which returned the old word. A slot one cycle older hands its residue
  // over in cycle 4, so this register is not loaded then.
  logic residue_clk;

  ipk_clock_gate u_residue_gate (
    .clk         (core_clk),
    .enable      (valid3 & ~forward3[1]),
    .test_enable (scan_en),
    .gated_clk   (residue_clk)
  );

  always_ff @(posedge residue_clk) begin
    if (forward3[2]) begin
      residue <= residue_write;
    end else if (forward3[3]) begin
      residue <= previous_residue;
    end else begin
      residue <= residue_read[247:0];
    end
  end

  always_ff @(posedge cycle4_clk) begin
    channel4 <= channel3;
    state4 <= state3;
    residue_forward <= forward3[1];
    merge_length <= rotate_length;
    merge_end_offset <= state3.end_offset;
    merge_emit <= emit3;
    merge_flush <= flush3;
    segment_start4 <= segment_start3;
    segment_end4 <= segment_end3;
    segment_end_offset4 <= segment_end_offset3;
    sequence_number4 <= sequence_number3;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      merge_push <= 1'b0;
    end else begin
      merge_push <= valid3 & (emit3 | flush3) & ~cancel;
    end
  end

  // cycle 4: descriptor
  assign merge_descriptor = {2'd0, merge_flush, segment_end_offset4, segment_end4, segment_start4, sequence_number4, channel4};

  // cycle 5: write back
  always_ff @(posedge core_clk) begin
    channel5 <= channel4;
    state5 <= state4;
  end

  // checks
  always_ff @(posedge core_clk) begin
    if (!core_reset) begin
      assert (!(valid2 && emit && flush));
      assert (!(s1_valid && s1_flush && (s1_count != 16'd0 || s1_start != 4'd0 || s1_end != 4'd0)));
      assert (!(s1_valid && match[4]) || base_state == state5);
      assert (!(s1_valid && !match[4] && match[5]) || base_state == previous_state);
    end
  end

endmodule
