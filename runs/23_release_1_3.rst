Release 1.3: the power spin
===========================

Release 1.3 is the layout of the measures in ``runs/22_power_measures.rst``:
the clock gates of commit af6b9bc, hold repair with the kit's delay cells
(commit 1878d3a) and the spare sites on the lane and ring clocks with a
tie-high net in every group (commit acf5c07), on the release 1.1 floorplan,
constraints and flow. Run ``record-1.3`` was the whole sign-off of that
layout with ``--record`` (``signoff run signoff/chitwan_ipk.toml -j 8
--record``, 45 minutes), which wrote its figures into ``runs/signoff.csv``
for the release run to be held to.

Sign-off
--------

.. code-block:: text

   PASS  slack        42 of 42 items passed, 292 s
   PASS  crossings    12 of 12 items passed, 356 s
   PASS  clocks       40 of 40 items passed, 1567 s
   PASS  rtl          6 of 6 items passed, 1593 s
   PASS  bench        20 of 20 items passed, 1668 s
   PASS  coverage     3 of 3 items passed, 1708 s
   PASS  power        8 of 8 items passed, 2048 s
   PASS  ir           2 of 2 items passed, 2214 s
   PASS  gatesim      24 of 24 items passed, 2274 s
   PASS  mutants      2 of 2 items passed, 2489 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_throughput_gbps=212.3 bench_throughput65_gbps=212.28 synth_cells=35176 die_area_um2=19581 core_area_um2=18366 cell_area_um2=6994.1 wire_length_um=2.862e+05 power_mw=29.549 period_ns=0.88888 setup_slack_ns=0.07882 hold_slack_ns=0.007798 timed_endpoints=46797 exceptions=22 excepted_endpoints=548 max_delays_ns=2.0935 standard_cell_power_mw=12.891
   SIGNOFF PASS chitwan_ipk: 29 passed; not applicable: frozen, antenna, levels, faults, record

The goal formula ``power_mw - macro_power_mw`` read 12.891 mW against its
bound of 13.529 mW. ``make checks`` passed on the same layout, and so did
``make ring-bench``, ``make ring-mutants``, ``make handoff`` and ``make
handoff-compare`` (32 of 32 arcs in each functional model and 48 of 48 in
each shift model, at SS, TT and FF).

Before and after
----------------

Release 1.1 ran the shorter workload of its own testbench, so its power is
given for reference only; ``1.3-base`` is the before.

.. list-table:: Power by the sign-off's categories (mW)
   :header-rows: 1

   * - Category
     - Release 1.1 (``release-1.1``)
     - ``1.3-base`` (``base-1.3``)
     - Release 1.3 (``record-1.3``)
   * - total
     - 32.474
     - 33.591
     - 29.549
   * - macros
     - 16.640
     - 16.680
     - 16.657
   * - standard cells
     - 15.834
     - 16.911
     - 12.891
   * - sequential
     - 8.743
     - 9.121
     - 6.369
   * - clock
     - 2.931
     - 3.073
     - 2.721
   * - combinational
     - 4.160
     - 4.717
     - 3.802
   * - internal, switching, leakage
     - 10.902, 5.333, 0.039
     - 11.495, 5.861, 0.035
     - 8.352, 4.948, 0.049

.. list-table:: Standard-cell power by the power table's classes (mW)
   :header-rows: 1

   * - Class
     - ``1.3-base``
     - Release 1.3
   * - scan flops
     - 8.953
     - 6.181
   * - clock buffers
     - 3.061
     - 2.663
   * - hold cells
     - 0.812
     - 0.254
   * - clock gates
     - 0.013
     - 0.058
   * - spare flops
     - 0.156
     - 0.176
   * - port buffers, reset flops, ties
     - 0.099
     - 0.104
   * - other logic
     - 3.818
     - 3.456

.. list-table:: Worst slack by mode and corner (ps)
   :header-rows: 1

   * - Check
     - ``1.3-base``
     - Release 1.3
   * - setup func SS / TT / FF
     - +91.4 / +211.4 / +261.8
     - +78.8 / +209.5 / +254.9
   * - setup shift SS / TT / FF
     - +373.4 / +546.4 / +637.9
     - +399.8 / +562.5 / +648.6
   * - hold func and shift SS / TT / FF
     - +36.9 / +23.4 / +13.0
     - +30.1 / +17.7 / +7.8

Release 1.1 read +95.3 ps of setup and +4.1 ps of hold at FF.

