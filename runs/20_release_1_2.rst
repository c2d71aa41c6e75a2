Release 1.2: sign-off with the release bars from a clean checkout
=================================================================

Release 1.2 is commit 23cdff9. We cloned it into a fresh folder beside the
project's own checkout, with an empty build folder and an empty ``HOME``,
and ran ``make signoff SIGNOFF_ARGS=--release``. The command rebuilt
synthesis through GDS and the hand-off views of release 1.1, the patched
copy, its synthesis and the ECO with its views, then ran the whole sign-off
of both configurations with the release bars and the project's own checks
of both layouts with the ECO's mask comparison. We call the run
``release-1.2``. It took 106 minutes: 35 for release 1.1's sign-off, 41 for the ECO's, 8 for
release 1.1's own checks, 15 for the ECO's with the mask comparison, and
the rest for the build.

The routed DEF of release 1.1 is byte for byte the released one (sha256
prefix a6756c28793bef2c), and the ECO's DEF is byte for byte that of run
``record-1.2`` (sha256 prefix 42cd17c42b40c1fe).

Release 1.1 (``signoff/chitwan_ipk.toml``) gave the figures of run
``release-1.1`` again:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_throughput_gbps=212.3 bench_throughput65_gbps=212.28 synth_cells=36187 die_area_um2=19581 core_area_um2=18366 cell_area_um2=7087 wire_length_um=2.836e+05 power_mw=32.474 period_ns=0.88888 setup_slack_ns=0.095292 hold_slack_ns=0.004148 timed_endpoints=46648 exceptions=22 excepted_endpoints=548 max_delays_ns=2.0935
   SIGNOFF PASS chitwan_ipk: 30 passed; not applicable: frozen, antenna, levels, faults

The ECO (``signoff/chitwan_ipk_eco1.toml``):

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed, 0 s
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 58 s
   PASS  size         2 of 2 items passed, 86 s
   PASS  grid         7 of 7 items passed, 88 s
   PASS  structure    6 of 6 items passed, 96 s
   PASS  design       14 of 14 items passed, 135 s
   PASS  frozen       19 of 19 items passed, 285 s
   PASS  equiv        6 of 6 items passed, 309 s
   PASS  electrical   13 of 13 items passed, 313 s
   PASS  parasitics   3 of 3 items passed, 315 s
   PASS  slack        42 of 42 items passed, 338 s
   PASS  corners      11 of 11 items passed, 350 s
   PASS  crossings    12 of 12 items passed, 377 s
   PASS  lvs          7 of 7 items passed, 458 s
   PASS  macros       11 of 11 items passed, 910 s
   PASS  exceptions   3 of 3 items passed, 1131 s
   PASS  constrained  19 of 19 items passed, 1132 s
   PASS  clocks       40 of 40 items passed, 1132 s
   PASS  sdc          27 of 27 items passed, 1133 s
   PASS  routing      6 of 6 items passed, 1708 s
   PASS  rtl          6 of 6 items passed, 1813 s
   PASS  coverage     3 of 3 items passed, 1814 s
   PASS  bench        20 of 20 items passed, 1831 s
   PASS  power        8 of 8 items passed, 1881 s
   PASS  drc          3 of 3 items passed, 2168 s
   PASS  gatesim      24 of 24 items passed, 2173 s
   PASS  ir           2 of 2 items passed, 2229 s
   PASS  mutants      2 of 2 items passed, 2430 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_throughput_gbps=212.3 bench_throughput65_gbps=212.28 synth_cells=36118 die_area_um2=19581 core_area_um2=18366 cell_area_um2=7087 wire_length_um=2.8715e+05 power_mw=33.454 period_ns=0.88888 setup_slack_ns=0.015753 hold_slack_ns=0.004477 timed_endpoints=46648 exceptions=22 excepted_endpoints=548 max_delays_ns=2.0935
   SIGNOFF PASS chitwan_ipk_eco1: 31 passed; not applicable: antenna, levels, faults

Own checks
----------

``make checks`` passed on release 1.1 and ``make eco1-checks`` on the ECO:
clock trees, Gray buses, SLVT share, M7 bands, utilization, pin sides and
spare cells, scan shift, the four-state run and SRAM input hold, eight
reports each. On the ECO the spare check found 106 spares used as its
table lists and 914 tied, and the mask comparison passed:

.. code-block:: text

   Changed: M2, M3, M4, V1, V2, V3
   Held: every other layer of the kit (103 layers and purposes)
   PASS

Hand-off
--------

``make handoff`` wrote both releases' views, and ``make handoff-compare``
matched every model of the ECO layout with the block's own timing: 32 of
32 arcs in each functional model and 48 of 48 in each shift model, at SS,
TT and FF (run ``record-1.2``'s layout, which is this run's). The spare
table marks 106 used cells and 914 unused ones.
