Hand-off views of rc-1
======================

Run ``rc-1``: the views for the chip from the layout of commit 64ae912. The
build folder held a copy of the main build of that commit. Its stages are
stamped by content and every stamp matched its inputs, so no layout stage
reran. The thread count is part of each stage's stamp, so we held the
stamps and results of the layout stages with ``make -o`` and ran ``make
handoff handoff-compare`` with ``PNR_THREADS=2``. Only the views and the
comparison were written, in 1 min 44 s. The final DEF has the sha256 prefix
a3eaf2253f691440 and the GDS 43a6af7d6b0d062b.

The layout has 40,258 standard cells (6,885.8 um2) at 48.6% utilization,
and the router reports no violation after detailed routing. Run ``merge1``
(``signoff run --only slack,constrained,exceptions,crossings``) passed all
four checks on it, with a setup slack of +110.5 ps (``func``, SS), a hold
slack of +12.5 ps (FF) and 548 of 46,648 timed endpoints excepted. Every
other figure below names ``rc-1``.

Views
-----

.. list-table:: ``build/handoff``, run ``rc-1``
   :header-rows: 1

   * - File
     - Size (bytes)
   * - ``chitwan_ipk.gds``
     - 62,451,092
   * - ``chitwan_ipk.lef``
     - 97,517
   * - ``chitwan_ipk.v``
     - 5,384,338
   * - ``chitwan_ipk_func.sdc``
     - 480,273
   * - ``chitwan_ipk_shift.sdc``
     - 480,279
   * - ``chitwan_ipk_ss.spef``
     - 48,399,390
   * - ``chitwan_ipk_tt.spef``
     - 48,399,483
   * - ``chitwan_ipk_ff.spef``
     - 48,399,531
   * - ``chitwan_ipk_ss.lib``
     - 1,603,171
   * - ``chitwan_ipk_tt.lib``
     - 1,680,754
   * - ``chitwan_ipk_ff.lib``
     - 1,663,852
   * - ``chitwan_ipk_pins.csv``
     - 27,804
   * - ``chitwan_ipk_pin_buses.csv``
     - 1,603

``make handoff-compare`` added ``model_ss.csv``, ``block_ss.csv`` and
``block_ss_no_derate.csv`` in ``build/handoff/compare``. As for
``handoff-1``, the extraction warned that the LEF gives M8, M9 and V9 no
resistance (no signal net uses them), and the model writer warned that it
leaves out exceptions with ``-through`` or ``-to``. Make also redrew
``build/pnr/images/6_final.png``, because the worktree's checkout left the
picture's script newer than the picture.

Pin order
---------

The pin-order script read the routed DEF:

.. code-block:: text

   pin_order: chitwan_ipk, 622 ports (north 22, east 282, south 34, west 284) written to build/handoff/chitwan_ipk_pins.csv

Every bus in its summary is in ascending order, and every interface is one
run of pins 0.096 um apart. The integration notes (section Pin order) give
the table.

.. list-table::
   :header-rows: 1

   * - Pins
     - ``handoff-1``
     - ``rc-1``
   * - lane data
     - roughly from bit 0 at the south, up to 11 places off
     - clock, reset, ``rx_ctlN[0:4]``, ``rx_dataN[0:63]`` from the south
   * - segments
     - in no bit order
     - ``seg_ready``, ``seg_valid``, ``seg_desc``, ``seg_data``, ascending
   * - north edge
     - ``core_rst_n`` at x 41.196, ``core_clk`` at 81.996, ring between
     - one group from x 59.532 to 61.548, ``core_clk`` first
   * - scan
     - ``scan_in`` at both corners in text order, ``scan_out`` and
       ``scan_en`` near the middle
     - one group from x 70.476 to 73.644, ``scan_in[n]`` and
       ``scan_out[n]`` side by side

Timing model against the block
------------------------------

The table compares arcs of the SS model, read by ``scripts/liberty_arcs.py``
at an ideal input edge and 2 fF, with the block's own timing of the same
ports (the routed database, the SS SPEF and the functional constraints with
``sdc_views`` set). For an input the block's figure is the data delay from
the pin plus the flop's setup (or less its hold), against the capturing
clock's latency. For an output it is the arrival at the pin from the clock
edge at its pin. Uncertainty is left out of both.

