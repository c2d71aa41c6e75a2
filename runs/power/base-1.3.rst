Power by class, unit, clock domain and register group
=====================================================

The figures are those of ``build/signoff/base_1_3/power/instances.tsv`` (104,069 instances),
grouped by the connections of ``build/pnr/5_final.v``.

Total power: 17.3913 mW.

A register or macro belongs to the clock port that reaches its clock pin
through buffers, inverters and clock gates, and so do those buffers and
gates. Every other cell takes the domains of the registers and macros that
its outputs reach through combinational logic. A cell that reaches more
than one domain counts under "several", one that reaches none under "none".
A data pin of a macro with two clocks belongs to the clock pin of the same
prefix (wr_en to wr_clk).

A unit is the first part of a hierarchical name. The cells that the flow
adds (clock, hold and port buffers, spares, taps and fill) count under
their class instead, and the logic that synthesis left without a unit
prefix under top. A register group is a flop's name without its bit and
entry indexes, with the lanes folded into u_laneN.

Cell class
----------

.. list-table::
   :header-rows: 1

   * - Class
     - Count
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
   * - scan flops
     - 11,165
     - 8.1514
     - 0.7980
     - 0.0034
     - 8.9528
   * - non-scan flops
     - 12
     - 0.0117
     - 0.0000
     - 0.0000
     - 0.0117
   * - clock gates
     - 26
     - 0.0115
     - 0.0009
     - 0.0000
     - 0.0125
   * - clock buffers
     - 523
     - 0.9932
     - 2.0496
     - 0.0179
     - 3.0607
   * - hold buffers
     - 2,530
     - 0.6152
     - 0.1967
     - 0.0003
     - 0.8121
   * - port buffers
     - 313
     - 0.0550
     - 0.0322
     - 0.0000
     - 0.0872
   * - spare flops
     - 118
     - 0.1561
     - 0.0000
     - 0.0000
     - 0.1561
   * - spare gates and ties
     - 885
     - 0.0000
     - 0.0000
     - 0.0001
     - 0.0001
   * - taps, fill and decaps
     - 61,625
     - 0.0000
     - 0.0000
     - 0.0000
     - 0.0000
   * - macros
     - 9
     - 0.2726
     - 0.1987
     - 0.0090
     - 0.4802
   * - other
     - 26,863
     - 1.2281
     - 2.5853
     - 0.0045
     - 3.8178
   * - All
     - 104,069
     - 11.4948
     - 5.8612
     - 0.0352
     - 17.3913

Unit
----

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
   * - top
     - 26,800
     - 1.2281
     - 2.5853
     - 0.0045
     - 3.8178
   * - u_packer
     - 1,547
     - 2.6855
     - 0.4319
     - 0.0004
     - 3.1178
   * - clock buffers
     - 523
     - 0.9932
     - 2.0496
     - 0.0179
     - 3.0607
   * - u_state
     - 876
     - 1.4754
     - 0.1721
     - 0.0052
     - 1.6527
   * - u_seg_queue
     - 2,263
     - 1.0231
     - 0.0817
     - 0.0007
     - 1.1054
   * - hold buffers
     - 2,530
     - 0.6152
     - 0.1967
     - 0.0003
     - 0.8121
   * - u_lane0
     - 625
     - 0.7148
     - 0.0918
     - 0.0012
     - 0.8078
   * - u_lane3
     - 560
     - 0.6520
     - 0.0694
     - 0.0012
     - 0.7226
   * - u_lane1
     - 560
     - 0.6488
     - 0.0692
     - 0.0012
     - 0.7191
   * - u_lane2
     - 560
     - 0.6502
     - 0.0559
     - 0.0012
     - 0.7072
   * - u_calendar
     - 3,978
     - 0.2837
     - 0.0134
     - 0.0012
     - 0.2983
   * - u_ring
     - 238
     - 0.2058
     - 0.0025
     - 0.0001
     - 0.2084
   * - spares
     - 1,003
     - 0.1561
     - 0.0000
     - 0.0001
     - 0.1562
   * - u_deskew
     - 64
     - 0.1051
     - 0.0097
     - 0.0000
     - 0.1149
   * - port buffers
     - 313
     - 0.0550
     - 0.0322
     - 0.0000
     - 0.0872
   * - u_core_reset_sync
     - 4
     - 0.0028
     - 0.0000
     - 0.0000
     - 0.0028
   * - taps, fill and decaps
     - 61,625
     - 0.0000
     - 0.0000
     - 0.0000
     - 0.0000
   * - All
     - 104,069
     - 11.4948
     - 5.8612
     - 0.0352
     - 17.3913

