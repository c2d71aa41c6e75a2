Hand-off views
==============

Run ``handoff-1``: the views for the chip, built from committed files alone
in a worktree of their own. The layout stages, from the floorplan to the
final database, reran from the flow of commit 67cfaba on 8 threads (about
1.5 minutes). ``make handoff`` and ``make handoff-compare`` then wrote the
views and the comparison below on 2 threads, with the flow of commit
d651232. The final DEF has the sha256 prefix 745ade6b21e88afa.

This is not the layout of ``signoff-3``. The flow of commit 67cfaba takes
the same outline as fixed figures, and from the same netlist it placed
cells and pins differently: 42,557 standard cells (7,042.4 um2) against
41,805, at 49.4% utilization, with no routing violation. Run
``handoff-1-slack`` (``signoff run signoff/chitwan_ipk.toml --only slack
-j 2``) passed all 42 items on it, at a setup slack of +51.9 ps (``func``,
SS) and a hold slack of +4.7 ps (FF, both modes), against +110.2 ps and
+10.7 ps on the frozen layout. Every figure below names ``handoff-1``.

What changed
------------

The final stage extracts one SPEF without naming a corner, and the hand-off
copied it. The sign-off extracts for SS, TT and FF, so the hand-off now
extracts once per corner, each in a session of its own with that corner's
model of the kit's rules, and writes each corner's timing model from its
own SPEF. The kit has one model, so the three files hold the same values,
and they match the final stage's SPEF but for the numbering of a few
coupling nodes and the last digit of two values. The extraction warns that
the LEF gives M8, M9 and V9 no resistance. No signal net uses them.

The abstract blocked every layer over the whole die, M7 included, so the
three bands kept for the top-level bus were closed to the chip's router.
The LEF view now cuts the bands out of the M7 blockage at the floorplan's
own obstructions, and stops if it finds other than three. The integration
notes also placed the bands wrongly (at 1/6 to 5/18 of the core width and
so on, with equal gaps). The floorplan puts them at 1/9 to 2/9, 4/9 to 5/9
and 7/9 to 8/9, which the notes now give in um from the DEF.

``scripts/pin_order.py`` writes the pin order from the routed DEF. It was
shown to fail on a missing file, on the abstract LEF, on a DEF cut off in
the middle of its pins, and on a DEF with a pin moved off the edge; inside
``make`` the truncated DEF stopped the target and left no file:

.. code-block:: text

   pin_order: ERROR cannot read build/pnr/no_such.def: [Errno 2] No such file or directory
   pin_order: ERROR build/handoff/chitwan_ipk.lef has no DESIGN statement
   pin_order: ERROR build/scratch/truncated.def has no complete PINS section
   pin_order: ERROR build/scratch/offedge.def: pin rx_clk0 touches no edge

.. list-table::
   :header-rows: 1

   * - View
     - Before
     - After
   * - SPEF
     - one file, the final stage's
     - one per sign-off corner
   * - timing models
     - from the final stage's SPEF
     - each from its own corner's SPEF, constraints read with
       ``sdc_views`` (no input drivers)
   * - abstract
     - M7 blocked over the whole die
     - M7 open in three bands of 18.56 um
   * - pin order
     - none
     - one row per port, and one per bus

Timing models against the block
-------------------------------

The model writer warns that it leaves out exceptions with ``-through`` or
``-to``. The table compares arcs of the SS model, read at an ideal input
edge and the SDC's 2 fF load, with the block's own timing of the same ports:
the routed database, the SS SPEF, the functional constraints with
``sdc_views`` set, at SS. For an input the block's figure is the data delay
from the pin plus the flop's setup (or less its hold), against the capturing
clock's latency. For an output it is the arrival at the pin from the clock
edge at its pin. Uncertainty is left out of both.