.. list-table:: SS, build ``rc-1``, rising data at the pin (ps)
   :header-rows: 1

   * - Port
     - Arc
     - Model
     - Block
     - Model - block
     - Block, no OCV
   * - ``rx_data0[0]``
     - setup / hold to ``rx_clk0``
     - 54.63 / -13.99
     - 54.63 / -13.99
     - 0.00 / 0.00
     - 46.96 / -21.86
   * - ``seg_ready``
     - setup / hold to ``core_clk``
     - 99.37 / 106.44
     - 99.37 / 106.44
     - 0.00 / 0.00
     - 77.65 / 91.05
   * - ``ring_in_valid``
     - setup / hold to ``ring_clk``
     - 76.47 / -34.46
     - 76.47 / -34.46
     - 0.00 / 0.00
     - 70.38 / -40.53
   * - ``scan_in[0]``
     - setup / hold to ``core_clk``
     - -45.67 / 101.71
     - -45.67 / 101.71
     - 0.00 / 0.00
     - -59.82 / 87.20
   * - ``seg_valid``
     - clock to output, late / early
     - 406.02 / 382.81
     - 450.24 / 385.76
     - -44.22 / -2.95
     - 428.80 / 406.07
   * - ``seg_data[0]``
     - clock to output, late / early
     - 317.12 / 297.11
     - 340.58 / 289.30
     - -23.46 / +7.81
     - 324.37 / 304.52
   * - ``ring_out_valid``
     - clock to output, late / early
     - 167.32 / 159.83
     - 182.09 / 157.54
     - -14.77 / +2.29
     - 173.42 / 165.83
   * - ``scan_out[0]``
     - clock to output, late / early
     - 321.69 / 306.51
     - 346.32 / 299.24
     - -24.63 / +7.27
     - 329.83 / 314.99
   * - ``core_rst_n``
     - setup / hold to ``core_clk``
     - -115.46 / 176.06
     - 80.19 data delay within a bound of 888.88 / no check
     - not comparable
     - 76.37 / no check

The input checks equal the block's to the hundredth of a ps, with the 5%
on-chip variation in them, for falling data too. On the outputs the model
leaves the variation out, but even without it the block lies 6.0 to 23.3 ps
above the model (5.0 to 18.2 ps for falling data). ``seg_valid`` shows the
most, and its own pin capacitance in the model, 6.27 fF, is the largest of
the four.

That is the cause. The load axis of each output table starts at the pin's
own capacitance (the port net's wire and loads inside the block), and a
timing tool adds that capacitance to the load outside. The comparison script
reads the table at 2 fF in all, below the axis, and so extrapolates to a
shorter delay. We read the same model with the static timing analyzer
(OpenSTA 3.1.0) in a scratch top netlist that held only the block, with
propagated clocks and 2 fF on each output, and then again with the SDC's
derates of 0.95 early and 1.05 late:

.. list-table:: SS outputs as the chip's timing reads the model, build ``rc-1``, rising data (ps)
   :header-rows: 1

   * - Port
     - Own capacitance (fF)
     - Model, late / early
     - Block, no OCV
     - Model with derates
     - Block
   * - ``seg_valid``
     - 6.27
     - 429.10 / 405.85
     - 428.80 / 406.07
     - 450.56 / 385.56
     - 450.24 / 385.76
   * - ``seg_data[0]``
     - 1.06
     - 324.49 / 304.39
     - 324.37 / 304.52
     - 340.72 / 289.17
     - 340.58 / 289.30
   * - ``ring_out_valid``
     - 0.82
     - 173.43 / 165.73
     - 173.42 / 165.83
     - 182.10 / 157.45
     - 182.09 / 157.54
   * - ``scan_out[0]``
     - 2.29
     - 329.97 / 314.78
     - 329.83 / 314.99
     - 346.47 / 299.04
     - 346.32 / 299.24

Read so, the model matches the block without variation to within 0.3 ps,
rising and falling. With the derates the late arc is at most 0.10 ps short
of the block's (``seg_valid`` falling, 426.98 against 427.08 ps), and the
early arc is 0.08 to 0.27 ps earlier than the block's. The 10.9 ps of slack
that the integration notes kept on the block's outputs after ``handoff-1``
is therefore dropped. Over all 306 outputs at SS, a reading at 2 fF without
the pin's capacitance is 1.2 to 73.7 ps early, the most on ``seg_desc[16]``
(17.3 fF).

``scripts/liberty_arcs.py`` now adds each pin's own capacitance to the load
given, as a timing tool does. Rerun on the same SS model with ``--load 2``,
it reads 429.10 / 405.85 ps for ``seg_valid`` and 173.43 / 165.73 ps for
``ring_out_valid`` (late / early, rising), the figures of the table above.

The model's reset arcs cannot be compared with the block, which bounds each
reset pin to its synchronizer stages with ``set_max_delay`` and cuts its
hold. The same target run for the six reset pins alone
(``HANDOFF_COMPARE_PORTS`` set to them, into a scratch folder) gave at most
85.81 ps at SS, from ``rx_rst_n3`` to the first stage of its core-side
synchronizer, against a bound of 888.88 ps.

Not compared
------------

* The TT and FF models were not compared with the block's timing. Only
  their arcs were read for the integration notes.
* Nine ports were compared, and the reading with the pin's capacitance was
  checked on the four outputs alone. The other outputs rest on those.
* Inputs were read at an ideal slew only, and outputs at 2 fF outside the
  pin only.
* No model of the ``shift`` mode was written.
* The comparison script still reads the tables at the load given, without
  the pin's capacitance, so its model column for outputs stays low. The
  script was not changed in this run.
* The 1.5 to 10.8 ps that ``handoff-1`` left unexplained was not traced to
  the pin capacitance on that build's models.
* The pin positions of a second run of the floorplan were not compared. The
  order is fixed, and the positions were not checked for repeatability.
* The whole sign-off was not run on ``rc-1``, only the four checks of
  ``merge1``. The power and IR drop of ``signoff-2`` were not measured
  again.
* The GDS holds the macros as black boxes, and every figure through a macro
  rests on the estimated views.