Clock domain
------------

.. list-table::
   :header-rows: 1

   * - Domain
     - Count
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
   * - core_clk
     - 32,219
     - 8.3774
     - 4.6912
     - 0.0280
     - 13.0965
   * - rx_clk0
     - 2,234
     - 0.7742
     - 0.2392
     - 0.0007
     - 1.0141
   * - rx_clk1
     - 2,081
     - 0.6966
     - 0.2192
     - 0.0007
     - 0.9165
   * - rx_clk2
     - 2,070
     - 0.7256
     - 0.2320
     - 0.0008
     - 0.9583
   * - rx_clk3
     - 2,104
     - 0.7115
     - 0.2257
     - 0.0007
     - 0.9379
   * - ring_clk
     - 394
     - 0.0421
     - 0.0100
     - 0.0003
     - 0.0524
   * - several
     - 194
     - 0.1581
     - 0.1638
     - 0.0040
     - 0.3259
   * - none
     - 62,773
     - 0.0094
     - 0.0801
     - 0.0001
     - 0.0895
   * - All
     - 104,069
     - 11.4948
     - 5.8612
     - 0.0352
     - 17.3913

Register group
--------------

.. list-table::
   :header-rows: 1

   * - Group
     - Count
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
   * - u_laneN.sideband
     - 1,600
     - 1.5479
     - 0.0016
     - 0.0004
     - 1.5499
   * - u_packer.rotated
     - 504
     - 0.8338
     - 0.0779
     - 0.0001
     - 0.9118
   * - u_seg_queue.g_entry.data
     - 1,792
     - 0.6239
     - 0.0302
     - 0.0005
     - 0.6546
   * - u_packer.seg_push_data
     - 256
     - 0.4675
     - 0.1727
     - 0.0001
     - 0.6403
   * - u_packer.compact
     - 256
     - 0.4777
     - 0.0793
     - 0.0001
     - 0.5571
   * - u_packer.slot_data
     - 256
     - 0.4465
     - 0.0592
     - 0.0001
     - 0.5057
   * - u_laneN.word_in
     - 256
     - 0.3796
     - 0.0794
     - 0.0001
     - 0.4590
   * - u_packer.residue_write
     - 248
     - 0.4193
     - 0.0372
     - 0.0001
     - 0.4566
   * - u_state.previous_residue
     - 248
     - 0.4189
     - 0.0282
     - 0.0001
     - 0.4472
   * - u_state.residue
     - 248
     - 0.3988
     - 0.0222
     - 0.0001
     - 0.4211
   * - u_seg_queue.seg_data
     - 256
     - 0.3075
     - 0.0442
     - 0.0001
     - 0.3517
   * - u_state.byte_keep
     - 32
     - 0.0643
     - 0.0350
     - 0.0000
     - 0.0994
   * - u_ring.counter
     - 64
     - 0.0867
     - 0.0015
     - 0.0000
     - 0.0882
   * - u_calendar.seen
     - 64
     - 0.0855
     - 0.0000
     - 0.0000
     - 0.0855
   * - u_state.channel_valid
     - 64
     - 0.0838
     - 0.0000
     - 0.0000
     - 0.0838
   * - u_calendar.pointer
     - 40
     - 0.0554
     - 0.0013
     - 0.0000
     - 0.0566
   * - u_laneN.fetch_pointer
     - 28
     - 0.0437
     - 0.0078
     - 0.0000
     - 0.0515
   * - u_laneN.read_pointer
     - 28
     - 0.0437
     - 0.0068
     - 0.0000
     - 0.0505
   * - u_laneN.write_binary_core
     - 28
     - 0.0437
     - 0.0054
     - 0.0000
     - 0.0491
   * - u_laneN.fill
     - 28
     - 0.0455
     - 0.0028
     - 0.0001
     - 0.0484
   * - u_calendar.buffer
     - 28
     - 0.0454
     - 0.0028
     - 0.0000
     - 0.0482
   * - u_packer.seg_push_desc
     - 24
     - 0.0387
     - 0.0051
     - 0.0000
     - 0.0438
   * - u_seg_queue.g_entry.desc
     - 168
     - 0.0409
     - 0.0024
     - 0.0001
     - 0.0433
   * - u_laneN.write_pointer
     - 28
     - 0.0347
     - 0.0081
     - 0.0000
     - 0.0428
   * - u_state.state5
     - 21
     - 0.0360
     - 0.0062
     - 0.0000
     - 0.0422
   * - u_state.state3
     - 21
     - 0.0360
     - 0.0049
     - 0.0000
     - 0.0409
   * - u_laneN.u_write_pointer_sync.stage1
     - 28
     - 0.0392
     - 0.0017
     - 0.0000
     - 0.0409
   * - u_laneN.u_write_pointer_sync.stage2
     - 28
     - 0.0391
     - 0.0016
     - 0.0000
     - 0.0407
   * - u_laneN.read_gray
     - 28
     - 0.0391
     - 0.0011
     - 0.0000
     - 0.0403
   * - u_state.state4
     - 21
     - 0.0360
     - 0.0041
     - 0.0000
     - 0.0401
   * - u_state.previous_state
     - 21
     - 0.0359
     - 0.0025
     - 0.0000
     - 0.0383
   * - u_state.base2
     - 20
     - 0.0329
     - 0.0031
     - 0.0000
     - 0.0360
   * - u_laneN.u_read_pointer_sync.stage2
     - 28
     - 0.0301
     - 0.0017
     - 0.0000
     - 0.0318
   * - u_laneN.write_gray
     - 28
     - 0.0301
     - 0.0013
     - 0.0000
     - 0.0314
   * - u_laneN.u_read_pointer_sync.stage1
     - 28
     - 0.0301
     - 0.0012
     - 0.0000
     - 0.0313
   * - u_deskew.s1_count
     - 16
     - 0.0251
     - 0.0032
     - 0.0000
     - 0.0282
   * - u_laneN.read_hold_history
     - 20
     - 0.0272
     - 0.0000
     - 0.0000
     - 0.0272
   * - u_seg_queue.seg_desc
     - 24
     - 0.0240
     - 0.0023
     - 0.0000
     - 0.0262
   * - u_laneN.control_in
     - 20
     - 0.0230
     - 0.0018
     - 0.0000
     - 0.0248
   * - u_laneN.head_count
     - 12
     - 0.0181
     - 0.0021
     - 0.0000
     - 0.0202
   * - u_deskew.s1_chan
     - 6
     - 0.0169
     - 0.0025
     - 0.0000
     - 0.0195
   * - u_state.channel5
     - 6
     - 0.0131
     - 0.0031
     - 0.0000
     - 0.0162
   * - u_deskew.position
     - 10
     - 0.0146
     - 0.0014
     - 0.0000
     - 0.0160
   * - u_state.channel2
     - 6
     - 0.0131
     - 0.0026
     - 0.0000
     - 0.0157
   * - u_ring.cfg_addr
     - 11
     - 0.0153
     - 0.0000
     - 0.0000
     - 0.0154
   * - u_state.sequence_number3
     - 8
     - 0.0130
     - 0.0012
     - 0.0000
     - 0.0142
   * - u_state.sequence_number4
     - 8
     - 0.0130
     - 0.0008
     - 0.0000
     - 0.0138
   * - u_state.previous_channel
     - 6
     - 0.0117
     - 0.0021
     - 0.0000
     - 0.0138
   * - u_state.channel3
     - 6
     - 0.0118
     - 0.0019
     - 0.0000
     - 0.0137
   * - u_calendar.watched
     - 10
     - 0.0136
     - 0.0000
     - 0.0000
     - 0.0136
   * - u_state.channel4
     - 6
     - 0.0117
     - 0.0017
     - 0.0000
     - 0.0135
   * - u_laneN.write_hold_history
     - 12
     - 0.0120
     - 0.0000
     - 0.0000
     - 0.0120
   * - u_deskew.in_flight
     - 5
     - 0.0098
     - 0.0018
     - 0.0000
     - 0.0116
   * - u_state.total2
     - 6
     - 0.0103
     - 0.0012
     - 0.0000
     - 0.0114
   * - u_state.rotate_length
     - 5
     - 0.0097
     - 0.0015
     - 0.0000
     - 0.0112
   * - u_calendar.entry_pointer
     - 5
     - 0.0099
     - 0.0011
     - 0.0000
     - 0.0110
   * - u_ring.fill_max_seen
     - 7
     - 0.0102
     - 0.0007
     - 0.0000
     - 0.0109
   * - u_state.merge_length
     - 5
     - 0.0087
     - 0.0020
     - 0.0000
     - 0.0106
   * - u_deskew.fill_max
     - 7
     - 0.0102
     - 0.0004
     - 0.0000
     - 0.0106
   * - u_state.merge_end_offset
     - 5
     - 0.0093
     - 0.0012
     - 0.0000
     - 0.0106
   * - u_state.word3_offset
     - 5
     - 0.0087
     - 0.0014
     - 0.0000
     - 0.0101
   * - u_ring.counter_high_hold
     - 8
     - 0.0100
     - 0.0000
     - 0.0000
     - 0.0100
   * - u_ring.reply_data
     - 8
     - 0.0100
     - 0.0000
     - 0.0000
     - 0.0100
   * - u_state.end_position2
     - 5
     - 0.0087
     - 0.0010
     - 0.0000
     - 0.0097
   * - u_calendar.index
     - 5
     - 0.0084
     - 0.0013
     - 0.0000
     - 0.0097
   * - u_ring.high_water
     - 7
     - 0.0095
     - 0.0000
     - 0.0000
     - 0.0095
   * - u_calendar.walk_next
     - 7
     - 0.0095
     - 0.0000
     - 0.0000
     - 0.0095
   * - u_ring.cfg_data
     - 7
     - 0.0094
     - 0.0000
     - 0.0000
     - 0.0094
   * - u_state.word2_offset
     - 5
     - 0.0080
     - 0.0011
     - 0.0000
     - 0.0091
   * - u_ring.out_data
     - 32
     - 0.0091
     - 0.0000
     - 0.0000
     - 0.0091
   * - u_calendar.entry_group
     - 3
     - 0.0079
     - 0.0009
     - 0.0000
     - 0.0088
   * - u_calendar.committed
     - 3
     - 0.0063
     - 0.0023
     - 0.0000
     - 0.0086
   * - u_calendar.flush_chan
     - 6
     - 0.0082
     - 0.0000
     - 0.0000
     - 0.0082
   * - u_state.word1_offset
     - 4
     - 0.0062
     - 0.0014
     - 0.0000
     - 0.0076
   * - u_calendar.group
     - 3
     - 0.0051
     - 0.0019
     - 0.0000
     - 0.0070
   * - u_state.segment_end_offset3
     - 5
     - 0.0069
     - 0.0001
     - 0.0000
     - 0.0070
   * - u_state.segment_end_offset4
     - 5
     - 0.0069
     - 0.0000
     - 0.0000
     - 0.0070
   * - u_state.start_position2
     - 5
     - 0.0069
     - 0.0001
     - 0.0000
     - 0.0070
   * - u_laneN.head_valid
     - 4
     - 0.0062
     - 0.0007
     - 0.0000
     - 0.0069
   * - u_calendar.buffered
     - 3
     - 0.0054
     - 0.0012
     - 0.0000
     - 0.0065
   * - u_laneN.head_start
     - 4
     - 0.0059
     - 0.0005
     - 0.0000
     - 0.0064
   * - u_seg_queue.count
     - 4
     - 0.0060
     - 0.0003
     - 0.0000
     - 0.0064
   * - u_ring.counter_event
     - 4
     - 0.0060
     - 0.0003
     - 0.0000
     - 0.0063
   * - u_laneN.head_end
     - 4
     - 0.0059
     - 0.0004
     - 0.0000
     - 0.0063
   * - u_deskew.s1_start
     - 4
     - 0.0055
     - 0.0001
     - 0.0000
     - 0.0056
   * - u_deskew.s1_end
     - 4
     - 0.0055
     - 0.0001
     - 0.0000
     - 0.0056
   * - u_laneN.head_marker
     - 4
     - 0.0054
     - 0.0000
     - 0.0000
     - 0.0055
   * - u_laneN.u_lane_reset_sync_core.stage1
     - 4
     - 0.0054
     - 0.0000
     - 0.0000
     - 0.0054
   * - u_laneN.u_lane_reset_sync_core.stage2
     - 4
     - 0.0054
     - 0.0000
     - 0.0000
     - 0.0054
   * - u_deskew.fill_high
     - 4
     - 0.0054
     - 0.0000
     - 0.0000
     - 0.0054
   * - u_laneN.u_overflow_sync.stage1
     - 4
     - 0.0054
     - 0.0000
     - 0.0000
     - 0.0054
   * - u_laneN.overflow_toggle_seen
     - 4
     - 0.0054
     - 0.0000
     - 0.0000
     - 0.0054
   * - u_laneN.u_overflow_sync.stage2
     - 4
     - 0.0054
     - 0.0000
     - 0.0000
     - 0.0054
   * - u_laneN.overflow
     - 4
     - 0.0054
     - 0.0000
     - 0.0000
     - 0.0054
   * - u_state.forward2
     - 3
     - 0.0053
     - 0.0000
     - 0.0000
     - 0.0053
   * - u_calendar.g_bank.g_group.chan_row
     - 3,072
     - 0.0039
     - 0.0000
     - 0.0009
     - 0.0049
   * - u_state.forward3
     - 3
     - 0.0041
     - 0.0000
     - 0.0000
     - 0.0042
   * - u_laneN.u_lane_reset_sync.stage2
     - 4
     - 0.0041
     - 0.0000
     - 0.0000
     - 0.0041
   * - u_laneN.u_lane_reset_sync.stage1
     - 4
     - 0.0041
     - 0.0000
     - 0.0000
     - 0.0041
   * - u_seg_queue.read_pointer
     - 3
     - 0.0041
     - 0.0000
     - 0.0000
     - 0.0041
   * - u_seg_queue.stored
     - 3
     - 0.0041
     - 0.0000
     - 0.0000
     - 0.0041
   * - u_seg_queue.write_pointer
     - 3
     - 0.0041
     - 0.0000
     - 0.0000
     - 0.0041
   * - u_laneN.accept_in
     - 4
     - 0.0040
     - 0.0000
     - 0.0000
     - 0.0040
   * - u_laneN.u_core_reset_sync_rx.stage1
     - 4
     - 0.0040
     - 0.0000
     - 0.0000
     - 0.0040
   * - u_laneN.u_core_reset_sync_rx.stage2
     - 4
     - 0.0040
     - 0.0000
     - 0.0000
     - 0.0040
   * - u_laneN.overflow_toggle
     - 4
     - 0.0040
     - 0.0000
     - 0.0000
     - 0.0040
   * - u_ring.command_address
     - 11
     - 0.0033
     - 0.0000
     - 0.0000
     - 0.0033
   * - u_seg_queue.taken
     - 1
     - 0.0020
     - 0.0010
     - 0.0000
     - 0.0030
   * - u_calendar.sweep_state
     - 2
     - 0.0027
     - 0.0000
     - 0.0000
     - 0.0027
   * - u_state.valid5
     - 1
     - 0.0020
     - 0.0007
     - 0.0000
     - 0.0026
   * - u_calendar.entry_valid
     - 1
     - 0.0022
     - 0.0004
     - 0.0000
     - 0.0025
   * - u_packer.push
     - 1
     - 0.0020
     - 0.0005
     - 0.0000
     - 0.0025
   * - u_state.valid2
     - 1
     - 0.0020
     - 0.0005
     - 0.0000
     - 0.0025
   * - u_ring.in_data
     - 8
     - 0.0025
     - 0.0000
     - 0.0000
     - 0.0025
   * - u_ring.frame_hop
     - 8
     - 0.0025
     - 0.0000
     - 0.0000
     - 0.0025
   * - u_ring.command_data
     - 8
     - 0.0024
     - 0.0000
     - 0.0000
     - 0.0024
   * - u_ring.frame_control
     - 8
     - 0.0024
     - 0.0000
     - 0.0000
     - 0.0024
   * - u_seg_queue.seg_valid
     - 1
     - 0.0020
     - 0.0005
     - 0.0000
     - 0.0024
   * - u_ring.frame_address
     - 8
     - 0.0024
     - 0.0000
     - 0.0000
     - 0.0024
   * - u_state.valid4
     - 1
     - 0.0020
     - 0.0004
     - 0.0000
     - 0.0023
   * - u_state.valid3
     - 1
     - 0.0020
     - 0.0004
     - 0.0000
     - 0.0023
   * - u_state.emit3
     - 1
     - 0.0020
     - 0.0003
     - 0.0000
     - 0.0023
   * - u_deskew.s1_valid
     - 1
     - 0.0020
     - 0.0003
     - 0.0000
     - 0.0023
   * - u_ring.reply_payload
     - 8
     - 0.0023
     - 0.0000
     - 0.0000
     - 0.0023
   * - u_calendar.group_valid
     - 1
     - 0.0021
     - 0.0002
     - 0.0000
     - 0.0022
   * - u_state.merge_push
     - 1
     - 0.0019
     - 0.0003
     - 0.0000
     - 0.0022
   * - u_state.previous_valid
     - 1
     - 0.0020
     - 0.0002
     - 0.0000
     - 0.0022
   * - u_state.merge_emit
     - 1
     - 0.0019
     - 0.0002
     - 0.0000
     - 0.0021
   * - u_state.residue_forward
     - 1
     - 0.0020
     - 0.0001
     - 0.0000
     - 0.0020
   * - u_calendar.active
     - 1
     - 0.0020
     - 0.0000
     - 0.0000
     - 0.0020
   * - u_deskew.locked
     - 1
     - 0.0019
     - 0.0000
     - 0.0000
     - 0.0019
   * - u_state.start_present2
     - 1
     - 0.0014
     - 0.0001
     - 0.0000
     - 0.0015
   * - u_core_reset_sync.stage2
     - 1
     - 0.0014
     - 0.0000
     - 0.0000
     - 0.0014
   * - u_state.segment_end3
     - 1
     - 0.0014
     - 0.0000
     - 0.0000
     - 0.0014
   * - u_state.segment_start4
     - 1
     - 0.0014
     - 0.0000
     - 0.0000
     - 0.0014
   * - u_state.end_present2
     - 1
     - 0.0014
     - 0.0000
     - 0.0000
     - 0.0014
   * - u_state.segment_start3
     - 1
     - 0.0014
     - 0.0000
     - 0.0000
     - 0.0014
   * - u_state.segment_end4
     - 1
     - 0.0014
     - 0.0000
     - 0.0000
     - 0.0014
   * - u_state.in_packet2
     - 1
     - 0.0014
     - 0.0000
     - 0.0000
     - 0.0014
   * - u_core_reset_sync.stage1
     - 1
     - 0.0014
     - 0.0000
     - 0.0000
     - 0.0014
   * - u_state.merge_flush
     - 1
     - 0.0014
     - 0.0000
     - 0.0000
     - 0.0014
   * - u_state.flush3
     - 1
     - 0.0014
     - 0.0000
     - 0.0000
     - 0.0014
   * - u_ring.issue_stage
     - 1
     - 0.0014
     - 0.0000
     - 0.0000
     - 0.0014
   * - u_ring.decode_stage
     - 1
     - 0.0014
     - 0.0000
     - 0.0000
     - 0.0014
   * - u_ring.cfg_wr
     - 1
     - 0.0014
     - 0.0000
     - 0.0000
     - 0.0014
   * - u_ring.u_ring_reset_sync_core.stage1
     - 1
     - 0.0014
     - 0.0000
     - 0.0000
     - 0.0014
   * - u_deskew.expected
     - 1
     - 0.0014
     - 0.0000
     - 0.0000
     - 0.0014
   * - u_deskew.credit_ok
     - 1
     - 0.0014
     - 0.0000
     - 0.0000
     - 0.0014
   * - u_ring.u_ring_reset_sync_core.stage2
     - 1
     - 0.0014
     - 0.0000
     - 0.0000
     - 0.0014
   * - u_calendar.flush_req
     - 1
     - 0.0014
     - 0.0000
     - 0.0000
     - 0.0014
   * - u_deskew.lock_loss
     - 1
     - 0.0014
     - 0.0000
     - 0.0000
     - 0.0014
   * - u_ring.swap_req
     - 1
     - 0.0014
     - 0.0000
     - 0.0000
     - 0.0014
   * - u_laneN.head_swap
     - 1
     - 0.0014
     - 0.0000
     - 0.0000
     - 0.0014
   * - u_deskew.lane_fault
     - 1
     - 0.0014
     - 0.0000
     - 0.0000
     - 0.0014
   * - u_ring.reply_error
     - 1
     - 0.0014
     - 0.0000
     - 0.0000
     - 0.0014
   * - u_deskew.missed_once
     - 1
     - 0.0014
     - 0.0000
     - 0.0000
     - 0.0014
   * - u_deskew.overflow_seen
     - 1
     - 0.0014
     - 0.0000
     - 0.0000
     - 0.0014
   * - u_ring.acknowledge
     - 1
     - 0.0014
     - 0.0000
     - 0.0000
     - 0.0014
   * - u_ring.u_request_sync.stage2
     - 1
     - 0.0014
     - 0.0000
     - 0.0000
     - 0.0014
   * - u_calendar.swap_pending
     - 1
     - 0.0014
     - 0.0000
     - 0.0000
     - 0.0014
   * - u_ring.u_request_sync.stage1
     - 1
     - 0.0014
     - 0.0000
     - 0.0000
     - 0.0014
   * - u_ring.reject_flag
     - 1
     - 0.0013
     - 0.0000
     - 0.0000
     - 0.0013
   * - u_ring.command_is_write
     - 1
     - 0.0013
     - 0.0000
     - 0.0000
     - 0.0013
   * - u_ring.out_valid
     - 4
     - 0.0012
     - 0.0000
     - 0.0000
     - 0.0012
   * - u_calendar.g_bank.g_group.valid_row
     - 512
     - 0.0007
     - 0.0000
     - 0.0002
     - 0.0008
   * - u_ring.byte_count
     - 2
     - 0.0006
     - 0.0000
     - 0.0000
     - 0.0006
   * - u_calendar.g_bank.level1_row
     - 192
     - 0.0003
     - 0.0000
     - 0.0001
     - 0.0003
   * - u_ring.u_ring_reset_sync.stage1
     - 1
     - 0.0003
     - 0.0000
     - 0.0000
     - 0.0003
   * - u_ring.u_ring_reset_sync.stage2
     - 1
     - 0.0003
     - 0.0000
     - 0.0000
     - 0.0003
   * - u_ring.reply_ready
     - 1
     - 0.0003
     - 0.0000
     - 0.0000
     - 0.0003
   * - u_ring.u_acknowledge_sync.stage2
     - 1
     - 0.0003
     - 0.0000
     - 0.0000
     - 0.0003
   * - u_ring.u_acknowledge_sync.stage1
     - 1
     - 0.0003
     - 0.0000
     - 0.0000
     - 0.0003
   * - u_ring.in_valid
     - 1
     - 0.0003
     - 0.0000
     - 0.0000
     - 0.0003
   * - u_ring.command_pending
     - 1
     - 0.0003
     - 0.0000
     - 0.0000
     - 0.0003
   * - u_ring.request
     - 1
     - 0.0003
     - 0.0000
     - 0.0000
     - 0.0003
   * - u_ring.u_core_reset_sync_ring.stage2
     - 1
     - 0.0003
     - 0.0000
     - 0.0000
     - 0.0003
   * - u_ring.u_core_reset_sync_ring.stage1
     - 1
     - 0.0003
     - 0.0000
     - 0.0000
     - 0.0003
   * - u_ring.reply_bad
     - 1
     - 0.0003
     - 0.0000
     - 0.0000
     - 0.0003
   * - u_ring.command_write
     - 1
     - 0.0003
     - 0.0000
     - 0.0000
     - 0.0003
   * - (not a flop)
     - 92,892
     - 3.3317
     - 5.0632
     - 0.0318
     - 8.4268
   * - All
     - 104,069
     - 11.4948
     - 5.8612
     - 0.0352
     - 17.3913
