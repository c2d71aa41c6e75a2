// Ring node: the block's stop on the configuration ring.
// The ring side collects each four-byte frame and sends it on in the cycle after
// it is complete, with the hop count lowered for a request, and passes a
// fragment on as it came. A request with hop count 0 goes to the core side over
// a four-phase request and acknowledge, and the answered frame is sent once the
// acknowledge comes back. The core side makes the calendar write or register
// read, keeps the counters, and both halves fall back to idle on either reset.
module ipk_ring_node #(
  parameter int CAL_L2_DEPTH = ipk_pkg::CAL_L2_DEPTH
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  input  logic        core_clk,
  /* verilator lint_off SYNCASYNCNET */  // the pin also enters the ring domain through a plain synchronizer
  input  logic        core_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        core_reset,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */  // no clock gate in this unit, kept for the common port list
  input  logic        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        cfg_wr,
  output logic [10:0] cfg_addr,
  output logic [7:0]  cfg_data,
  input  logic        cfg_reject,
  output logic        swap_req,
  input  logic        swap_pending,
  input  logic        locked,
  input  logic        ev_segment,
  input  logic        ev_lock_loss,
  input  logic        ev_overflow,
  input  logic [6:0]  fill_max
);

  // handshake between the two halves
  logic        request;
  logic        request_core;
  logic        acknowledge;
  logic        acknowledge_ring;
  logic        command_write;
  logic [10:0] command_address;
  logic [7:0]  command_data;
  logic        reply_error;
  logic [7:0]  reply_data;

  // ---------------------------------------------------------------------------
  // Ring side (ring_clk)
  // ---------------------------------------------------------------------------

  // ring-side reset
  logic ring_rst_n_ring;
  logic core_rst_n_ring;
  logic ring_reset;
  logic core_down;

  ipk_reset_sync #(
    .ASYNC_ASSERT (1'b1)
  ) u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_n_ring)
  );

  ipk_reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_core_reset_sync_ring (
    .clk       (ring_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_ring)
  );

  assign ring_reset = !ring_rst_n_ring;
  assign core_down = !core_rst_n_ring;

  // input registers
  logic       in_valid;
  logic [7:0] in_data;

  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  // frame collection
  // Bytes 0 to 2 wait in registers. The frame is complete in the cycle that
  // byte 3 sits in the input register, and a fragment ends in the first cycle
  // without a valid byte.
  logic [1:0] byte_count;
  logic [7:0] frame_hop;
  logic [7:0] frame_control;
  logic [7:0] frame_address;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      byte_count <= 2'd0;
    end else if (in_valid) begin
      byte_count <= byte_count + 2'd1;
    end else begin
      byte_count <= 2'd0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (in_valid && byte_count == 2'd0) begin
      frame_hop <= in_data;
    end
    if (in_valid && byte_count == 2'd1) begin
      frame_control <= in_data;
    end
    if (in_valid && byte_count == 2'd2) begin
      frame_address <= in_data;
    end
  end

  // frame decisions
  logic frame_done;
  logic fragment_done;
  logic hop_zero;
  logic execute;
  logic pass_frame;
  logic pass_fragment;

  assign frame_done = in_valid && byte_count == 2'd3;
  assign fragment_done = !in_valid && byte_count != 2'd0;
  assign hop_zero = frame_hop == 8'd0;
  assign execute = frame_done && !frame_control[7] && hop_zero;
  assign pass_frame = frame_done && !execute;
  assign pass_fragment = fragment_done && !hop_zero;

  // command and handshake
  // A request is raised only after the acknowledge of the one before has
  // fallen, and the command registers change only while no request is up.
  logic command_pending;
  logic reply_ready;
  logic reply_bad;
  logic [7:0] reply_payload;

  always_ff @(posedge ring_clk) begin
    if (execute && !command_pending) begin
      command_write <= frame_control[6];
      command_address <= {frame_control[2:0], frame_address};
      command_data <= in_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      command_pending <= 1'b0;
      request <= 1'b0;
    end else if (command_pending) begin
      if (request && acknowledge_ring) begin
        request <= 1'b0;
        command_pending <= 1'b0;
      end else if (core_down) begin
        request <= 1'b0;
        command_pending <= 1'b0;
      end else if (!acknowledge_ring) begin
        request <= 1'b1;
      end
    end else if (execute && !core_down) begin
      command_pending <= 1'b1;
    end
  end

  // reply
  // While the core is in reset a request is answered with an error at once.
  // A command abandoned by a core reset is answered with an error as well.
  logic reply_sent;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      reply_ready <= 1'b0;
    end else if (command_pending && request && acknowledge_ring) begin
      reply_ready <= 1'b1;
    end else if (command_pending && core_down) begin
      reply_ready <= 1'b1;
    end else if (!command_pending && execute && core_down) begin
      reply_ready <= 1'b1;
    end else if (reply_sent) begin
      reply_ready <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (command_pending && request && acknowledge_ring) begin
      reply_bad <= reply_error;
      reply_payload <= reply_data;
    end else if (command_pending && core_down) begin
      reply_bad <= 1'b1;
      reply_payload <= 8'd0;
    end else if (!command_pending && execute && core_down) begin
      reply_bad <= 1'b1;
      reply_payload <= 8'd0;
    end
  end

  // output shift register
  // A passed frame always takes the output. In legal traffic the output is
  // idle by then, because the master leaves 24 idle cycles after a frame.
  logic [7:0] out_data [4];
  logic [3:0] out_valid;
  logic       out_free;
  logic [7:0] pass_hop;
  logic [7:0] reply_control;
  logic [7:0] reply_byte3;

  assign out_free = out_valid[3:1] == 3'd0;
  assign reply_sent = reply_ready && out_free && !pass_frame && !pass_fragment;
  assign pass_hop = frame_control[7] ? frame_hop : frame_hop - 8'd1;
  assign reply_control = {1'b1, command_write, reply_bad, 2'b00, command_address[10:8]};
  assign reply_byte3 = command_write ? command_data : reply_payload;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      out_valid <= 4'b0000;
    end else if (pass_frame) begin
      out_valid <= 4'b1111;
    end else if (pass_fragment) begin
      out_valid <= {1'b0, byte_count == 2'd3, byte_count != 2'd1, 1'b1};
    end else if (reply_sent) begin
      out_valid <= 4'b1111;
    end else begin
      out_valid <= {1'b0, out_valid[3:1]};
    end
  end

  always_ff @(posedge ring_clk) begin
    if (pass_frame) begin
      out_data[0] <= pass_hop;
      out_data[1] <= frame_control;
      out_data[2] <= frame_address;
      out_data[3] <= in_data;
    end else if (pass_fragment) begin
      out_data[0] <= frame_hop;
      out_data[1] <= frame_control;
      out_data[2] <= frame_address;
    end else if (reply_sent) begin
      out_data[0] <= 8'd0;
      out_data[1] <= reply_control;
      out_data[2] <= command_address[7:0];
      out_data[3] <= reply_byte3;
    end else begin
      out_data[0] <= out_data[1];
      out_data[1] <= out_data[2];
      out_data[2] <= out_data[3];
    end
  end

  assign ring_out_data = out_data[0];
  assign ring_out_valid = out_valid[0];

  // acknowledge from core
  ipk_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_ring)
  );

  // ---------------------------------------------------------------------------
  // Core side (core_clk)
  // ---------------------------------------------------------------------------

  // ring reset seen by the core
  logic ring_rst_n_core;
  logic ring_down;

  ipk_reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_ring_reset_sync_core (
    .clk       (core_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_n_core)
  );

  assign ring_down = !ring_rst_n_core;

  // request from ring
  ipk_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_core)
  );

  // command sequence
  // Cycle 1 takes the command, which the ring side holds while the request is
  // up. Cycle 2 drives cfg_wr or swap_req. Cycle 3 records the reply and
  // raises the acknowledge, which falls again after the request.
  logic take_command;
  logic decode_stage;
  logic issue_stage;
  logic command_is_write;

  assign take_command = request_core && !acknowledge && !decode_stage && !issue_stage;

  always_ff @(posedge core_clk) begin
    if (take_command) begin
      command_is_write <= command_write;
      cfg_addr <= command_address;
      cfg_data <= command_data;
    end
  end

  // address decode
  logic table_address;
  logic control_address;
  logic counter_address;
  logic high_water_address;
  logic zero_address;
  logic mapped_read;

  assign table_address = cfg_addr[10:5] == 6'b000_000 || cfg_addr[10:8] == 3'b001;
  assign control_address = cfg_addr == 11'h200;
  assign counter_address = cfg_addr[10:3] == 8'b0100_0010;
  assign high_water_address = cfg_addr == 11'h218;
  assign zero_address = cfg_addr == 11'h219;
  assign mapped_read = table_address || control_address || counter_address || high_water_address || zero_address;

  always_ff @(posedge core_clk) begin
    if (core_reset || ring_down) begin
      decode_stage <= 1'b0;
      issue_stage <= 1'b0;
      cfg_wr <= 1'b0;
      swap_req <= 1'b0;
    end else begin
      decode_stage <= take_command;
      issue_stage <= decode_stage;
      cfg_wr <= decode_stage && command_is_write && table_address;
      swap_req <= decode_stage && command_is_write && control_address && cfg_data[0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset || ring_down) begin
      acknowledge <= 1'b0;
    end else if (issue_stage) begin
      acknowledge <= 1'b1;
    end else if (!request_core) begin
      acknowledge <= 1'b0;
    end
  end

  // reply
  logic write_rejected;
  logic command_error;

  assign write_rejected = command_is_write && (table_address ? cfg_reject : !control_address);
  assign command_error = command_is_write ? write_rejected : !mapped_read;

  // counters
  // Events and the fill are registered before they are counted, because
  // ev_segment carries seg_ready, whose path must stay short, and cfg_reject
  // arrives late from the calendar.
  logic [15:0] counter [4];
  logic [3:0]  counter_event;
  logic [6:0]  fill_max_seen;
  logic [7:0]  counter_high_hold;
  logic [6:0]  high_water;
  logic        reject_flag;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      counter_event <= 4'd0;
      fill_max_seen <= 7'd0;
    end else begin
      counter_event <= {issue_stage && write_rejected, ev_overflow, ev_lock_loss, ev_segment};
      fill_max_seen <= fill_max;
    end
  end

  // From release 1.2 a counter stops at 0xFFFF: an event that finds it
  // there leaves it there. The event itself is unchanged, so the
  // rejected-write flag still reads counter_event[3].
  always_ff @(posedge core_clk) begin
    for (int k = 0; k < 4; k++) begin
      if (core_reset) begin
        counter[k] <= 16'd0;
      end else if (counter_event[k] && counter[k] != 16'hFFFF) begin
        counter[k] <= counter[k] + 16'd1;
      end
    end
  end

  // register reads
  logic read_counter_low;
  logic read_counter_high;
  logic read_high_water;
  logic [1:0] counter_index;
  logic [7:0] read_value;

  assign counter_index = cfg_addr[2:1];
  assign read_counter_low = !command_is_write && counter_address && !cfg_addr[0];
  assign read_counter_high = !command_is_write && counter_address && cfg_addr[0];
  assign read_high_water = !command_is_write && high_water_address;

  always_comb begin
    read_value = 8'd0;
    if (control_address) begin
      read_value = {5'd0, reject_flag, locked, swap_pending};
    end
    if (read_counter_low) begin
      read_value = counter[counter_index][7:0];
    end
    if (read_counter_high) begin
      read_value = counter_high_hold;
    end
    if (read_high_water) begin
      read_value = {1'b0, high_water};
    end
  end

  always_ff @(posedge core_clk) begin
    if (issue_stage) begin
      reply_error <= command_error;
      reply_data <= read_value;
    end
  end

  always_ff @(posedge core_clk) begin
    if (issue_stage && read_counter_low) begin
      counter_high_hold <= counter[counter_index][15:8];
    end
  end

  // status flag
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      reject_flag <= 1'b0;
    end else if (counter_event[3]) begin
      reject_flag <= 1'b1;
    end else if (issue_stage && command_is_write && control_address && cfg_data[1]) begin
      reject_flag <= 1'b0;
    end
  end

  // high-water mark
  // A read restarts the mark from this cycle's fill, so no cycle is missed.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      high_water <= 7'd0;
    end else if (issue_stage && read_high_water) begin
      high_water <= fill_max_seen;
    end else if (fill_max_seen > high_water) begin
      high_water <= fill_max_seen;
    end
  end

  // checks
  deep_entry_rejected: assert property (@(posedge core_clk) disable iff (!core_rst_n || core_reset) !(cfg_wr && cfg_addr[10:8] == 3'b001 && int'(cfg_addr[4:0]) >= CAL_L2_DEPTH) || cfg_reject);

endmodule
