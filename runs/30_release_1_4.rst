Release 1.4: the 1.25 GHz speed grade
=====================================

Release 1.4 is the layout of commit e5cabbb: release 1.3's RTL with the
reset bypass mux kept as a cell (commit ac2d2a8), the constraints read
from the specification's limits at 800 ps (commits 46776c2, 2a30b98), the
flow reading its constraints again once each stage's parasitics are in
place (e46deb1), the timing ECO on the routed database by default
(162a6cd), at least 60 spare groups (44ddbe9) and the port buffers that
placement leaves kept (03eccd2), on release 1.1's floorplan, pins and
grid. ``runs/29_release_1_4_attempts.rst`` says why each came.

Run ``record-1.4`` was the whole sign-off of that layout with ``--record``
(``signoff run signoff/chitwan_ipk.toml -j 8 --record``, 22.7 minutes):

.. code-block:: text

   PASS  slack        42 of 42 items passed, 109 s
   PASS  crossings    12 of 12 items passed, 182 s
   PASS  sdc          27 of 27 items passed, 707 s
   PASS  power        8 of 8 items passed, 789 s
   PASS  ir           2 of 2 items passed, 1000 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_throughput_gbps=212.31 bench_throughput65_gbps=212.28 synth_cells=35301 die_area_um2=19581 core_area_um2=18366 cell_area_um2=7036.1 wire_length_um=2.8421e+05 power_mw=31.728 period_ns=0.8 setup_slack_ns=0.068152 hold_slack_ns=0.016568 timed_endpoints=46796 exceptions=22 excepted_endpoints=548 max_delays_ns=2.0046 standard_cell_power_mw=13.233
   SIGNOFF PASS chitwan_ipk: 29 passed; not applicable: frozen, antenna, levels, faults, record

``make checks`` passed on the same layout. The worst setup and hold paths
of the sign-off are in ``runs/timing/record-1.4_setup_func_SS.txt`` and
``runs/timing/record-1.4_hold_func_FF.txt``, copied from its reports.

Against release 1.3
-------------------

Release 1.3's figures are those of ``runs/23_release_1_3.rst`` (run
``record-1.3``, at 888.88 ps), and ``1.4-base``'s those of
``runs/28_release_1_4_base.rst``.

.. list-table:: Worst slack by mode and corner (ps)
   :header-rows: 1

   * - Check
     - Release 1.3 (888.88 ps)
     - ``1.4-base`` (800 ps)
     - Release 1.4 (800 ps)
   * - setup func SS / TT / FF
     - +78.8 / +209.5 / +254.9
     - +75.6 at SS
     - +68.2 / +148.5 / +193.4
   * - setup shift SS / TT / FF
     - +399.8 / +562.5 / +648.6
     -
     - +326.4 / +480.8 / +564.9
   * - hold func and shift SS / TT / FF
     - +30.1 / +17.7 / +7.8
     - +14.1, the worst of all
     - +44.1 / +28.2 / +16.6
   * - failing endpoints
     - 0
     - 38 crossings, 22 scan port budgets in the configuration
     - 0

.. list-table:: Worst path of each class at func SS (ps)
   :header-rows: 1

   * - Class
     - ``1.4-base``, at placement
     - Release 1.4, sign-off
   * - segment port into the queue's output clock gate
     - ``seg_ready`` to ``u_seg_queue.count``, +50.6
     - ``seg_ready`` to ``u_seg_queue.u_output_gate`` enable, +68.2
   * - forwarding compare into ``end_position2``
     - ``u_state.u_ram_info`` ``rd_data[13]`` to ``end_position2[2]``,
       +19.2
     - ``u_deskew.s1_chan[5]`` to ``end_position2[2]``, +77.2;
       ``rd_data[13]`` to ``total2[2]``, +93.6
   * - calendar pointer to the slot buffer
     - ``entry_pointer[1]`` to ``buffer[2][0]``, +25.6
     - ``entry_group[1]`` to ``buffer[1][6]``, +90.6;
       ``entry_pointer[0]`` to ``buffer[0][5]``, +95.0
   * - lane read side
     - ``u_lane0.read_pointer`` to ``fill[6]``, +43.4
     - ``u_lane0.fetch_pointer[4]`` to ``head_count[2]``, +128.0

The base's column is the flow's report at placement with ideal clocks,
before its repair; release 1.4's is the sign-off's, routed and extracted.

