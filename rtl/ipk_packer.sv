// Byte packer behind the channel state loop.
// Cycle 2 compacts the kept bytes of the four lane words into one 32-byte
// block, cycle 3 rotates it behind the residue length into a 63-byte field,
// and cycle 4 merges it with the residue and splits off a full segment and
// the new residue, or flushes the residue as a short segment. Cycle 5 pushes
// the segment to the queue and hands the new residue back for the write.
module ipk_packer (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         cancel,
  input  logic         scan_en,

  input  logic         s1_valid,
  input  logic [255:0] s1_data,

  input  logic         compact_valid,
  input  logic [31:0]  byte_keep,
  input  logic [3:0]   word1_offset,
  input  logic [4:0]   word2_offset,
  input  logic [4:0]   word3_offset,

  input  logic         rotate_valid,
  input  logic         rotate_emit,
  input  logic         rotate_flush,
  input  logic [4:0]   rotate_length,

  input  logic         merge_valid,
  input  logic         merge_push,
  input  logic         merge_emit,
  input  logic         merge_flush,
  input  logic [4:0]   merge_length,
  input  logic [4:0]   merge_end_offset,
  input  logic [23:0]  merge_descriptor,
  input  logic         residue_forward,
  input  logic [247:0] residue,

  output logic [247:0] residue_write,

  output logic         seg_push,
  output logic [255:0] seg_push_data,
  output logic [23:0]  seg_push_desc
);

  logic [255:0] slot_data;
  logic [255:0] compact;
  logic [255:0] rotated_low;
  logic [247:0] rotated_high;
  logic [503:0] rotated;
  logic         push;

  // Each wide register loads only for a live slot that will read it. The
  // enables come straight from the valid and decision flops of the state
  // loop, so they settle early in the cycle.

  // cycle 1: slot words
  logic slot_clk;

  ipk_clock_gate u_slot_gate (
    .clk         (core_clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_data <= s1_data;
  end

  // cycle 2: compaction
  // Dropped and missing bytes are cleared first, so the shifted words can
  // be joined with an OR.
  logic [255:0] kept;
  logic [255:0] compact_next;

  always_comb begin
    for (int position = 0; position < 32; position++) begin
      kept[8*position +: 8] = slot_data[8*position +: 8] & {8{byte_keep[position]}};
    end
  end

  assign compact_next = {192'd0, kept[63:0]}
                      | ({192'd0, kept[127:64]} << {word1_offset, 3'd0})
                      | ({192'd0, kept[191:128]} << {word2_offset, 3'd0})
                      | ({192'd0, kept[255:192]} << {word3_offset, 3'd0});

  logic compact_clk;

  ipk_clock_gate u_compact_gate (
    .clk         (core_clk),
    .enable      (compact_valid),
    .test_enable (scan_en),
    .gated_clk   (compact_clk)
  );

  always_ff @(posedge compact_clk) begin
    compact <= compact_next;
  end

  // cycle 3: rotation behind the residue
  // A flush reads neither half, and only a full segment reads the bytes
  // past byte 31, which become the new residue.
  logic [503:0] rotated_next;
  logic         rotated_low_clk;
  logic         rotated_high_clk;

  assign rotated_next = {248'd0, compact} << {rotate_length, 3'd0};

  ipk_clock_gate u_rotate_low_gate (
    .clk         (core_clk),
    .enable      (rotate_valid & ~rotate_flush),
    .test_enable (scan_en),
    .gated_clk   (rotated_low_clk)
  );

  ipk_clock_gate u_rotate_high_gate (
    .clk         (core_clk),
    .enable      (rotate_valid & rotate_emit),
    .test_enable (scan_en),
    .gated_clk   (rotated_high_clk)
  );

  always_ff @(posedge rotated_low_clk) begin
    rotated_low <= rotated_next[255:0];
  end

  always_ff @(posedge rotated_high_clk) begin
    rotated_high <= rotated_next[503:256];
  end

  assign rotated = {rotated_high, rotated_low};

  // cycle 4: residue source
  // A slot of the same channel one cycle older is in cycle 5 now, so its
  // new residue comes straight from our own output register.
  logic [247:0] current;

  assign current = residue_forward ? residue_write : residue;

  // cycle 4: merge
  logic [255:0] field;
  logic [255:0] flushed;
  logic [247:0] remainder;

  always_comb begin
    for (int position = 0; position < 31; position++) begin
      field[8*position +: 8] = (5'(position) < merge_length) ? current[8*position +: 8] : rotated[8*position +: 8];
      flushed[8*position +: 8] = (5'(position) <= merge_end_offset) ? current[8*position +: 8] : 8'd0;
    end
    field[255:248] = rotated[255:248];
    flushed[255:248] = 8'd0;
  end

  // cycle 4: split
  // A flush keeps the bytes of the next packet that follow the end, moved
  // down to byte 0.
  assign remainder = (current >> 8) >> {merge_end_offset, 3'd0};

  logic residue_write_clk;
  logic push_clk;

  ipk_clock_gate u_residue_write_gate (
    .clk         (core_clk),
    .enable      (merge_valid),
    .test_enable (scan_en),
    .gated_clk   (residue_write_clk)
  );

  ipk_clock_gate u_push_gate (
    .clk         (core_clk),
    .enable      (merge_push),
    .test_enable (scan_en),
    .gated_clk   (push_clk)
  );

  always_ff @(posedge residue_write_clk) begin
    if (merge_emit) begin
      residue_write <= rotated[503:256];
    end else if (merge_flush) begin
      residue_write <= remainder;
    end else begin
      residue_write <= field[247:0];
    end
  end

  always_ff @(posedge push_clk) begin
    seg_push_data <= merge_flush ? flushed : field;
    seg_push_desc <= merge_descriptor;
  end

  // cycle 5: push
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      push <= 1'b0;
    end else begin
      push <= merge_push & ~cancel;
    end
  end

  assign seg_push = push & ~cancel;

endmodule
