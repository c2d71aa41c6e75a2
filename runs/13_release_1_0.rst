Release 1.0: sign-off and hand-off from a clean checkout
=======================================================

Release 1.0 is commit 1f34ee1. We checked it out into a fresh worktree with
an empty build folder and ran ``make signoff SIGNOFF_ARGS=--record`` with
``HOME`` unset, then ``make handoff``. The first command runs synthesis
through GDS and the hand-off views, the whole sign-off in both modes at SS,
TT and FF with extracted parasitics and 5% OCV, and the project's own checks
(``make checks``). We call the sign-off run ``release-1.0``. It took 37
minutes, the own checks 5, and ``make handoff`` then found every view up to
date.

The routed DEF of this build is byte for byte the one of build ``rc-1``
(sha256 a3eaf225...5fc5ccc), so the figures of the hand-off record
``runs/11_handoff_rc1.rst`` hold for the release. The GDS differs from
rc-1's only in its time stamps.

Sign-off
--------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      8 of 8 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 36 s
   PASS  size         2 of 2 items passed, 54 s
   PASS  structure    6 of 6 items passed, 58 s
   PASS  design       14 of 14 items passed, 79 s
   PASS  equiv        6 of 6 items passed, 206 s
   PASS  lvs          7 of 7 items passed, 250 s
   PASS  parasitics   3 of 3 items passed, 270 s
   PASS  electrical   13 of 13 items passed, 270 s
   PASS  slack        42 of 42 items passed, 272 s
   PASS  corners      11 of 11 items passed, 272 s
   PASS  grid         7 of 7 items passed, 324 s
   PASS  crossings    12 of 12 items passed, 330 s
   PASS  clocks       40 of 40 items passed, 1099 s
   PASS  exceptions   3 of 3 items passed, 1100 s
   PASS  constrained  19 of 19 items passed, 1100 s
   PASS  sdc          27 of 27 items passed, 1101 s
   PASS  routing      6 of 6 items passed, 1210 s
   PASS  coverage     3 of 3 items passed, 1392 s
   PASS  drc          3 of 3 items passed, 1662 s
   PASS  macros       11 of 11 items passed, 1689 s
   PASS  bench        20 of 20 items passed, 1693 s
   PASS  rtl          6 of 6 items passed, 1726 s
   PASS  power        8 of 8 items passed, 1929 s
   PASS  gatesim      24 of 24 items passed, 1996 s
   PASS  ir           2 of 2 items passed, 2069 s
   PASS  mutants      2 of 2 items passed, 2226 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_throughput_gbps=212.3 bench_throughput65_gbps=212.28 synth_cells=36187 die_area_um2=19581 core_area_um2=18366 cell_area_um2=6885.8 wire_length_um=2.8092e+05 power_mw=31.976 period_ns=0.88888 setup_slack_ns=0.11049 hold_slack_ns=0.012463 timed_endpoints=46648 exceptions=22 excepted_endpoints=548 max_delays_ns=2.0935
   SIGNOFF PASS chitwan_ipk: 29 passed; not applicable: frozen, antenna, levels, faults, record

The worst paths behind the figures:

.. list-table::
   :header-rows: 1

   * - Check
     - Slack
     - Path
   * - setup, func SS
     - +110.5 ps
     - ``seg_ready`` to ``u_seg_queue.read_pointer[2]``
   * - setup, shift SS
     - +383.3 ps
     - ``u_lane2.sideband[34][3]`` to ``u_lane2.head_count[1]``
   * - hold, FF (both modes)
     - +12.5 ps
     - ``u_lane2.write_pointer[5]`` to the elastic buffer's ``wr_addr[5]``
   * - hold, TT / SS
     - +23.9 / +37.8 ps
     - scan links inside lanes 3 and 2

The FF hold is set by the 50 ps of hold that the macro views ask at the
SRAM inputs. The register comparison with the RTL proved all 11,177
registers with no ``[[retimed]]`` entry. Mutants scored 30 of 30 and 20 of
20, coverage 98.8% of lines and 98.6% of branches (eight lines and four
branches of the ring node's error paths uncovered). Power was 31.98 mW at TT
on the workload, and the static drop 1.32% of VDD and 1.21% of VSS. The DRC deck ran on 44
of the die's 216 windows, and the 27,654 markers in 12 rules that stock
blocks break too were not judged.

Changes to the layout in this round
-----------------------------------

Four changes reached the layout after ``signoff-3``. Each was judged by the
sign-off's slack check (``signoff run --only slack``) on its own rebuild.

.. list-table::
   :header-rows: 1

   * - Change
     - Setup, func SS
     - Hold, FF
     - Run
   * - fixed pin order, packed valid bits (``runs/10``)
     - +45.0 ps
     - +8.5 ps
     - ``slack-pins``
   * - chains kept within gated branches (``runs/08``) and a 60 ps setup
       margin on global routes
     - +89.4 ps
     - +12.0 ps
     - ``slack-m60``
   * - reset bounds to the synchronizer stages, scan budgets per mode
       (``runs/07``); run ``merge1`` also passed crossings, exceptions and
       constrained, with 548 excepted endpoints
     - +110.5 ps
     - +12.5 ps
     - ``merge1``

Either of the first two changes alone left setup at about +45 to +53 ps
(``slack-pins``, and ``slack-hold-1`` in ``runs/08``), because repair on
global routes stopped as soon as nothing failed. The 60 ps margin won that
back. The fixed order also draws the segment port's 282 pins into 27 um of
the east edge, and the worst setup path of the release starts at
``seg_ready``.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clock skew and insertion (extracted, no OCV)
     - skew 30.6 ps on ``core_clk`` at SS (at most 19.9 ps on the lane
       clocks, 0.6 ps on ``ring_clk``); insertion at most 210.2 ps
   * - Gray pointer buses at SS
     - spread at most 21.6 ps, delay at most 141.6 ps
   * - SLVT share
     - 2.03% of 40,258 cells
   * - M7 reservation
     - three bands, 870 of 2,611 tracks (33.3%), nothing inside
   * - Utilization, pin sides
     - 46.00% at the floorplan, 48.21% routed; every port on its edge and
       layer
   * - Scan shift
     - all 16 chains shift in order: eleven of 822 flops on ``core_clk``,
       552 flops on ``rx_clk0``, 488 on each other lane clock and 107 on
       ``ring_clk``
   * - Four-state workload
     - no unknown on a control output, 212.29 Gb/s

Hand-off views
--------------

``make handoff`` left these files in ``build/handoff/``:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
   * - ``chitwan_ipk.gds``
     - 62,451,092
   * - ``chitwan_ipk.lef``
     - 97,517
   * - ``chitwan_ipk.v``
     - 5,384,338
   * - ``chitwan_ipk_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - 1,603,171, 1,680,754, 1,663,852
   * - ``chitwan_ipk_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - 48,399,390, 48,399,483, 48,399,531
   * - ``chitwan_ipk_func.sdc``, ``chitwan_ipk_shift.sdc``
     - 480,273, 480,279
   * - ``chitwan_ipk_pins.csv``, ``chitwan_ipk_pin_buses.csv``
     - 27,804, 1,603

What was not run
----------------

The timing models were written for the functional mode only, and only the
SS model was compared with the block's own timing (``runs/11``). The macro
views are the project's estimates, so every figure that passes through a
macro is an estimate too, and the GDS holds the macros as black boxes. The
sign-off's DRC covers 44 of the die's 216 windows.