.. list-table:: Layout
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - placed standard cells (spares)
     - 40,854 (1,080)
     - 41,365 (1,080)
   * - synthesized cells
     - 35,176
     - 35,301
   * - cell area (um2)
     - 6,994.1
     - 7,036.1
   * - hold cells
     - 1,683
     - 1,971
   * - clock buffers, clock gates
     - 698, 101
     - 695, 101
   * - SLVT share
     - 3.57%
     - 3.91% (clock tree 695 of 695, ``u_state`` 8.82%, ``u_deskew``
       10.64%, every other unit under 5%)
   * - skew at SS, core_clk and worst lane clock (ps)
     - 29.5, 19.2
     - 39.3, 21.2
   * - insertion at SS, core_clk and worst lane clock (ps)
     - 216.4, 140.7
     - 217.7, 137.8
   * - utilization after routing (with the spares)
     - 48.80%
     - 49.03%
   * - wire length (um)
     - 286,202
     - 284,213
   * - static IR drop, VDD and VSS
     - 1.32%, 1.21% (1.8 mW macros)
     - 1.46%, 1.34% (2.0 mW macros)
   * - SRAM input hold beyond the views at FF (ps)
     - +45.3
     - +50.1
   * - Gray buses: worst spread, worst delay (ps)
     - 43.7, 164.3
     - 32.3, 168.9 (bounds 800 ps into core_clk, 1204.58 into the lanes)
   * - spare groups; reach of 99% and of all cells (um)
     - 60; 16.9, 22.6
     - 60; 16.8, 20.7
   * - throughput, 65-byte packets (Gb/s)
     - 212.30, 212.28
     - 212.31, 212.28

Skew, insertion, utilization, SLVT by unit, the SRAM margin, the Gray buses
and the spares come from ``make checks``; the rest from the sign-off. The
deskew run locked with no overflow, coverage stayed at 98.8% of lines and
98.6% of branches, and both mutant draws were killed in full (30 of 30, 20
of 20).

Power
-----

The power check runs the same locked workload at TT with the core at its
sign-off period, so release 1.4's power is at 1.25 GHz and release 1.3's
at 1.125 GHz.

.. list-table:: Power by the sign-off's categories (mW)
   :header-rows: 1

   * - Category
     - Release 1.3 (``record-1.3``)
     - ``1.4-base`` (``base14``)
     - Release 1.4 (``record-1.4``)
   * - total
     - 29.549
     - 31.692
     - 31.728
   * - macros
     - 16.657
     - 18.465
     - 18.495
   * - standard cells (goal: at most 15.03)
     - 12.891
     - 13.227
     - 13.233
   * - sequential
     - 6.369
     -
     - 6.482
   * - clock
     - 2.721
     -
     - 2.812
   * - combinational
     - 3.802
     -
     - 3.939
   * - internal, switching, leakage
     - 8.352, 4.948, 0.049
     -
     - 8.664, 5.012, 0.052

.. list-table:: Standard-cell power by the power table's classes (mW)
   :header-rows: 1

   * - Class
     - Release 1.3
     - Release 1.4
   * - scan flops
     - 6.181
     - 6.277
   * - clock buffers
     - 2.663
     - 2.751
   * - hold cells
     - 0.254
     - 0.317
   * - clock gates
     - 0.058
     - 0.060
   * - spare flops
     - 0.176
     - 0.194
   * - port buffers, reset flops, ties
     - 0.104
     - 0.103
   * - other logic
     - 3.456
     - 3.532