.. list-table:: SS, build ``handoff-1``, rising data at the pin (ps)
   :header-rows: 1

   * - Port
     - Arc
     - Model
     - Block
     - Model - block
     - Block, no OCV
   * - ``rx_data0[0]``
     - setup / hold to ``rx_clk0``
     - 53.43 / -12.45
     - 53.43 / -12.45
     - 0.00 / 0.00
     - 45.96 / -20.08
   * - ``seg_ready``
     - setup / hold to ``core_clk``
     - 120.05 / 99.33
     - 120.05 / 99.33
     - 0.00 / 0.00
     - 98.16 / 83.32
   * - ``ring_in_valid``
     - setup / hold to ``ring_clk``
     - 79.67 / -37.06
     - 79.67 / -37.06
     - 0.00 / 0.00
     - 73.31 / -43.41
   * - ``scan_in[0]``
     - setup / hold to ``core_clk``
     - -39.17 / 97.26
     - -39.17 / 97.26
     - 0.00 / 0.00
     - -53.70 / 82.31
   * - ``seg_valid``
     - clock to output, late / early
     - 427.11 / 400.15
     - 450.08 / 382.09
     - -22.97 / +18.06
     - 428.65 / 402.20
   * - ``seg_data[0]``
     - clock to output, late / early
     - 332.83 / 314.35
     - 355.46 / 304.18
     - -22.63 / +10.17
     - 338.53 / 320.18
   * - ``ring_out_valid``
     - clock to output, late / early
     - 170.19 / 162.68
     - 184.34 / 159.58
     - -14.15 / +3.10
     - 175.56 / 167.98
   * - ``scan_out[0]``
     - clock to output, late / early
     - 333.18 / 314.02
     - 360.73 / 308.57
     - -27.55 / +5.45
     - 343.55 / 324.81
   * - ``core_rst_n``
     - setup / hold to ``core_clk``
     - -65.57 / 133.79
     - 130.13 data delay within a bound of 888.88 / no check
     - not comparable
     - 123.93 / no check

Falling data gives the same picture. The input checks equal the block's to
the hundredth of a ps, with the 5% on-chip variation in them. The
clock-to-output arcs leave that variation out. Without it the block's
figures still lie 1.5 to 10.8 ps above the model's, late and early alike,
and we did not find the cause of that rest. At the load table's grid points
(0.71, 2.88 and 23.04 fF) the offset of each port stays within 2.4 ps, so it
does not come from the load.

By port class, in all three models:

* Reset pins get setup and hold arcs against every clock they reach, since
  their ``set_max_delay`` bounds and ``set_false_path -hold`` are dropped.
  Into a reset's own domain there is one rising arc (the release into the
  synchronizer's clear), and into other domains both edges. The holds reach
  178.7 ps at SS (``ring_rst_n`` to ``core_clk``) and 113.6 ps at FF
  (``rx_rst_n1`` to ``core_clk``). The block itself takes at most
  130.97 ps from a reset pin to a flop at SS (``core_rst_n``).
* Ring ports have plain arcs, untouched by the dropped exceptions: setup
  52.1 to 79.7 ps, hold -37.1 to -9.2 ps, clock to output 153.2 to
  174.1 ps at SS.
* Scan inputs and outputs have arcs against their chain's clock, though
  ``func`` holds ``scan_en`` at 0: up to 141.4 ps of hold on the
  ``core_clk`` chains at SS, and 301.0 to 466.9 ps from ``core_clk`` to a
  ``scan_out``. ``scan_en`` and ``test_mode`` have no arc at all.

The integration notes (section Hand-off views) say what the chip must add
for each class.

The pin order
-------------

Lanes keep their pins within their bands, lane 0 at the north, with data
bits roughly in order from the south (no bit more than 11 places off), and
the segment bits are in no order. The main build made just before this run
from the same netlist and outline placed the pins differently
(``core_rst_n`` at x = 41.004 um against 41.196 um here), so the pin order
belongs to a build and the chip can only rely on it once the pins are fixed
in the floorplan.

Not checked
-----------

The TT and FF models were not compared with the block's timing, only their
arcs listed. No model of the ``shift`` mode was written. The whole sign-off
was not run on ``handoff-1``, only its slack check, and the drop of
``signoff-2`` was not measured again on this layout. The GDS holds the
macros as black boxes, and every figure through a macro rests on the
estimated views.
