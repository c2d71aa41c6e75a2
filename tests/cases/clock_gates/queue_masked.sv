// Segment queue fed its push data and descriptor only under push, with seg_data shown only under seg_valid
module ipk_gates_queue (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         push,
  input  logic [255:0] push_data,
  input  logic [23:0]  push_desc,
  output logic [3:0]   count,
  output logic         taken,
  output logic         seg_valid,
  output logic [255:0] seg_data,
  output logic [23:0]  seg_desc,
  input  logic         seg_ready
);

  logic [255:0] queue_data;

  ipk_seg_queue u_seg_queue (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (push),
    .push_data (push ? push_data : 256'd0),
    .push_desc (push ? push_desc : 24'd0),
    .count     (count),
    .taken     (taken),
    .seg_valid (seg_valid),
    .seg_data  (queue_data),
    .seg_desc  (seg_desc),
    .seg_ready (seg_ready)
  );

  assign seg_data = seg_valid ? queue_data : 256'd0;

endmodule