The whole table is ``runs/power/record-1.4.rst`` (``make power-table`` on
the run's ``power/instances.tsv``). Standard-cell power rose 2.7% for an
11% faster clock: the clock gates keep most registers still in most
cycles, so the power follows the slots carried more than the clock.

Hold: the flow and sign-off
---------------------------

.. list-table:: Hold at FF from ``scan_in[8]`` and ``scan_in[14]`` (ps)
   :header-rows: 1

   * - Port and endpoint
     - Flow, constraints before the parasitics
     - Flow, after (this flow)
     - Sign-off, ``record-1.4``
   * - ``scan_in[8]``, ``u_state.residue[228]/SI``
     - +29.91
     - +30.97
     - +30.42
   * - ``scan_in[14]``, ``u_lane3.word_in[0]/SI``
     - +34.65
     - +34.04
     - +34.58

The flow's figures are ``make port-hold`` on the release layout; the
sign-off's are from its ``func`` FF timing. On this layout the two orders
differ by about 1 ps; on release 1.3's they differed by 3.9 ps on
``scan_in[8]`` (+11.60 and +7.71 against sign-off's +7.80), and the new
order met sign-off within 0.1 ps there.

Release run
-----------

Release 1.4 is commit e5cabbb. A clean clone of it in a folder of its own,
with an empty build folder linked under ``/var/cache``, an empty ``HOME``
and ``FLOW_HOME`` unset, ran ``env -u FLOW_HOME HOME=EMPTY make signoff
SIGNOFF_ARGS=--release``: synthesis through GDS and the hand-off views, the
whole sign-off with the release bars, then ``make checks``, ``make
ring-bench``, ``make ring-mutants``, ``make bench-core889`` (the source
checks at 0.88888 ns) and ``make equiv-gates``. We call it
``release-1.4``. It took 38.7 minutes, 25 of them in the sign-off. The
record check held it to ``record-1.4``, and the routed DEF is byte for byte
that of ``record-1.4`` (sha256 prefix 10a7d7ec47c65fc9).

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      8 of 8 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 21 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    6 of 6 items passed, 34 s
   PASS  design       14 of 14 items passed, 53 s
   PASS  equiv        6 of 6 items passed, 88 s
   PASS  lvs          7 of 7 items passed, 123 s
   PASS  parasitics   3 of 3 items passed, 124 s
   PASS  electrical   13 of 13 items passed, 124 s
   PASS  slack        42 of 42 items passed, 126 s
   PASS  corners      11 of 11 items passed, 126 s
   PASS  crossings    12 of 12 items passed, 205 s
   PASS  grid         7 of 7 items passed, 332 s
   PASS  constrained  19 of 19 items passed, 437 s
   PASS  clocks       40 of 40 items passed, 437 s
   PASS  exceptions   3 of 3 items passed, 438 s
   PASS  sdc          27 of 27 items passed, 438 s
   PASS  rtl          6 of 6 items passed, 671 s
   PASS  bench        20 of 20 items passed, 755 s
   PASS  power        8 of 8 items passed, 843 s
   PASS  routing      6 of 6 items passed, 864 s
   PASS  macros       11 of 11 items passed, 984 s
   PASS  ir           2 of 2 items passed, 984 s
   PASS  coverage     3 of 3 items passed, 1071 s
   PASS  drc          3 of 3 items passed, 1112 s
   PASS  gatesim      24 of 24 items passed, 1446 s
   PASS  mutants      2 of 2 items passed, 1492 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_throughput_gbps=212.31 bench_throughput65_gbps=212.28 synth_cells=35301 die_area_um2=19581 core_area_um2=18366 cell_area_um2=7036.1 wire_length_um=2.8421e+05 power_mw=31.728 period_ns=0.8 setup_slack_ns=0.068152 hold_slack_ns=0.016568 timed_endpoints=46796 exceptions=22 excepted_endpoints=548 max_delays_ns=2.0046 standard_cell_power_mw=13.233
   SIGNOFF PASS chitwan_ipk: 30 passed; not applicable: frozen, antenna, levels, faults
   === ci step passed in 1496 s: signoff run signoff/chitwan_ipk.toml -j 8 --release
   === ci step passed in 211 s: make checks
   === ci step passed in 1 s: make ring-bench
   === ci step passed in 2 s: make ring-mutants
   === ci step passed in 248 s: make bench-core889
   === ci step passed in 249 s: make equiv-gates
   ci: 6 passed, 0 failed

The build had written the release views into ``build/handoff/`` (GDS, LEF,
netlist, SPEF at SS, TT and FF, Liberty models of both modes at SS, TT and
FF at 800 ps, each written in a session of its own corner, the SDC of both
modes, the pin order and the spare table), and ``make handoff-compare`` on
the same clone matched 32 of 32 arcs in each functional model and 48 of 48
in each shift model with the block's own timing, at SS, TT and FF. The
functional models give ``core_clk`` a shortest period of 732.7 ps at SS.

CI
--

``.ci/run`` on a clean clone of commit 69ec6da with an empty ``HOME`` (run
``ci-21``) passed its eight steps in 9.1 minutes: the sign-off's lock,
design, bench, coverage and mutant checks at 0.8 ns, ``make sdc-limits``,
``make ring-bench``, ``make bench-core889 CORE889_CHECKS=design,bench``
(the testbench at 0.88888 ns), ``make syn-sta``, ``make place
check-floorplan``, ``make equiv`` and ``make early``.
