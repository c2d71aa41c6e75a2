Metal-only ECOs
===============

Release 1.6 (``make eco3``) is a metal-only ECO on the routed release 1.5
database: a lane that overflowed drops the words it holds before its
markers count in the search again. Release 1.5 (``make eco2``) is the
metal-only ECO on the routed release 1.4 database that gave the counters'
holding register a counter tag and a valid bit, and main builds it as the
start of release 1.6. Their files:

.. list-table::
   :header-rows: 1

   * - File
     - Use
   * - ``eco2_rtl.patch``, ``eco2_tb.patch``
     - release 1.5's RTL change and the ring node testbench's new checks,
       applied by make to a copy in ``build/eco2/source``
   * - ``eco3_rtl.patch``, ``eco3_tb.patch``
     - release 1.6's drain flags and pointer assertion, and the top-level
       testbench's tests ``stall_marker``, ``shift_clocks`` and
       ``mode_changes``, applied after release 1.5's patches to a copy in
       ``build/eco3/source``
   * - ``eco2.mk``, ``eco2_bench.mk``, ``eco3.mk``
     - each ECO's make rules, checks and views; the patched ring node
       testbench and mutants
   * - ``eco2_plan.py``
     - release 1.5's plan: changed registers and the terms the new logic
       reads, by simulation; spares by name and place; the edits, checked on
       random vectors
   * - ``eco3_plan.py``
     - release 1.6's plan: the lanes' head, valid and overflow registers by
       name, the drain flags on spares, and the loads of each head marker
       that move to the masked marker, found by trial on random vectors
   * - ``eco2_edit.tcl``
     - the edits on the release database, with no wire removed (both ECOs)
   * - ``eco2_wires.py``, ``eco2_route.tcl``, ``eco2_check.tcl``
     - old wires cut back to what still serves, the new connections routed
       alone to taps on the old wires, spliced and checked, in rounds (both
       ECOs; release 1.6 also clears the wires over each pin that changes
       net, with ``--clear-moved-pins``)
   * - ``eco2_finish.tcl``
     - final database, DEF, netlist, parasitics and timing (both ECOs)
   * - ``eco2_ring_paths.tcl``, ``eco3_paths.tcl``, ``eco2_image.tcl``
     - path slack before and after each ECO, and a picture of the changed
       nets
   * - ``bench_misses.py``, ``drain_mutants.py``
     - the runs with the new checks on the unmended source, each of which
       must fail there (``make eco3-bench-before``), and on five edits of
       the drain logic (``make eco3-drain-mutants``)

The records are ``runs/31_release_1_5_eco.rst`` and
``runs/32_release_1_6_eco.rst``.

The scripts below were written for release 1.2, the metal-only ECO that
made the ring counters saturate on the release 1.1 layout with its spare
cells. Release 1.3 carries the saturating counters in its RTL, so main no
longer builds that ECO; release 1.5 reuses ``netlist.py``, ``hold_wires.py``
and parts of ``eco1_plan.py``, and its ``eco1_finish.tcl`` and
``eco1_image.tcl`` served as the start of its own.

What a later change can take over as it is:

- ``netlist.py``: flat gate-level netlists with the kit's cell functions,
  evaluated on many random vectors at once (one bit of an integer per
  vector).
- ``hold_wires.py``: a scratch DEF in which every net that the change leaves
  alone is held as fixed special shapes, the splice of the routed changed
  nets back into the full DEF, and a DEF of the changed nets alone for a
  picture.
- ``eco1_edit.tcl``: applies a plan's edits (spare cells reconnected, pins
  moved) on the routed database.
- ``eco1_route.tcl``: routes the changed nets alone, on the layers that the
  change may use.
- ``eco1_finish.tcl``: the final database, netlist and parasitics from the
  spliced DEF.
- ``eco1_timing.tcl`` and ``eco1_image.tcl``: arrival and slack of every pin
  for the plan, and a picture of the changed nets.

``eco1_plan.py`` is the plan of release 1.2 itself: it finds the changed
registers and the counters' increment condition by simulation and maps the
gating onto spares. A later change needs its own plan; this one shows the
form that ``eco1_edit.tcl`` reads.

The make rules, the patches and the sign-off configuration of the ECO are
at commit 23cdff9 (release 1.2). Releases 1.1 and 1.2 rebuild from there:
``git checkout 23cdff9``, then ``make`` (release 1.1 in ``build/pnr/`` and
the ECO in ``build/eco1/pnr/``) and ``make signoff`` for both sign-offs. The
record of the ECO is ``runs/19_release_1_2_eco.rst``.
