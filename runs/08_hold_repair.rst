Hold repair by path class
=========================

Hold repair added 2,797 buffers after the clock tree and 305 after routing
in the layout of commit 67cfaba, about 7% of its cells, and the sign-off
still read only +10.7 ps of hold at FF. We sorted those buffers by the path
that each one serves, found that most of them sat on scan shift paths
between flops behind different clock gates, and changed the chain order so
that such links are rare.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What was run
   * - ``hold-base``
     - the layout of commit 67cfaba from ``make all views``, the same layout as
       ``route-d32`` and ``signoff-3``
   * - ``hold-1``
     - ``make all views PNR_THREADS=4 SYNTH_THREADS=4`` with the flow of commit
       a45998d (synthesis and floorplan unchanged, placement onwards rebuilt)
   * - ``slack-base``
     - ``signoff run signoff/chitwan_ipk.toml --only slack`` on ``hold-base``
   * - ``slack-hold-1``
     - ``signoff run signoff/chitwan_ipk.toml --only slack,electrical,clocks,routing -j 4``
       on ``hold-1``

The counts come from ``make hold-buffers-cts`` and ``make
hold-buffers-route`` (``scripts/hold_buffers.tcl``, commit 0d1c12b) on each
layout. The script times the layout with the flow's two corners and
constraints, so ``scan_en`` and ``test_mode`` are free as they are during
repair, and puts each buffer under the class of the worst hold path through
it. The endpoint decides first (a macro pin, then a scan input), then the
startpoint (a scan port, a reset port or reset synchronizer), then
synchronizer first stages and paths between two clocks, then the other
ports. Everything else is functional. Given a DEF cut short, or a layout
for the earlier stage without a component section, it stops with an error
and the make fails; both were tried once.

Cause
-----

In ``hold-base``, 1,711 of the 2,797 buffers after the tree served scan
inputs (SI). Of these, 1,490 joined two flops of the segment queue's entries
or of the calendar's groups, and every one of them joined two flops behind
different clock gates (``g_entry[4]`` to ``g_entry[2]``, for example). The
chains were ordered by location only, and these gated registers are
interleaved on the die, so about 4,500 of the 11,149 links joined flops
under different clock gates. Such a link has no common clock
path below the leaf buffer ahead of the gates, so the timer takes back
little of the 5% derates, and the subtrees under two gates differ by several
picoseconds as well. One such path at FF, before its buffer:

.. code-block:: text

   u_seg_queue.g_entry[4].data[143]/CLK   120.6  (early, through g_entry[4]'s gate)
   u_seg_queue.g_entry[2].data[143]/CLK   149.9  (late, through g_entry[2]'s gate)
   clock reconvergence pessimism           -9.2
   slack with the buffer                   14.5  (15.0 of it from hold3812)

A link between two flops on one leaf buffer had about +22 ps without any
buffer, above the 15 ps repair margin. Of the 5,672 such links only 6 got a
buffer. The link counts and the path above come from a one-off timing
session on ``hold-base``'s ``3_cts.def``, which was not kept.

The remaining classes have causes outside the flow. The port class is the
lane and ring inputs (``rx_data*``, ``rx_ctl*``, ``ring_in_data*``), two
buffers each. Their input delay is ``-min 0`` from the mean clock arrival,
which is the specification's own bound (``input_ns = [0.0, ...]``), so each
lane register must cover its own hold time, 8 ps of uncertainty and the
margin from the wire alone. The macro class is the SRAM inputs, whose views
ask 50 ps of hold at every corner. No reset or crossing path took a
buffer. The constraints cut the hold checks of the crossings and of the
reset pins, and the synchronized resets met hold without help.

Fix
---

The stitch now keeps the flops of each clock branch together along a chain
(commit a45998d). A branch is the clock gate nearest to a flop's clock pin,
or the clock port for a flop behind no gate. Each chain keeps its flops and
length, the flops of a branch stay in the serpentine order, and the branches
follow each other by their mean place in it. The links between branches
fell to 188 (the stitch's own count in ``hold-1``). The interleaved branches
make the chains longer. The scan nets grew from 43.8 to 53.7 mm of
half-perimeter at placement (a one-off count on the two placed DEFs), and
the routed wire from 262.9 to 277.2 mm (routing logs).

Results
-------

Hold buffers by class, as added at each stage, with the worst slack of the
hold paths through the class's buffers after routing (ps, extracted, both
corners, flow constraints):

.. list-table::
   :header-rows: 1

   * - Class
     - Clock tree, ``hold-base``
     - Routing, ``hold-base``
     - Worst, ``hold-base``
     - Clock tree, ``hold-1``
     - Routing, ``hold-1``
     - Worst, ``hold-1``
   * - scan shift
     - 1,711
     - 289
     - +12.3
     - 96
     - 52
     - +14.3
   * - functional
     - 0
     - 4
     - +38.9
     - 3
     - 12
     - +26.1
   * - macro pins
     - 518
     - 10
     - +12.9
     - 531
     - 19
     - +12.3
   * - port
     - 568
     - 2
     - +15.6
     - 568
     - 5
     - +14.3
   * - total
     - 2,797
     - 305
     - +12.3
     - 1,198
     - 88
     - +12.3

Of the shift buffers left in ``hold-1``, 11 after the tree and 19 in total
follow a ``scan_in`` port, whose input delay is also ``-min 0``. The layout
now holds 40,210 standard cells (6,857.8 um2) against 41,805 (7,001.8 um2),
at 48.4% utilization.

Worst slack (ps). The flow's figures are from its own reports, with both
corners in one session. The sign-off's are per mode and corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``hold-base``
     - ``hold-1``
   * - hold FF / SS after the tree (placement parasitics)
     - +14.7 / +37.4
     - +15.0 / +37.4
   * - hold FF / SS after routing (extracted)
     - +11.3 / +29.9
     - +12.3 / +38.1
   * - setup SS after routing (extracted)
     - +103.6
     - +45.7
   * - sign-off hold, func and shift, SS / TT / FF
     - +30.3 / +19.0 / +10.7
     - +37.4 / +22.9 / +11.4
   * - sign-off setup SS, func / shift
     - +110.2 / +256.2
     - +52.8 / +154.9

The sign-off figures come from ``slack-base`` and ``slack-hold-1``. The
worst hold at FF is still a lane register into an elastic buffer's write
data (``u_lane0.word_in[16]`` to ``wr_data[16]`` in ``hold-1``), which the
macro views set. The worst at SS is still a shift link, now between two
ungated calendar flops (``u_calendar.entry_pointer[1]`` to
``entry_pointer[0]``) where it was a link into a gated calendar group.

Setup lost about 57 ps. After the tree both layouts had about the same
setup slack (+46.5 and +44.0 ps). In ``hold-base`` the repair on global
routes resized 753 cells in its closing pass, which took setup to +98.7 ps,
and in ``hold-1`` that pass changed nothing. A scratch build of ``hold-1``
with the routing stage's setup margin at 60 ps reached +95.0 ps after
routing, with 89 hold buffers there and 15 um2 more cells. Commit 509d189
then set that margin in the flow, on top of the fixed pin order. The
sign-off's slack check on that layout (run ``slack-m60``) read +89.4 ps
setup and +12.0 ps hold at FF.

Checks and what was not run
---------------------------

On ``hold-1``, ``slack-hold-1`` passed all four of its checks (slack 42 of
42, electrical 13 of 13, clocks 40 of 40, routing 6 of 6), and the router
left no violation. Of the project's own checks on ``hold-1``,
``check-floorplan`` (floorplan and placement), ``checks-scan`` (a shift
through all 16 chains of ``5_final.v``), ``checks-utilization`` (with the
chain list checked on the final DEF), ``checks-clock-tree``,
``checks-gray``, ``checks-vt`` and ``checks-m7`` passed. Skew on
``core_clk`` at SS is now 31.6 ps (37.8 before). ``make equiv`` proved the
placed netlist equal to the RTL.

Not run: the whole sign-off, and the four-state run of ``make checks``,
which does not read the layout.

Two of these make calls (``check-floorplan`` and ``checks-scan``) were
started without ``PNR_THREADS=4``. The thread count is part of every
stage's stamp, so they rebuilt placement through the final database on the
default 8 threads rather than 4. That rebuild gave the same final DEF as
``hold-1``, and a later ``make all views PNR_THREADS=4`` rebuilt the stages
once more with the same result.