.. list-table:: Layout
   :header-rows: 1

   * - Figure
     - Release 1.1
     - ``1.3-base``
     - Release 1.3
   * - placed standard cells (spares)
     - 42,316 (1,020)
     - 42,435 (1,003)
     - 40,854 (1,080)
   * - hold cells
     - 2,449
     - 2,530
     - 1,683
   * - clock buffers, clock gates
     - 499, 26
     - 523, 26
     - 698, 101
   * - skew at SS, core_clk and worst lane clock (ps)
     - 34.0, 20.0
     - 37.1, 20.6
     - 29.5, 19.2
   * - insertion at SS, core_clk and worst lane clock (ps)
     - 214.0, 101.5
     - 214.1, 108.5
     - 216.4, 140.7
   * - utilization after routing
     - 49.30%
     - 49.46%
     - 48.80%
   * - wire length (um)
     - 283,597
     - 284,642
     - 286,202
   * - static IR drop, VDD
     - 1.32%
     - 1.32%
     - 1.32%
   * - SLVT share
     - 2.17%
     - 1.61%
     - 3.57%
   * - SRAM input hold beyond the views at FF (ps)
     - +40.2
     - +40.6
     - +45.3

Skew, insertion, utilization, SLVT share and the SRAM margin come from
``make checks``. Every target holds at its limit. The Gray buses spread by
at most 43.7 ps and arrive within 164.3 ps, the deskew run and the
throughput (212.30 Gb/s) are unchanged, and the pins, outline and M7
bands are release 1.1's.

The worst hold at FF fell from +13.0 to +7.8 ps, on the same path, from
``scan_in[8]`` into the first flop of chain 8,
``u_state.previous_residue[237]``. The input delay of a scan port counts
from the mean clock arrival at its chain's registers, and that flop now sits
behind the ``previous_*`` gate, so its clock comes later than the mean by
about the gate's delay. The flow's hold margins (15 ps, and 30 ps at the
SRAM inputs) are those of release 1.1. The lane clocks' insertion grew by
about 32 ps, since each sideband gate adds a stage to its branch.

Release run
-----------

Release 1.3 is commit 75a6956. We cloned it into a fresh folder beside the
project's own checkout, with an empty build folder and an empty ``HOME``,
and ran ``make signoff SIGNOFF_ARGS=--release``. The command rebuilt
synthesis through GDS and every hand-off view, ran the whole sign-off with
the release bars, then ``make checks``, ``make ring-bench`` and ``make
ring-mutants``. We call the run ``release-1.3``. It took 62 minutes: 47 for
the sign-off, 9.5 for the own checks and the rest for the build. The
record check held it to the figures of ``record-1.3``, and the routed DEF
is byte for byte that of ``record-1.3`` (sha256 prefix f5cad4bc0df73f02).

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      8 of 8 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 49 s
   PASS  design       14 of 14 items passed, 78 s
   PASS  size         2 of 2 items passed, 78 s
   PASS  structure    6 of 6 items passed, 90 s
   PASS  grid         7 of 7 items passed, 98 s
   PASS  electrical   13 of 13 items passed, 351 s
   PASS  parasitics   3 of 3 items passed, 353 s
   PASS  corners      11 of 11 items passed, 363 s
   PASS  slack        42 of 42 items passed, 367 s
   PASS  lvs          7 of 7 items passed, 367 s
   PASS  crossings    12 of 12 items passed, 409 s
   PASS  equiv        6 of 6 items passed, 635 s
   PASS  exceptions   3 of 3 items passed, 1417 s
   PASS  constrained  19 of 19 items passed, 1418 s
   PASS  clocks       40 of 40 items passed, 1418 s
   PASS  sdc          27 of 27 items passed, 1419 s
   PASS  power        8 of 8 items passed, 1509 s
   PASS  bench        20 of 20 items passed, 1529 s
   PASS  routing      6 of 6 items passed, 1886 s
   PASS  drc          3 of 3 items passed, 1940 s
   PASS  coverage     3 of 3 items passed, 1942 s
   PASS  rtl          6 of 6 items passed, 2033 s
   PASS  macros       11 of 11 items passed, 2183 s
   PASS  ir           2 of 2 items passed, 2316 s
   PASS  gatesim      24 of 24 items passed, 2524 s
   PASS  mutants      2 of 2 items passed, 2801 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_throughput_gbps=212.3 bench_throughput65_gbps=212.28 synth_cells=35176 die_area_um2=19581 core_area_um2=18366 cell_area_um2=6994.1 wire_length_um=2.862e+05 power_mw=29.549 period_ns=0.88888 setup_slack_ns=0.07882 hold_slack_ns=0.007798 timed_endpoints=46797 exceptions=22 excepted_endpoints=548 max_delays_ns=2.0935 standard_cell_power_mw=12.891
   SIGNOFF PASS chitwan_ipk: 30 passed; not applicable: frozen, antenna, levels, faults
   === ci step passed in 568 s: make checks
   === ci step passed in 2 s: make ring-bench
   === ci step passed in 4 s: make ring-mutants
   ci: 4 passed, 0 failed

``make handoff`` had written the release views into ``build/handoff/`` as
part of the build (GDS, LEF, netlist, SPEF at SS, TT and FF, Liberty models
of both modes at SS, TT and FF, the SDC of both modes, the pin order and
the spare table), and ``make handoff-compare`` on the same clone matched 32
of 32 arcs in each functional model and 48 of 48 in each shift model with
the block's own timing.
