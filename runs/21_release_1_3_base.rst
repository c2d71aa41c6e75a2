Release 1.3 base: the release 1.1 flow on the folded RTL
=========================================================

Release 1.3 carries the saturating ring counters in its RTL. Commit
17625f5 folded the three patches of release 1.2 into ``rtl/``, ``model/``
and ``tb/``, so that the testbench and the reference model are those of
release 1.2, and took the ECO's make rules and configuration off main. The
flow, floorplan, constraints and spare stage stayed those of release 1.1.
``make`` on commit 2021316 built this layout, which we call ``1.3-base``,
and every power figure of release 1.3 is measured against it. The locked
workload run is twice as long as release 1.1's (112,748 ns against
56,256 ns), since it now drives counter 0 past 0xFFFF, so release 1.1's own
power figures are not the before.

CI passed on commit 17625f5 (five steps in 17.5 minutes, from a clean
clone with an empty ``HOME``).

Sign-off
--------

Run ``base-1.3`` was the whole sign-off of that layout, ``signoff run
signoff/chitwan_ipk.toml -j 6 --out build/signoff/base_1_3``, 54 minutes.
Every check passed but the record check, which holds a run to the figures
in ``runs/signoff.csv``. Those are still release 1.1's, and the power moved
with the longer workload.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 844 s
   PASS  bench        20 of 20 items passed, 873 s
   PASS  equiv        6 of 6 items passed, 902 s
   PASS  power        8 of 8 items passed, 2288 s
   PASS  rtl          7 of 7 items passed, 2885 s
   PASS  gatesim      24 of 24 items passed, 2921 s
   PASS  mutants      2 of 2 items passed, 3255 s
   FAIL  record       16 of 17 items passed, 0 s
           fail power_mw: 33.591, recorded as 32.474 (within 0.649)
   figures: bench_throughput_gbps=212.3 bench_throughput65_gbps=212.28 synth_cells=36118 die_area_um2=19581 core_area_um2=18366 cell_area_um2=7115.6 wire_length_um=2.8464e+05 power_mw=33.591 period_ns=0.88888 setup_slack_ns=0.091407 hold_slack_ns=0.013021 timed_endpoints=46647 exceptions=22 excepted_endpoints=548 max_delays_ns=2.0935
   SIGNOFF FAIL chitwan_ipk (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

Power
-----

The power check runs the whole ``+test=workload`` run on the final netlist
at TT in the ``func`` mode. It gave 33.591 mW, of which 16.680 mW is the
macros (the assumed 1.8 mW each and their Liberty figure), so **16.911 mW
is in standard cells**. That is the before of release 1.3, and the goal in
``signoff/chitwan_ipk.toml`` holds the release to 80% of it, 13.529 mW.

``make power-table`` (``scripts/power_table.py``) summed the run's
``power/instances.tsv`` by class, unit, clock domain and register group.
Its whole output is ``runs/power/base-1.3.rst``. By class (mW):

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Internal
     - Switching
     - Total
   * - scan flops
     - 11,165
     - 8.151
     - 0.798
     - 8.953
   * - clock buffers
     - 523
     - 0.993
     - 2.050
     - 3.061
   * - hold buffers
     - 2,530
     - 0.615
     - 0.197
     - 0.812
   * - spare flops
     - 118
     - 0.156
     - 0.000
     - 0.156
   * - port buffers, gates, ties and reset flops
     - 1,236
     - 0.078
     - 0.033
     - 0.111
   * - other logic
     - 26,863
     - 1.228
     - 2.585
     - 3.818
   * - standard cells
     - 42,435
     - 11.222
     - 5.663
     - 16.911

The flops' power is almost all internal power at the clock pin: a flop
whose data never changes still draws about 1.3 uW at 1.125 GHz. The
largest register groups are the ones that the clock reaches in every
cycle though they hold data for only some of them:

.. list-table::
   :header-rows: 1

   * - Register group
     - Flops
     - mW
     - Written
   * - ``u_laneN.sideband``
     - 1,600
     - 1.550
     - one entry of 64 in each lane cycle
   * - ``u_packer`` ``rotated``, ``seg_push_data``, ``compact``,
       ``slot_data``, ``residue_write``
     - 1,520
     - 3.071
     - in every core cycle, though about 74% carry a slot
   * - ``u_state`` ``previous_residue``, ``residue``
     - 496
     - 0.868
     - in every core cycle
   * - ``u_seg_queue.g_entry.data`` (gated)
     - 1,792
     - 0.655
     - on a push to the entry
   * - ``u_laneN.word_in``
     - 256
     - 0.459
     - in every lane cycle, each with a new word

By clock domain, core_clk has 13.10 mW, each lane clock 0.92 to 1.01 mW
and ring_clk 0.05 mW.

Timing and the other targets
----------------------------

Worst slack by mode and corner from ``base-1.3`` (ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +91.4
     - +211.4
     - +261.8
     - +36.9
     - +23.4
     - +13.0
   * - shift
     - +373.4
     - +546.4
     - +637.9
     - +36.9
     - +23.4
     - +13.0

``make checks`` on the same layout passed (run ``checks-base-1.3``, with
the layout copied to ``build/base13_pnr``): skew at SS 37.1 ps on
core_clk and at most 20.6 ps on the lane clocks, insertion at most 214.1
ps, Gray spread at most 43.6 ps, SLVT 1.61% of 41,432 cells, 49.46%
utilization after routing, the M7 bands free, every SRAM input at least
+40.6 ps beyond the views' hold at FF, the scan shift and the four-state
run passed.
