# Clock crossings and asynchronous inputs, sourced by each mode's SDC

# The six clocks are unrelated, so every path between them is bounded by a
# set_max_delay that ignores clock latency, with its hold check cut. The
# bound is one period of the capturing clock, and never more than the
# specification's longest crossing delay of 1204.58 ps. Registers are found
# by their names in the flat netlist (u_lane0.write_gray[3] and so on).

# The bounds follow the functional mode's periods in every mode, from the
# specification's limits (limits.tcl, sourced by the mode's SDC).
set core_period [lindex [dict get $limits_clock_table(func) core_clk] 0]
set lane_period [lindex [dict get $limits_clock_table(func) rx_clk0] 0]
set ring_bound $limits_max_delay

foreach lane {0 1 2 3} {
    set write_gray [get_cells u_lane$lane.write_gray*]
    set write_gray_stage1 [get_cells u_lane$lane.u_write_pointer_sync.stage1*]
    set read_gray [get_cells u_lane$lane.read_gray*]
    set read_gray_stage1 [get_cells u_lane$lane.u_read_pointer_sync.stage1*]
    set sideband [get_cells u_lane$lane.sideband*]
    # The toggle's name begins that of overflow_toggle_seen, a core register
    # that the chain may stitch to the first stage's scan input. It is left
    # out, so that this shift path keeps its hold check.
    set overflow_toggle [get_cells u_lane$lane.overflow_toggle* -filter "full_name !~ *_seen*"]
    set overflow_stage1 [get_cells u_lane$lane.u_overflow_sync.stage1*]

    # Gray write pointer into the core-side synchronizer. The pointer
    # changes one bit at a time, so one core period from launch to capture
    # is all the bus needs. Bit-to-bit spread is checked by its own script.
    set_max_delay -ignore_clock_latency -from $write_gray -to $write_gray_stage1 $core_period
    set_false_path -hold -from $write_gray -to $write_gray_stage1

    # Gray read pointer back into the lane-side synchronizer, within one
    # lane period for the same reason.
    set_max_delay -ignore_clock_latency -from $read_gray -to $read_gray_stage1 $lane_period
    set_false_path -hold -from $read_gray -to $read_gray_stage1

    # Entry e's sideband flops load at the rx_clk edge that moves the Gray
    # pointer past e, a little after it, since they sit on a gated branch.
    # The head register reads entry e no earlier than three core edges after
    # the first synchronizer stage captures that pointer, so one core
    # period is a safe bound.
    set_max_delay -ignore_clock_latency -from $sideband -to [get_clocks core_clk] $core_period
    set_false_path -hold -from $sideband -to [get_clocks core_clk]

    # Overflow toggle into its one-bit synchronizer, one core period.
    set_max_delay -ignore_clock_latency -from $overflow_toggle -to $overflow_stage1 $core_period
    set_false_path -hold -from $overflow_toggle -to $overflow_stage1
}

# Ring request: the four-phase handshake crosses through one-bit
# synchronizers, and the command and reply words beside it are held stable
# while the request or acknowledge is up. So each word needs to arrive within
# one period of the capturing side, capped for the slow ring clock.
set request [get_cells u_ring.request*]
set request_stage1 [get_cells u_ring.u_request_sync.stage1*]
set command [get_cells [list u_ring.command_write* u_ring.command_address* u_ring.command_data*]]
set acknowledge [get_cells u_ring.acknowledge*]
set acknowledge_stage1 [get_cells u_ring.u_acknowledge_sync.stage1*]
set reply [get_cells [list u_ring.reply_error* u_ring.reply_data*]]

# Request and command word, ring to core, one core period.
set_max_delay -ignore_clock_latency -from $request -to $request_stage1 $core_period
set_false_path -hold -from $request -to $request_stage1
set_max_delay -ignore_clock_latency -from $command -to [get_clocks core_clk] $core_period
set_false_path -hold -from $command -to [get_clocks core_clk]

# Acknowledge and reply word, core to ring, capped at the longest bound.
set_max_delay -ignore_clock_latency -from $acknowledge -to $acknowledge_stage1 $ring_bound
set_false_path -hold -from $acknowledge -to $acknowledge_stage1
set_max_delay -ignore_clock_latency -from $reply -to [get_clocks ring_clk] $ring_bound
set_false_path -hold -from $reply -to [get_clocks ring_clk]

# Reset pins
# Each reset pin is bounded only to its synchronizer stages: the
# asynchronous clear of both stages in its own domain, and the first stage's
# data pin in every other domain it resets. Registers behind a synchronizer
# see the reset only from its last stage, which is timed on its own clock.
# In shift mode the bypass also takes each pin to the data pin of every
# scan flop in those domains, to the calendar's gate enables and to the
# elastic buffers' write enables. While scan_en is 1 the flops load scan_in,
# the gates are held open and no chain reads the macros, so a reset edge at
# these ends changes nothing that shift loads. They are left unbounded
# rather than excepted by the thousand.
set reset_ends [list \
    core_rst_n [list u_core_reset_sync.stage* $core_period \
                    u_lane*.u_core_reset_sync_rx.stage1* $lane_period \
                    u_ring.u_core_reset_sync_ring.stage1* $ring_bound] \
    ring_rst_n [list u_ring.u_ring_reset_sync.stage* $ring_bound \
                    u_ring.u_ring_reset_sync_core.stage1* $core_period]]
foreach lane {0 1 2 3} {
    lappend reset_ends rx_rst_n$lane [list \
        u_lane$lane.u_lane_reset_sync.stage* $lane_period \
        u_lane$lane.u_lane_reset_sync_core.stage1* $core_period]
}
dict for {reset ends} $reset_ends {
    foreach {stages bound} $ends {
        # A reset pin has no clock, so each synchronizer stage gets one
        # period of its own clock and no hold check.
        set_max_delay -ignore_clock_latency -from [get_ports $reset] -to [get_cells $stages] $bound
        set_false_path -hold -from [get_ports $reset] -to [get_cells $stages]
    }
}
