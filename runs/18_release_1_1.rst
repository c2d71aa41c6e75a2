Release 1.1: sign-off with the release bars from a clean checkout
=================================================================

Release 1.1 is commit ee6fc8f. We cloned it into a fresh folder beside the
project's own checkout, with an empty build folder and an empty ``HOME``, and ran ``make
signoff SIGNOFF_ARGS=--release``. The command runs synthesis through GDS
and every hand-off view, then the whole sign-off with the release bars, in
both modes at SS, TT and FF with extracted parasitics and 5% OCV, and then
the project's own checks (``make checks``). We call the sign-off run
``release-1.1``. It took 51 minutes: 39 for the sign-off, 8 for the own checks and the
rest for the build. The figures had moved from
release 1.0, so run ``record-1.1`` renewed ``runs/signoff.csv`` before it
(record *Spare cells*), and the record check held this run to them.

The routed DEF is byte for byte the one of ``record-1.1`` (sha256 prefix
a6756c28793bef2c).

Sign-off
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      8 of 8 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 50 s
   PASS  size         2 of 2 items passed, 73 s
   PASS  design       14 of 14 items passed, 74 s
   PASS  structure    6 of 6 items passed, 79 s
   PASS  grid         7 of 7 items passed, 264 s
   PASS  electrical   13 of 13 items passed, 316 s
   PASS  parasitics   3 of 3 items passed, 317 s
   PASS  corners      11 of 11 items passed, 323 s
   PASS  slack        42 of 42 items passed, 324 s
   PASS  lvs          7 of 7 items passed, 325 s
   PASS  equiv        6 of 6 items passed, 433 s
   PASS  crossings    12 of 12 items passed, 616 s
   PASS  macros       11 of 11 items passed, 694 s
   PASS  routing      6 of 6 items passed, 1013 s
   PASS  clocks       40 of 40 items passed, 1134 s
   PASS  constrained  19 of 19 items passed, 1134 s
   PASS  exceptions   3 of 3 items passed, 1134 s
   PASS  sdc          27 of 27 items passed, 1135 s
   PASS  bench        20 of 20 items passed, 1271 s
   PASS  coverage     3 of 3 items passed, 1330 s
   PASS  rtl          6 of 6 items passed, 1623 s
   PASS  drc          3 of 3 items passed, 1640 s
   PASS  power        8 of 8 items passed, 1742 s
   PASS  ir           2 of 2 items passed, 1991 s
   PASS  gatesim      24 of 24 items passed, 2090 s
   PASS  mutants      2 of 2 items passed, 2300 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_throughput_gbps=212.3 bench_throughput65_gbps=212.28 synth_cells=36187 die_area_um2=19581 core_area_um2=18366 cell_area_um2=7087 wire_length_um=2.836e+05 power_mw=32.474 period_ns=0.88888 setup_slack_ns=0.095292 hold_slack_ns=0.004148 timed_endpoints=46648 exceptions=22 excepted_endpoints=548 max_delays_ns=2.0935
   SIGNOFF PASS chitwan_ipk: 30 passed; not applicable: frozen, antenna, levels, faults

An earlier run of the same commit from a clone under ``/var/cache`` also
passed, with the same figures, but the lock check had no locked files beside
that clone to compare and stood as not applicable. This run was made where
the lock check could compare them.

Own checks and hand-off
-----------------------

``make checks`` passed in the same command: clock trees, Gray buses, SLVT
share, M7 bands, utilization with the spare check, scan shift, the
four-state run and the SRAM input hold. The README's table of targets gives
their figures.

``make signoff`` builds ``make handoff`` first, so the views were written
in the same command: GDS, abstract, netlist, SPEF at three corners, the
functional and shift-mode models at SS, TT and FF, both SDC files, the pin
order and the spare table (1,020 cells in 60 groups). ``make
handoff-compare`` on the first clone's build, whose layout is the same,
matched all 240 compared arcs of the six models: inputs within 0.01 ps and
outputs within the check's bounds.

.. code-block:: text

   liberty_arcs: chitwan_ipk_ss.lib 32 of 32 arcs match (inputs within 0.01 ps, outputs 0.3 ps optimistic or 1 ps pessimistic)
   liberty_arcs: chitwan_ipk_tt.lib 32 of 32 arcs match (inputs within 0.01 ps, outputs 0.3 ps optimistic or 1 ps pessimistic)
   liberty_arcs: chitwan_ipk_ff.lib 32 of 32 arcs match (inputs within 0.01 ps, outputs 0.3 ps optimistic or 1 ps pessimistic)
   liberty_arcs: chitwan_ipk_shift_ss.lib 48 of 48 arcs match (inputs within 0.01 ps, outputs 0.3 ps optimistic or 1 ps pessimistic)
   liberty_arcs: chitwan_ipk_shift_tt.lib 48 of 48 arcs match (inputs within 0.01 ps, outputs 0.3 ps optimistic or 1 ps pessimistic)
   liberty_arcs: chitwan_ipk_shift_ff.lib 48 of 48 arcs match (inputs within 0.01 ps, outputs 0.3 ps optimistic or 1 ps pessimistic)

Release 1.0
-----------

A clean checkout of commit 1f34ee1 (tag ``v1.0``) with an empty build
folder ran ``make`` to the hand-off views in 4 min 55 s and gave the routed
DEF of release 1.0 byte for byte (sha256 prefix a3eaf2253f691440). Its
whole sign-off was not run again.

Not run: a chip-level timing run with the models, and the DRC deck on the
172 windows that it leaves out.
