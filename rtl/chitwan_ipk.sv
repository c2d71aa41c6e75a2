// Four-lane channelized ingress packer.
// Four lanes fill their elastic buffers on their own clocks; the deskew reads
// one aligned slot per core cycle, the calendar names its channel, and the
// channel state loop and packer turn the slot's bytes into 32-byte segments
// for the segment queue. The ring node loads the calendar and reads counters.
module chitwan_ipk #(
  parameter int CAL_L2_DEPTH = ipk_pkg::CAL_L2_DEPTH
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         rx_clk0,
  input  logic         rx_rst_n0,
  input  logic [63:0]  rx_data0,
  input  logic [4:0]   rx_ctl0,
  input  logic         rx_clk1,
  input  logic         rx_rst_n1,
  input  logic [63:0]  rx_data1,
  input  logic [4:0]   rx_ctl1,
  input  logic         rx_clk2,
  input  logic         rx_rst_n2,
  input  logic [63:0]  rx_data2,
  input  logic [4:0]   rx_ctl2,
  input  logic         rx_clk3,
  input  logic         rx_rst_n3,
  input  logic [63:0]  rx_data3,
  input  logic [4:0]   rx_ctl3,

  output logic         seg_valid,
  output logic [255:0] seg_data,
  output logic [23:0]  seg_desc,
  input  logic         seg_ready,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,

  input  logic         scan_en,
  input  logic         test_mode,
  // The chains are stitched in layout.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  assign scan_out = '0;

  // core reset
  logic core_rst_n_sync;
  logic core_reset;

  ipk_reset_sync #(
    .ASYNC_ASSERT (1'b1)
  ) u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_sync)
  );

  assign core_reset = ~core_rst_n_sync;

  // lanes
  logic [3:0]   pop;
  logic [3:0]   read;
  logic [3:0]   head_valid;
  logic [3:0]   head_start;
  logic [3:0]   head_end;
  logic [11:0]  head_count;
  logic [3:0]   head_marker;
  // Only the lane-0 marker's swap flag counts.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]   head_swap;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [27:0]  fill;
  logic [255:0] slot_data;
  logic [3:0]   overflow;
  logic [3:0]   lane_reset;

  ipk_lane_rx #(
    .LANE (0)
  ) u_lane0 (
    .rx_clk      (rx_clk0),
    .rx_rst_n    (rx_rst_n0),
    .rx_data     (rx_data0),
    .rx_ctl      (rx_ctl0),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .core_reset  (core_reset),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .pop         (pop[0]),
    .read        (read[0]),
    .head_valid  (head_valid[0]),
    .head_start  (head_start[0]),
    .head_end    (head_end[0]),
    .head_count  (head_count[2:0]),
    .head_marker (head_marker[0]),
    .head_swap   (head_swap[0]),
    .fill        (fill[6:0]),
    .rd_data     (slot_data[63:0]),
    .overflow    (overflow[0]),
    .lane_reset  (lane_reset[0])
  );

  ipk_lane_rx #(
    .LANE (1)
  ) u_lane1 (
    .rx_clk      (rx_clk1),
    .rx_rst_n    (rx_rst_n1),
    .rx_data     (rx_data1),
    .rx_ctl      (rx_ctl1),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .core_reset  (core_reset),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .pop         (pop[1]),
    .read        (read[1]),
    .head_valid  (head_valid[1]),
    .head_start  (head_start[1]),
    .head_end    (head_end[1]),
    .head_count  (head_count[5:3]),
    .head_marker (head_marker[1]),
    .head_swap   (head_swap[1]),
    .fill        (fill[13:7]),
    .rd_data     (slot_data[127:64]),
    .overflow    (overflow[1]),
    .lane_reset  (lane_reset[1])
  );

  ipk_lane_rx #(
    .LANE (2)
  ) u_lane2 (
    .rx_clk      (rx_clk2),
    .rx_rst_n    (rx_rst_n2),
    .rx_data     (rx_data2),
    .rx_ctl      (rx_ctl2),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .core_reset  (core_reset),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .pop         (pop[2]),
    .read        (read[2]),
    .head_valid  (head_valid[2]),
    .head_start  (head_start[2]),
    .head_end    (head_end[2]),
    .head_count  (head_count[8:6]),
    .head_marker (head_marker[2]),
    .head_swap   (head_swap[2]),
    .fill        (fill[20:14]),
    .rd_data     (slot_data[191:128]),
    .overflow    (overflow[2]),
    .lane_reset  (lane_reset[2])
  );

  ipk_lane_rx #(
    .LANE (3)
  ) u_lane3 (
    .rx_clk      (rx_clk3),
    .rx_rst_n    (rx_rst_n3),
    .rx_data     (rx_data3),
    .rx_ctl      (rx_ctl3),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .core_reset  (core_reset),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .pop         (pop[3]),
    .read        (read[3]),
    .head_valid  (head_valid[3]),
    .head_start  (head_start[3]),
    .head_end    (head_end[3]),
    .head_count  (head_count[11:9]),
    .head_marker (head_marker[3]),
    .head_swap   (head_swap[3]),
    .fill        (fill[27:21]),
    .rd_data     (slot_data[255:192]),
    .overflow    (overflow[3]),
    .lane_reset  (lane_reset[3])
  );

  // deskew
  logic        cal_ready;
  logic [5:0]  cal_chan;
  logic        cal_chan_valid;
  logic        cal_step;
  logic        marker_step;
  logic        marker_swap;
  logic        flush_req;
  logic [5:0]  flush_chan;
  logic        flush_ack;
  logic [3:0]  queue_count;
  logic        s0_valid;
  logic [5:0]  s0_chan;
  logic        s1_valid;
  logic [5:0]  s1_chan;
  logic        s1_flush;
  logic [15:0] s1_count;
  logic [3:0]  s1_start;
  logic [3:0]  s1_end;
  logic        cancel;
  logic        locked;
  logic        lock_loss;
  logic        overflow_seen;
  logic [6:0]  fill_max;

  ipk_deskew u_deskew (
    .clk            (core_clk),
    .reset          (core_reset),
    .head_valid     (head_valid),
    .head_start     (head_start),
    .head_end       (head_end),
    .head_count     (head_count),
    .head_marker    (head_marker),
    .lane0_swap     (head_swap[0]),
    .fill           (fill),
    .overflow       (overflow),
    .lane_reset     (lane_reset),
    .pop            (pop),
    .read           (read),
    .cal_ready      (cal_ready),
    .cal_chan       (cal_chan),
    .cal_chan_valid (cal_chan_valid),
    .cal_step       (cal_step),
    .marker_step    (marker_step),
    .marker_swap    (marker_swap),
    .flush_req      (flush_req),
    .flush_chan     (flush_chan),
    .flush_ack      (flush_ack),
    .queue_count    (queue_count),
    .s0_valid       (s0_valid),
    .s0_chan        (s0_chan),
    .s1_valid       (s1_valid),
    .s1_chan        (s1_chan),
    .s1_flush       (s1_flush),
    .s1_count       (s1_count),
    .s1_start       (s1_start),
    .s1_end         (s1_end),
    .cancel         (cancel),
    .locked         (locked),
    .lock_loss      (lock_loss),
    .overflow_seen  (overflow_seen),
    .fill_max       (fill_max)
  );

  // calendar
  logic        cfg_wr;
  logic [10:0] cfg_addr;
  logic [7:0]  cfg_data;
  logic        cfg_reject;
  logic        swap_req;
  logic        swap_pending;

  ipk_calendar #(
    .CAL_L2_DEPTH (CAL_L2_DEPTH)
  ) u_calendar (
    .clk            (core_clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .cfg_wr         (cfg_wr),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .cfg_reject     (cfg_reject),
    .swap_req       (swap_req),
    .swap_pending   (swap_pending),
    .cal_step       (cal_step),
    .marker_step    (marker_step),
    .marker_swap    (marker_swap),
    .cancel         (cancel),
    .cal_ready      (cal_ready),
    .cal_chan       (cal_chan),
    .cal_chan_valid (cal_chan_valid),
    .flush_req      (flush_req),
    .flush_chan     (flush_chan),
    .flush_ack      (flush_ack)
  );

  // channel state loop and packer
  logic         compact_valid;
  logic [31:0]  byte_keep;
  logic [3:0]   word1_offset;
  logic [4:0]   word2_offset;
  logic [4:0]   word3_offset;
  logic         rotate_valid;
  logic         rotate_emit;
  logic         rotate_flush;
  logic [4:0]   rotate_length;
  logic         merge_valid;
  logic         merge_push;
  logic         merge_emit;
  logic         merge_flush;
  logic [4:0]   merge_length;
  logic [4:0]   merge_end_offset;
  logic [23:0]  merge_descriptor;
  logic         residue_forward;
  logic [247:0] residue;
  logic [247:0] residue_write;
  logic         seg_push;
  logic [255:0] seg_push_data;
  logic [23:0]  seg_push_desc;

  ipk_chan_state u_state (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .cancel           (cancel),
    .scan_en          (scan_en),
    .s0_valid         (s0_valid),
    .s0_chan          (s0_chan),
    .s1_valid         (s1_valid),
    .s1_chan          (s1_chan),
    .s1_flush         (s1_flush),
    .s1_count         (s1_count),
    .s1_start         (s1_start),
    .s1_end           (s1_end),
    .compact_valid    (compact_valid),
    .byte_keep        (byte_keep),
    .word1_offset     (word1_offset),
    .word2_offset     (word2_offset),
    .word3_offset     (word3_offset),
    .rotate_valid     (rotate_valid),
    .rotate_emit      (rotate_emit),
    .rotate_flush     (rotate_flush),
    .rotate_length    (rotate_length),
    .merge_valid      (merge_valid),
    .merge_push       (merge_push),
    .merge_emit       (merge_emit),
    .merge_flush      (merge_flush),
    .merge_length     (merge_length),
    .merge_end_offset (merge_end_offset),
    .merge_descriptor (merge_descriptor),
    .residue_forward  (residue_forward),
    .residue          (residue),
    .residue_write    (residue_write)
  );

  ipk_packer u_packer (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .cancel           (cancel),
    .scan_en          (scan_en),
    .s1_valid         (s1_valid),
    .s1_data          (slot_data),
    .compact_valid    (compact_valid),
    .byte_keep        (byte_keep),
    .word1_offset     (word1_offset),
    .word2_offset     (word2_offset),
    .word3_offset     (word3_offset),
    .rotate_valid     (rotate_valid),
    .rotate_emit      (rotate_emit),
    .rotate_flush     (rotate_flush),
    .rotate_length    (rotate_length),
    .merge_valid      (merge_valid),
    .merge_push       (merge_push),
    .merge_emit       (merge_emit),
    .merge_flush      (merge_flush),
    .merge_length     (merge_length),
    .merge_end_offset (merge_end_offset),
    .merge_descriptor (merge_descriptor),
    .residue_forward  (residue_forward),
    .residue          (residue),
    .residue_write    (residue_write),
    .seg_push         (seg_push),
    .seg_push_data    (seg_push_data),
    .seg_push_desc    (seg_push_desc)
  );

  // segment queue
  logic segment_taken;

  ipk_seg_queue u_seg_queue (
    .clk       (core_clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .push      (seg_push),
    .push_data (seg_push_data),
    .push_desc (seg_push_desc),
    .count     (queue_count),
    .taken     (segment_taken),
    .seg_valid (seg_valid),
    .seg_data  (seg_data),
    .seg_desc  (seg_desc),
    .seg_ready (seg_ready)
  );

  // ring node
  ipk_ring_node #(
    .CAL_L2_DEPTH (CAL_L2_DEPTH)
  ) u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .core_reset     (core_reset),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .cfg_wr         (cfg_wr),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .cfg_reject     (cfg_reject),
    .swap_req       (swap_req),
    .swap_pending   (swap_pending),
    .locked         (locked),
    .ev_segment     (segment_taken),
    .ev_lock_loss   (lock_loss),
    .ev_overflow    (overflow_seen),
    .fill_max       (fill_max)
  );

endmodule
