Power by class, unit, clock domain and register group
=====================================================

The figures are those of ``build/signoff/chitwan_ipk-eco3/power/instances.tsv`` (101,948 instances),
grouped by the connections of ``build/eco3/pnr/5_final.v``.

Total power: 13.7296 mW.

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
     - 5.5924
     - 0.6809
     - 0.0039
     - 6.2772
   * - non-scan flops
     - 12
     - 0.0122
     - 0.0000
     - 0.0000
     - 0.0123
   * - clock gates
     - 101
     - 0.0515
     - 0.0088
     - 0.0000
     - 0.0604
   * - clock buffers
     - 695
     - 1.1426
     - 1.5847
     - 0.0242
     - 2.7514
   * - hold buffers
     - 1,971
     - 0.1818
     - 0.1348
     - 0.0001
     - 0.3166
   * - port buffers
     - 315
     - 0.0558
     - 0.0347
     - 0.0000
     - 0.0905
   * - spare flops
     - 140
     - 0.1934
     - 0.0000
     - 0.0000
     - 0.1934
   * - spare gates and ties
     - 940
     - 0.0000
     - 0.0000
     - 0.0001
     - 0.0001
   * - taps, fill and decaps
     - 60,574
     - 0.0000
     - 0.0000
     - 0.0000
     - 0.0000
   * - macros
     - 9
     - 0.2966
     - 0.1896
     - 0.0090
     - 0.4952
   * - other
     - 26,026
     - 1.1379
     - 2.3800
     - 0.0146
     - 3.5325
   * - All
     - 101,948
     - 8.6643
     - 5.0133
     - 0.0520
     - 13.7296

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
     - 25,965
     - 1.1379
     - 2.3800
     - 0.0146
     - 3.5325
   * - clock buffers
     - 695
     - 1.1426
     - 1.5847
     - 0.0242
     - 2.7514
   * - u_packer
     - 1,553
     - 1.8739
     - 0.3432
     - 0.0004
     - 2.2175
   * - u_state
     - 881
     - 1.1594
     - 0.1344
     - 0.0055
     - 1.2993
   * - u_seg_queue
     - 2,263
     - 0.9286
     - 0.0840
     - 0.0007
     - 1.0133
   * - u_lane0
     - 641
     - 0.3370
     - 0.0908
     - 0.0012
     - 0.4290
   * - u_lane3
     - 575
     - 0.3364
     - 0.0701
     - 0.0012
     - 0.4077
   * - u_lane1
     - 575
     - 0.3318
     - 0.0682
     - 0.0012
     - 0.4011
   * - u_lane2
     - 575
     - 0.3337
     - 0.0563
     - 0.0012
     - 0.3912
   * - u_calendar
     - 3,978
     - 0.3098
     - 0.0170
     - 0.0014
     - 0.3282
   * - hold buffers
     - 1,971
     - 0.1818
     - 0.1348
     - 0.0001
     - 0.3166
   * - u_ring
     - 239
     - 0.2247
     - 0.0025
     - 0.0001
     - 0.2273
   * - spares
     - 1,080
     - 0.1934
     - 0.0000
     - 0.0001
     - 0.1935
   * - u_deskew
     - 64
     - 0.1143
     - 0.0128
     - 0.0001
     - 0.1272
   * - port buffers
     - 315
     - 0.0558
     - 0.0347
     - 0.0000
     - 0.0905
   * - u_core_reset_sync
     - 4
     - 0.0033
     - 0.0000
     - 0.0000
     - 0.0034
   * - taps, fill and decaps
     - 60,574
     - 0.0000
     - 0.0000
     - 0.0000
     - 0.0000
   * - All
     - 101,948
     - 8.6643
     - 5.0133
     - 0.0520
     - 13.7296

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
     - 32,203
     - 7.0963
     - 3.9971
     - 0.0406
     - 11.1340
   * - rx_clk0
     - 2,013
     - 0.3337
     - 0.1959
     - 0.0017
     - 0.5313
   * - rx_clk1
     - 1,821
     - 0.3250
     - 0.1865
     - 0.0017
     - 0.5132
   * - rx_clk2
     - 1,760
     - 0.3381
     - 0.1836
     - 0.0018
     - 0.5235
   * - rx_clk3
     - 1,827
     - 0.3488
     - 0.1884
     - 0.0018
     - 0.5389
   * - ring_clk
     - 388
     - 0.0433
     - 0.0103
     - 0.0003
     - 0.0538
   * - several
     - 191
     - 0.1685
     - 0.1562
     - 0.0040
     - 0.3287
   * - none
     - 61,745
     - 0.0107
     - 0.0954
     - 0.0001
     - 0.1062
   * - All
     - 101,948
     - 8.6643
     - 5.0133
     - 0.0520
     - 13.7296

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
   * - u_seg_queue.g_entry.data
     - 1,792
     - 0.5401
     - 0.0286
     - 0.0005
     - 0.5693
   * - u_laneN.word_in
     - 256
     - 0.3812
     - 0.0827
     - 0.0001
     - 0.4639
   * - u_packer.seg_push_data
     - 256
     - 0.3033
     - 0.1249
     - 0.0001
     - 0.4283
   * - u_packer.slot_data
     - 256
     - 0.3488
     - 0.0554
     - 0.0001
     - 0.4042
   * - u_packer.compact
     - 256
     - 0.3370
     - 0.0570
     - 0.0001
     - 0.3940
   * - u_packer.rotated_low
     - 256
     - 0.3037
     - 0.0478
     - 0.0001
     - 0.3516
   * - u_seg_queue.seg_data
     - 256
     - 0.2986
     - 0.0468
     - 0.0001
     - 0.3455
   * - u_state.residue
     - 248
     - 0.2937
     - 0.0260
     - 0.0001
     - 0.3198
   * - u_packer.residue_write
     - 248
     - 0.2934
     - 0.0261
     - 0.0001
     - 0.3196
   * - u_state.previous_residue
     - 248
     - 0.2933
     - 0.0212
     - 0.0001
     - 0.3146
   * - u_packer.rotated_high
     - 248
     - 0.2534
     - 0.0239
     - 0.0001
     - 0.2774
   * - u_laneN.sideband
     - 1,600
     - 0.1430
     - 0.0018
     - 0.0005
     - 0.1453
   * - u_ring.counter
     - 64
     - 0.0962
     - 0.0014
     - 0.0000
     - 0.0977
   * - u_calendar.seen
     - 64
     - 0.0952
     - 0.0000
     - 0.0000
     - 0.0952
   * - u_state.channel_valid
     - 64
     - 0.0934
     - 0.0000
     - 0.0000
     - 0.0935
   * - u_calendar.pointer
     - 40
     - 0.0615
     - 0.0014
     - 0.0000
     - 0.0629
   * - u_laneN.read_pointer
     - 28
     - 0.0479
     - 0.0082
     - 0.0000
     - 0.0560
   * - u_laneN.fetch_pointer
     - 28
     - 0.0483
     - 0.0069
     - 0.0000
     - 0.0552
   * - u_laneN.fill
     - 28
     - 0.0504
     - 0.0032
     - 0.0000
     - 0.0536
   * - u_laneN.write_binary_core
     - 28
     - 0.0477
     - 0.0054
     - 0.0000
     - 0.0531
   * - u_calendar.buffer
     - 28
     - 0.0474
     - 0.0046
     - 0.0000
     - 0.0520
   * - u_state.byte_keep
     - 32
     - 0.0384
     - 0.0077
     - 0.0000
     - 0.0461
   * - u_laneN.u_write_pointer_sync.stage2
     - 28
     - 0.0431
     - 0.0018
     - 0.0000
     - 0.0449
   * - u_laneN.u_write_pointer_sync.stage1
     - 28
     - 0.0431
     - 0.0017
     - 0.0000
     - 0.0447
   * - u_laneN.read_gray
     - 28
     - 0.0431
     - 0.0014
     - 0.0000
     - 0.0445
   * - u_laneN.write_pointer
     - 28
     - 0.0348
     - 0.0062
     - 0.0000
     - 0.0409
   * - u_state.state5
     - 21
     - 0.0372
     - 0.0037
     - 0.0000
     - 0.0409
   * - u_seg_queue.g_entry.desc
     - 168
     - 0.0356
     - 0.0020
     - 0.0001
     - 0.0376
   * - u_deskew.s1_count
     - 16
     - 0.0288
     - 0.0036
     - 0.0000
     - 0.0324
   * - u_laneN.u_read_pointer_sync.stage2
     - 28
     - 0.0302
     - 0.0015
     - 0.0000
     - 0.0318
   * - u_laneN.write_gray
     - 28
     - 0.0302
     - 0.0015
     - 0.0000
     - 0.0317
   * - u_laneN.u_read_pointer_sync.stage1
     - 28
     - 0.0302
     - 0.0012
     - 0.0000
     - 0.0315
   * - u_laneN.read_hold_history
     - 20
     - 0.0302
     - 0.0000
     - 0.0000
     - 0.0302
   * - u_state.state3
     - 21
     - 0.0256
     - 0.0040
     - 0.0000
     - 0.0296
   * - u_state.state4
     - 21
     - 0.0258
     - 0.0032
     - 0.0000
     - 0.0290
   * - u_state.base2
     - 20
     - 0.0249
     - 0.0028
     - 0.0000
     - 0.0277
   * - u_packer.seg_push_desc
     - 24
     - 0.0237
     - 0.0040
     - 0.0000
     - 0.0277
   * - u_state.previous_state
     - 21
     - 0.0257
     - 0.0020
     - 0.0000
     - 0.0277
   * - u_laneN.control_in
     - 20
     - 0.0232
     - 0.0028
     - 0.0000
     - 0.0260
   * - u_seg_queue.seg_desc
     - 24
     - 0.0235
     - 0.0023
     - 0.0000
     - 0.0258
   * - u_laneN.head_count
     - 12
     - 0.0199
     - 0.0016
     - 0.0000
     - 0.0215
   * - u_deskew.s1_chan
     - 6
     - 0.0145
     - 0.0040
     - 0.0001
     - 0.0186
   * - u_deskew.position
     - 10
     - 0.0160
     - 0.0013
     - 0.0000
     - 0.0173
   * - u_ring.cfg_addr
     - 11
     - 0.0164
     - 0.0000
     - 0.0000
     - 0.0164
   * - u_calendar.watched
     - 10
     - 0.0151
     - 0.0000
     - 0.0000
     - 0.0151
   * - u_deskew.in_flight
     - 5
     - 0.0121
     - 0.0023
     - 0.0000
     - 0.0144
   * - u_state.channel5
     - 6
     - 0.0118
     - 0.0023
     - 0.0000
     - 0.0141
   * - u_ring.fill_max_seen
     - 7
     - 0.0116
     - 0.0007
     - 0.0000
     - 0.0123
   * - u_laneN.write_hold_history
     - 12
     - 0.0121
     - 0.0000
     - 0.0000
     - 0.0121
   * - u_deskew.fill_max
     - 7
     - 0.0116
     - 0.0005
     - 0.0000
     - 0.0120
   * - u_state.channel2
     - 6
     - 0.0098
     - 0.0019
     - 0.0000
     - 0.0118
   * - u_calendar.entry_pointer
     - 5
     - 0.0103
     - 0.0009
     - 0.0001
     - 0.0113
   * - u_ring.reply_data
     - 8
     - 0.0112
     - 0.0000
     - 0.0000
     - 0.0112
   * - u_ring.counter_high_hold
     - 8
     - 0.0111
     - 0.0000
     - 0.0000
     - 0.0111
   * - u_state.merge_length
     - 5
     - 0.0070
     - 0.0038
     - 0.0000
     - 0.0109
   * - u_state.merge_end_offset
     - 5
     - 0.0085
     - 0.0022
     - 0.0001
     - 0.0108
   * - u_state.sequence_number3
     - 8
     - 0.0097
     - 0.0010
     - 0.0000
     - 0.0107
   * - u_calendar.index
     - 5
     - 0.0091
     - 0.0015
     - 0.0000
     - 0.0106
   * - u_calendar.committed
     - 3
     - 0.0077
     - 0.0029
     - 0.0000
     - 0.0106
   * - u_state.sequence_number4
     - 8
     - 0.0098
     - 0.0008
     - 0.0000
     - 0.0106
   * - u_calendar.walk_next
     - 7
     - 0.0105
     - 0.0000
     - 0.0000
     - 0.0105
   * - u_ring.cfg_data
     - 7
     - 0.0105
     - 0.0000
     - 0.0000
     - 0.0105
   * - u_ring.high_water
     - 7
     - 0.0105
     - 0.0000
     - 0.0000
     - 0.0105
   * - u_state.channel4
     - 6
     - 0.0084
     - 0.0013
     - 0.0000
     - 0.0097
   * - u_state.channel3
     - 6
     - 0.0083
     - 0.0012
     - 0.0000
     - 0.0094
   * - u_state.previous_channel
     - 6
     - 0.0083
     - 0.0011
     - 0.0000
     - 0.0094
   * - u_ring.out_data
     - 32
     - 0.0091
     - 0.0000
     - 0.0000
     - 0.0091
   * - u_calendar.flush_chan
     - 6
     - 0.0091
     - 0.0000
     - 0.0000
     - 0.0091
   * - u_laneN.head_valid
     - 4
     - 0.0076
     - 0.0014
     - 0.0000
     - 0.0091
   * - u_state.rotate_length
     - 5
     - 0.0068
     - 0.0017
     - 0.0000
     - 0.0085
   * - u_state.total2
     - 6
     - 0.0073
     - 0.0012
     - 0.0000
     - 0.0085
   * - u_calendar.group
     - 3
     - 0.0055
     - 0.0019
     - 0.0000
     - 0.0075
   * - u_calendar.entry_group
     - 3
     - 0.0067
     - 0.0006
     - 0.0001
     - 0.0073
   * - u_seg_queue.count
     - 4
     - 0.0069
     - 0.0005
     - 0.0000
     - 0.0073
   * - u_state.word2_offset
     - 5
     - 0.0055
     - 0.0016
     - 0.0000
     - 0.0072
   * - u_ring.counter_event
     - 4
     - 0.0069
     - 0.0003
     - 0.0000
     - 0.0071
   * - u_laneN.head_end
     - 4
     - 0.0064
     - 0.0007
     - 0.0000
     - 0.0071
   * - u_laneN.head_start
     - 4
     - 0.0064
     - 0.0006
     - 0.0000
     - 0.0070
   * - u_state.word3_offset
     - 5
     - 0.0058
     - 0.0010
     - 0.0000
     - 0.0068
   * - u_laneN.head_marker
     - 4
     - 0.0064
     - 0.0000
     - 0.0000
     - 0.0064
   * - u_deskew.s1_end
     - 4
     - 0.0061
     - 0.0001
     - 0.0000
     - 0.0062
   * - u_deskew.s1_start
     - 4
     - 0.0061
     - 0.0001
     - 0.0000
     - 0.0062
   * - u_laneN.u_lane_reset_sync_core.stage1
     - 4
     - 0.0061
     - 0.0000
     - 0.0000
     - 0.0061
   * - u_laneN.u_lane_reset_sync_core.stage2
     - 4
     - 0.0061
     - 0.0000
     - 0.0000
     - 0.0061
   * - u_laneN.u_overflow_sync.stage1
     - 4
     - 0.0061
     - 0.0000
     - 0.0000
     - 0.0061
   * - u_laneN.u_overflow_sync.stage2
     - 4
     - 0.0061
     - 0.0000
     - 0.0000
     - 0.0061
   * - u_deskew.fill_high
     - 4
     - 0.0060
     - 0.0000
     - 0.0000
     - 0.0060
   * - u_laneN.overflow_toggle_seen
     - 4
     - 0.0060
     - 0.0000
     - 0.0000
     - 0.0060
   * - u_laneN.overflow
     - 4
     - 0.0060
     - 0.0000
     - 0.0000
     - 0.0060
   * - u_state.valid4
     - 1
     - 0.0055
     - 0.0002
     - 0.0001
     - 0.0057
   * - u_state.end_position2
     - 5
     - 0.0053
     - 0.0003
     - 0.0000
     - 0.0057
   * - u_calendar.group_valid
     - 1
     - 0.0027
     - 0.0026
     - 0.0000
     - 0.0053
   * - u_calendar.g_bank.g_group.chan_row
     - 3,072
     - 0.0044
     - 0.0000
     - 0.0009
     - 0.0053
   * - u_state.word1_offset
     - 4
     - 0.0045
     - 0.0004
     - 0.0000
     - 0.0049
   * - u_calendar.buffered
     - 3
     - 0.0047
     - 0.0000
     - 0.0000
     - 0.0047
   * - u_state.segment_end_offset4
     - 5
     - 0.0046
     - 0.0000
     - 0.0000
     - 0.0047
   * - u_state.segment_end_offset3
     - 5
     - 0.0046
     - 0.0000
     - 0.0000
     - 0.0047
   * - u_state.start_position2
     - 5
     - 0.0046
     - 0.0000
     - 0.0000
     - 0.0046
   * - u_seg_queue.read_pointer
     - 3
     - 0.0046
     - 0.0000
     - 0.0000
     - 0.0046
   * - u_seg_queue.stored
     - 3
     - 0.0046
     - 0.0000
     - 0.0000
     - 0.0046
   * - u_seg_queue.write_pointer
     - 3
     - 0.0046
     - 0.0000
     - 0.0000
     - 0.0046
   * - u_seg_queue.taken
     - 1
     - 0.0024
     - 0.0019
     - 0.0000
     - 0.0043
   * - u_laneN.u_lane_reset_sync.stage1
     - 4
     - 0.0041
     - 0.0000
     - 0.0000
     - 0.0041
   * - u_laneN.u_lane_reset_sync.stage2
     - 4
     - 0.0041
     - 0.0000
     - 0.0000
     - 0.0041
   * - u_laneN.u_core_reset_sync_rx.stage1
     - 4
     - 0.0041
     - 0.0000
     - 0.0000
     - 0.0041
   * - u_laneN.u_core_reset_sync_rx.stage2
     - 4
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
   * - u_laneN.overflow_toggle
     - 4
     - 0.0040
     - 0.0000
     - 0.0000
     - 0.0040
   * - u_seg_queue.seg_valid
     - 1
     - 0.0024
     - 0.0012
     - 0.0000
     - 0.0037
   * - u_packer.push
     - 1
     - 0.0023
     - 0.0010
     - 0.0000
     - 0.0034
   * - u_deskew.s1_valid
     - 1
     - 0.0024
     - 0.0009
     - 0.0000
     - 0.0033
   * - u_ring.command_address
     - 11
     - 0.0033
     - 0.0000
     - 0.0000
     - 0.0033
   * - u_calendar.entry_valid
     - 1
     - 0.0027
     - 0.0005
     - 0.0000
     - 0.0032
   * - u_calendar.sweep_state
     - 2
     - 0.0030
     - 0.0000
     - 0.0000
     - 0.0030
   * - u_state.valid3
     - 1
     - 0.0024
     - 0.0004
     - 0.0000
     - 0.0028
   * - u_state.valid2
     - 1
     - 0.0024
     - 0.0004
     - 0.0000
     - 0.0028
   * - u_state.forward2
     - 3
     - 0.0027
     - 0.0000
     - 0.0000
     - 0.0027
   * - u_state.previous_valid
     - 1
     - 0.0024
     - 0.0003
     - 0.0000
     - 0.0027
   * - u_state.forward3
     - 3
     - 0.0027
     - 0.0000
     - 0.0000
     - 0.0027
   * - u_state.valid5
     - 1
     - 0.0024
     - 0.0003
     - 0.0000
     - 0.0027
   * - u_calendar.active
     - 1
     - 0.0025
     - 0.0000
     - 0.0001
     - 0.0026
   * - u_state.merge_push
     - 1
     - 0.0023
     - 0.0002
     - 0.0000
     - 0.0026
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
   * - u_ring.frame_address
     - 8
     - 0.0024
     - 0.0000
     - 0.0000
     - 0.0024
   * - u_ring.reply_payload
     - 8
     - 0.0023
     - 0.0000
     - 0.0000
     - 0.0023
   * - u_core_reset_sync.stage2
     - 1
     - 0.0018
     - 0.0000
     - 0.0000
     - 0.0018
   * - u_core_reset_sync.stage1
     - 1
     - 0.0016
     - 0.0000
     - 0.0000
     - 0.0016
   * - u_laneN.head_swap
     - 1
     - 0.0015
     - 0.0000
     - 0.0000
     - 0.0015
   * - u_ring.issue_stage
     - 1
     - 0.0015
     - 0.0000
     - 0.0000
     - 0.0015
   * - u_ring.decode_stage
     - 1
     - 0.0015
     - 0.0000
     - 0.0000
     - 0.0015
   * - u_ring.acknowledge
     - 1
     - 0.0015
     - 0.0000
     - 0.0000
     - 0.0015
   * - u_deskew.expected
     - 1
     - 0.0015
     - 0.0000
     - 0.0000
     - 0.0015
   * - u_ring.u_request_sync.stage2
     - 1
     - 0.0015
     - 0.0000
     - 0.0000
     - 0.0015
   * - u_ring.u_request_sync.stage1
     - 1
     - 0.0015
     - 0.0000
     - 0.0000
     - 0.0015
   * - u_ring.cfg_wr
     - 1
     - 0.0015
     - 0.0000
     - 0.0000
     - 0.0015
   * - u_deskew.credit_ok
     - 1
     - 0.0015
     - 0.0000
     - 0.0000
     - 0.0015
   * - u_ring.u_ring_reset_sync_core.stage2
     - 1
     - 0.0015
     - 0.0000
     - 0.0000
     - 0.0015
   * - u_ring.u_ring_reset_sync_core.stage1
     - 1
     - 0.0015
     - 0.0000
     - 0.0000
     - 0.0015
   * - u_deskew.missed_once
     - 1
     - 0.0015
     - 0.0000
     - 0.0000
     - 0.0015
   * - u_ring.reply_error
     - 1
     - 0.0015
     - 0.0000
     - 0.0000
     - 0.0015
   * - u_calendar.flush_req
     - 1
     - 0.0015
     - 0.0000
     - 0.0000
     - 0.0015
   * - u_ring.swap_req
     - 1
     - 0.0015
     - 0.0000
     - 0.0000
     - 0.0015
   * - u_deskew.lock_loss
     - 1
     - 0.0015
     - 0.0000
     - 0.0000
     - 0.0015
   * - u_deskew.overflow_seen
     - 1
     - 0.0015
     - 0.0000
     - 0.0000
     - 0.0015
   * - u_deskew.lane_fault
     - 1
     - 0.0015
     - 0.0000
     - 0.0000
     - 0.0015
   * - u_deskew.locked
     - 1
     - 0.0015
     - 0.0000
     - 0.0000
     - 0.0015
   * - u_calendar.swap_pending
     - 1
     - 0.0015
     - 0.0000
     - 0.0000
     - 0.0015
   * - u_ring.reject_flag
     - 1
     - 0.0015
     - 0.0000
     - 0.0000
     - 0.0015
   * - u_ring.command_is_write
     - 1
     - 0.0015
     - 0.0000
     - 0.0000
     - 0.0015
   * - u_state.residue_forward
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
   * - u_state.merge_emit
     - 1
     - 0.0010
     - 0.0001
     - 0.0000
     - 0.0011
   * - u_state.merge_flush
     - 1
     - 0.0010
     - 0.0000
     - 0.0000
     - 0.0011
   * - u_state.emit3
     - 1
     - 0.0010
     - 0.0000
     - 0.0000
     - 0.0010
   * - u_state.start_present2
     - 1
     - 0.0010
     - 0.0000
     - 0.0000
     - 0.0010
   * - u_state.end_present2
     - 1
     - 0.0010
     - 0.0000
     - 0.0000
     - 0.0010
   * - u_state.segment_end4
     - 1
     - 0.0010
     - 0.0000
     - 0.0000
     - 0.0010
   * - u_state.segment_start4
     - 1
     - 0.0010
     - 0.0000
     - 0.0000
     - 0.0010
   * - u_state.segment_end3
     - 1
     - 0.0010
     - 0.0000
     - 0.0000
     - 0.0010
   * - u_state.segment_start3
     - 1
     - 0.0010
     - 0.0000
     - 0.0000
     - 0.0010
   * - u_state.in_packet2
     - 1
     - 0.0009
     - 0.0000
     - 0.0000
     - 0.0009
   * - u_state.flush3
     - 1
     - 0.0009
     - 0.0000
     - 0.0000
     - 0.0009
   * - u_calendar.g_bank.g_group.valid_row
     - 512
     - 0.0007
     - 0.0000
     - 0.0002
     - 0.0009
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
     - 0.0004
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
   * - u_ring.in_valid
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
   * - u_ring.u_acknowledge_sync.stage2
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
   * - u_ring.u_core_reset_sync_ring.stage2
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
     - 90,771
     - 3.0596
     - 4.3325
     - 0.0481
     - 7.4402
   * - All
     - 101,948
     - 8.6643
     - 5.0133
     - 0.0520
     - 13.7296
