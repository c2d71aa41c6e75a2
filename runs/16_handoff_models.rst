Timing models of both modes
===========================

Run ``models-1``: the hand-off views of the release 1.0 layout with timing
models of the ``shift`` mode added, and every model compared with the
block's own timing at SS, TT and FF. The build folder ``build`` of the
worktree held a copy of the final database, netlist, DEF and GDS of release
1.0 (final DEF sha256 prefix a3eaf2253f691440, the layout of ``rc-1``). The
main build folder was being rebuilt on a later layout during this work, so
the copy came from the release's own build folder. With the layout stages
held by ``make -o``, ``make handoff handoff-compare PNR_THREADS=4`` ran the
flow of commit 814ac3c in 5 min 43 s: about 4 minutes for the views and
the layout picture, and 1.5 minutes for the six comparisons.

The spare cells will change the layout, so every figure here belongs to
the release 1.0 layout. The flow needs no change to rerun on the new
database.

The functional models, the three SPEF files, the abstract and both SDC
views came out byte for byte as the release's own. The model writer warned
six times, once per model, that it leaves out exceptions with ``-through``
or ``-to``.

What changed
------------

``make handoff`` now also writes ``chitwan_ipk_shift_ss.lib``,
``chitwan_ipk_shift_tt.lib`` and ``chitwan_ipk_shift_ff.lib``, with the
libraries ``chitwan_ipk_shift_ss`` and so on. The functional models keep
the names of release 1.0, which the integration notes and the README give.
Each shift model is written in a session of its own with one corner's
libraries and SPEF, from the ``shift`` SDC without input drivers, like the
functional ones.

The ``shift`` SDC holds ``scan_en`` at 1 by case analysis, and a model
written from it as it stands has no arc on ``scan_en``. The shift models
are written with ``scan_en`` released from the case analysis, so they give
its setup and hold against every clock. Against a model written with
``scan_en`` held at 1 (run ``models-1-probe``, a scratch session at SS on
the release database), this added the 12 arcs of ``scan_en`` and moved one
figure: the latest falling clock-tree arc of ``core_clk`` is 0.3 ps later,
as in the functional model. ``test_mode`` stays at 1.

``make handoff-compare`` took the SS functional model alone and wrote two
tables of block figures to be read by hand. It now covers both modes at all
three corners:

.. list-table::
   :header-rows: 1

   * -
     - Before
     - After
   * - models
     - ``func`` at SS
     - ``func`` and ``shift`` at SS, TT and FF, a session each
   * - block timing
     - worst path of each port, two sessions (with and without derates)
     - each port against each clock, with and without derates in one
       session
   * - result
     - three CSV files
     - ``compare/MODE_CORNER.csv`` with a result per arc; the target fails
       on a difference beyond the limits or an arc it cannot compare
   * - ports
     - nine, ``core_rst_n`` among them
     - ``func``: the eight without ``core_rst_n``; ``shift``: ``scan_en``
       and ``scan_in`` and ``scan_out`` of chains 0, 11 and 15
   * - load outside the outputs
     - given to the model reading alone
     - given to both sides

A reset pin cannot be compared, because the block bounds it with
``set_max_delay`` and cuts its hold. The target stops on one, as it does
on a port without arcs, a missing or repeated arc on either side, or a row
it cannot read. Each of these was tried:

.. code-block:: text

   liberty_arcs: ERROR test_mode none  : no arc in the model (model -, block -, without derates -)
   liberty_arcs: ERROR core_rst_n hold rise core_clk: missing in the block (model 176.06, block -, without derates -)
   port_timing: ERROR no single port no_port
   liberty_arcs: ERROR scan_in[0] setup rise ring_clk: missing in the model (model -, block 1.00, without derates 1.00)
   liberty_arcs: ERROR build/scratch/b_cut.csv line 6 has 3 columns: scan_in[0],setup,rise
   liberty_arcs: ERROR build/scratch/b_bad.csv line 3: 'abc' is not a figure
   liberty_arcs: ERROR build/scratch/dup.csv line 50 repeats scan_out[15] clock_to_output_early fall ring_clk
   liberty_arcs: ERROR group lu_table_template(template_100) is not closed

The shift models
----------------

The shift models of ``models-1`` hold every arc of the functional ones and
the 12 of ``scan_en``, 1,284 arcs in all. Lane, segment, ring and scan port arcs and
the clock-tree arcs equal the functional models' to 0.01 ps, except the
hold of ``seg_ready``, which is 0.46 ps less at SS (0.29 at TT, 0.20 at
FF). We did not trace that. The other differences lie where the mode acts:

* ``scan_en`` has setup and hold against all six clocks. Its net passes a
  buffer tree to every scan flop, and at SS, with the 5% derate, a rising
  edge takes from 30 ps to reach the nearest flop to 937.5 ps to reach the
  latest (on ``ring_clk``).
* The reset pins reach the data pins of the scan flops through the
  synchronizer bypass, so their setup arcs grow. At SS the largest is
  701.0 ps (``core_rst_n`` to ``rx_clk1``), against at most 66.7 ps in
  ``func``, and each reset now has arcs for both edges into its own domain.
* The shortest period of each clock holds the mode's setup uncertainty:
  882.4 ps for ``core_clk`` at SS against 789.0 ps in ``func``, 93.3 ps
  apart, which is 120 ps less 26.67 ps.
* ``test_mode`` has no arc.

.. list-table:: Scan arcs of the shift models, run ``models-1`` (ps; rising and falling data, outputs at 2 fF outside the pin)
   :header-rows: 1

   * - Arc
     - SS
     - TT
     - FF
   * - ``scan_in`` setup, chains 0 to 10 (``core_clk``)
     - -54.0 to 18.8
     - -50.9 to -4.2
     - -49.6 to -20.1
   * - ``scan_in`` hold, chains 0 to 10
     - 50.1 to 115.0
     - 52.3 to 96.5
     - 57.1 to 87.9
   * - ``scan_in`` setup / hold, chains 11 to 14 (``rx_clkN``)
     - 43.0 to 67.9 / -28.1 to 13.1
     - 24.0 to 37.4 / -9.9 to 14.0
     - 11.7 to 19.6 / 2.1 to 18.2
   * - ``scan_in`` setup / hold, chain 15 (``ring_clk``)
     - 102.8 to 104.9 / -60.8 to -49.8
     - 61.2 to 63.9 / -34.8 to -26.4
     - 39.0 to 39.9 / -18.3 to -9.9
   * - ``scan_en`` setup, the largest (``ring_clk``)
     - 964.8
     - 648.1
     - 475.3
   * - ``scan_en`` setup against ``core_clk``
     - 744.7 to 763.3
     - 504.8 to 505.9
     - 359.3 to 367.6
   * - ``scan_en`` hold against ``core_clk``
     - 158.7 to 180.1
     - 124.8 to 136.8
     - 105.4 to 116.8
   * - ``scan_en`` hold against the other five clocks
     - -244.4 to -116.1
     - -160.8 to -75.0
     - -111.8 to -50.2
   * - ``scan_out`` clock to output, early to late, ``core_clk`` chains
     - 314.8 to 470.5
     - 227.2 to 325.2
     - 177.8 to 244.4
   * - ``scan_out`` clock to output, early to late, ``rx_clkN`` chains
     - 302.7 to 361.9
     - 206.4 to 247.4
     - 153.1 to 184.3
   * - ``scan_out`` clock to output, early to late, ``ring_clk`` chain
     - 322.6 to 339.7
     - 217.1 to 226.9
     - 156.6 to 161.8

The ``scan_en`` holds against ``core_clk`` are positive because the
``core_clk`` tree is the deepest. At SS the nearest ``core_clk`` scan flop
sees a rising ``scan_en`` 30 ps after the pin but its clock 199 ps after the
``core_clk`` pin.

Models against the block
------------------------

``scripts/liberty_arcs.py`` reads each arc at an ideal input edge and, for
outputs, at 2 fF outside plus the pin's own capacitance, as a timing tool
does. ``scripts/port_timing.tcl`` times the same ports in the routed block
with the corner's SPEF and the mode's SDC read with ``sdc_views``. For an
input the block's figure is the data delay from the pin plus the flop's
setup (or less its hold), against the capturing clock's latency, with the
SDC's 5% on-chip variation. For an output it is the arrival at the pin from
the clock edge at its pin, without the variation, which the model leaves
out. Uncertainty is left out of both. In the shift comparison ``scan_en``
is released as in the model and given an input delay of 0 from every clock.

.. list-table:: ``func``, SS, run ``models-1``, rising data at the pin (ps)
   :header-rows: 1

   * - Port
     - Arc
     - Model
     - Block
     - Model - block
   * - ``rx_data0[0]``
     - setup / hold to ``rx_clk0``
     - 54.63 / -13.99
     - 54.63 / -13.99
     - 0.00 / 0.00
   * - ``seg_ready``
     - setup / hold to ``core_clk``
     - 99.37 / 106.44
     - 99.37 / 106.44
     - 0.00 / 0.00
   * - ``ring_in_valid``
     - setup / hold to ``ring_clk``
     - 76.47 / -34.46
     - 76.47 / -34.46
     - 0.00 / 0.00
   * - ``scan_in[0]``
     - setup / hold to ``core_clk``
     - -45.67 / 101.71
     - -45.67 / 101.71
     - 0.00 / 0.00
   * - ``seg_valid``
     - clock to output, late / early
     - 429.10 / 405.85
     - 428.80 / 406.07
     - +0.30 / -0.22
   * - ``seg_data[0]``
     - clock to output, late / early
     - 324.49 / 304.39
     - 324.37 / 304.52
     - +0.12 / -0.13
   * - ``ring_out_valid``
     - clock to output, late / early
     - 173.43 / 165.73
     - 173.42 / 165.83
     - +0.01 / -0.10
   * - ``scan_out[0]``
     - clock to output, late / early
     - 329.97 / 314.78
     - 329.83 / 314.99
     - +0.14 / -0.21

.. list-table:: ``func``, TT, run ``models-1``, rising data at the pin (ps)
   :header-rows: 1

   * - Port
     - Arc
     - Model
     - Block
     - Model - block
   * - ``rx_data0[0]``
     - setup / hold to ``rx_clk0``
     - 29.87 / -3.02
     - 29.87 / -3.02
     - 0.00 / 0.00
   * - ``seg_ready``
     - setup / hold to ``core_clk``
     - 45.80 / 87.80
     - 45.80 / 87.80
     - 0.00 / 0.00
   * - ``ring_in_valid``
     - setup / hold to ``ring_clk``
     - 47.95 / -19.96
     - 47.95 / -19.96
     - 0.00 / 0.00
   * - ``scan_in[0]``
     - setup / hold to ``core_clk``
     - -44.45 / 84.36
     - -44.45 / 84.36
     - 0.00 / 0.00
   * - ``seg_valid``
     - clock to output, late / early
     - 301.28 / 286.36
     - 301.33 / 286.51
     - -0.05 / -0.15
   * - ``seg_data[0]``
     - clock to output, late / early
     - 231.38 / 218.03
     - 231.24 / 218.13
     - +0.14 / -0.10
   * - ``ring_out_valid``
     - clock to output, late / early
     - 117.95 / 112.77
     - 117.94 / 112.86
     - +0.01 / -0.09
   * - ``scan_out[0]``
     - clock to output, late / early
     - 236.87 / 227.23
     - 236.69 / 227.32
     - +0.18 / -0.09

.. list-table:: ``func``, FF, run ``models-1``, rising data at the pin (ps)
   :header-rows: 1

   * - Port
     - Arc
     - Model
     - Block
     - Model - block
   * - ``rx_data0[0]``
     - setup / hold to ``rx_clk0``
     - 18.91 / 4.38
     - 18.91 / 4.38
     - 0.00 / 0.00
   * - ``seg_ready``
     - setup / hold to ``core_clk``
     - 23.75 / 78.03
     - 23.75 / 78.03
     - 0.00 / 0.00
   * - ``ring_in_valid``
     - setup / hold to ``ring_clk``
     - 31.69 / -9.51
     - 31.69 / -9.51
     - 0.00 / 0.00
   * - ``scan_in[0]``
     - setup / hold to ``core_clk``
     - -45.99 / 77.45
     - -45.99 / 77.45
     - 0.00 / 0.00
   * - ``seg_valid``
     - clock to output, late / early
     - 230.00 / 219.65
     - 230.16 / 219.83
     - -0.16 / -0.18
   * - ``seg_data[0]``
     - clock to output, late / early
     - 180.30 / 171.06
     - 180.23 / 171.12
     - +0.07 / -0.06
   * - ``ring_out_valid``
     - clock to output, late / early
     - 87.35 / 83.92
     - 87.31 / 83.92
     - +0.04 / 0.00
   * - ``scan_out[0]``
     - clock to output, late / early
     - 184.87 / 178.22
     - 184.80 / 178.33
     - +0.07 / -0.11

.. list-table:: ``shift``, SS, run ``models-1``, rising data at the pin (ps)
   :header-rows: 1

   * - Port
     - Arc
     - Model
     - Block
     - Model - block
   * - ``scan_en``
     - setup / hold to ``core_clk``
     - 763.32 / 158.71
     - 763.32 / 158.71
     - 0.00 / 0.00
   * - ``scan_en``
     - setup / hold to ``rx_clk0``
     - 902.89 / -244.42
     - 902.89 / -244.41
     - 0.00 / -0.01
   * - ``scan_en``
     - setup / hold to ``rx_clk3``
     - 578.75 / -141.23
     - 578.75 / -141.23
     - 0.00 / 0.00
   * - ``scan_en``
     - setup / hold to ``ring_clk``
     - 964.81 / -154.36
     - 964.81 / -154.36
     - 0.00 / 0.00
   * - ``scan_in[0]``
     - setup / hold to ``core_clk``
     - -45.67 / 101.71
     - -45.67 / 101.71
     - 0.00 / 0.00
   * - ``scan_in[11]``
     - setup / hold to ``rx_clk0``
     - 59.35 / -15.94
     - 59.35 / -15.94
     - 0.00 / 0.00
   * - ``scan_in[15]``
     - setup / hold to ``ring_clk``
     - 102.84 / -60.78
     - 102.84 / -60.78
     - 0.00 / 0.00
   * - ``scan_out[0]``
     - clock to output, late / early
     - 329.97 / 314.78
     - 329.83 / 314.99
     - +0.14 / -0.21
   * - ``scan_out[11]``
     - clock to output, late / early
     - 361.88 / 343.10
     - 361.57 / 343.40
     - +0.31 / -0.30
   * - ``scan_out[15]``
     - clock to output, late / early
     - 339.65 / 327.83
     - 339.31 / 327.95
     - +0.34 / -0.12

``scan_en`` against ``rx_clk1`` and ``rx_clk2`` matched as well. Over both
edges every input arc of every model equals the block's to 0.01 ps: 16 per
functional model and 36 per shift model. The shift models at TT and FF gave
the same picture as at SS, with output differences of -0.13 to +0.33 ps at
TT and -0.14 to +0.28 ps at FF. All six targets passed.

Output arcs
-----------

The TT and FF models show nothing that SS does not. The outputs of the
shift comparison, however, go past the 0.3 ps that the SS comparison of
``rc-1`` found: ``scan_out[11]`` at SS is 0.58 ps late on its falling edge
and ``scan_out[15]`` 0.34 ps on its rising edge. The same comparison on all
306 outputs of the SS functional model shows it is not a matter of mode:

.. code-block:: text

   liberty_arcs: chitwan_ipk_ss.lib clock_to_output_late, 612 arcs, model - block -0.23 to +0.58 ps
   liberty_arcs: chitwan_ipk_ss.lib clock_to_output_early, 612 arcs, model - block -0.50 to +0.00 ps

That is run ``models-1-all``, ``make build/handoff/compare_all/func_ss.csv``
with ``HANDOFF_COMPARE_DIR`` set to that folder and
``HANDOFF_COMPARE_PORTS_func`` to all 306 outputs, which took 6 min 17 s.
71 of the 1,224 arcs differ by more than 0.3 ps.

The differences have two sources.

The table reading. At 2 fF a reading falls between two load points of the
model's table and is interpolated. Run ``models-1-grid``, the same with
``HANDOFF_COMPARE_LOAD=0`` into ``build/handoff/compare_grid`` (3 min
31 s), reads every table at its first load point, the pin's own
capacitance, and times the block with nothing outside:

.. code-block:: text

   liberty_arcs: chitwan_ipk_ss.lib clock_to_output_late, 612 arcs, model - block +0.00 to +0.60 ps
   liberty_arcs: chitwan_ipk_ss.lib clock_to_output_early, 612 arcs, model - block -0.11 to +0.00 ps

On its own load points no model arc is optimistic. Every late arc is 0 to
0.60 ps later and every early arc 0 to 0.11 ps earlier than the block. At
2 fF the interpolation moved each arc's difference by -0.40 to +0.05 ps
from its value at the load point, and with it 54 late arcs came out
earlier than the block, by at most 0.23 ps (``seg_desc[16]``, 17.3 fF of
its own). A chip timing tool reads the same tables and makes the same
error.

The model writer's own spread. The offsets at the load points do not come
from the layout. In a scratch session on the release database we wrote the
SS model and timed five outputs of the block with the coupling capacitances
of the SPEF set to zero, and again without any SPEF (run
``models-1-probe``). The late arcs were still 0.01 to 0.55 ps and 0.17 to
0.30 ps late, and the early arcs up to 0.10 and 0.13 ps early. Derating
nets, data nets or clock nets alone in the block matched none of the
offsets either.

Last, we linked a netlist of five kit cells outside the flow, with no
layout, and wrote its model in the same way (run ``models-1-cell``, not
committed). One flop drives a port through an inverter and a buffer and
takes its clock through a buffer. A second flop drives another port
straight and takes its clock straight from the clock pin. For the second
flop, at a clock slew of 20 ps and 1.44 fF, a point of the kit's own
table, the timer gives 82.01 ps for a rising output, the kit's table entry
(82.0118 ps). The model gives 82.01 ps late and 81.98 ps early, and for a
falling output 82.68 ps early and 82.72 ps late against 82.68 ps. The same
offsets of 0.03 to 0.04 ps held at clock slews of 0 to 80 ps and loads of
0 to 5.76 fF. On the first path, through four cells, the late arcs were
0.04 to 0.11 ps later and the early arcs 0.07 to 0.08 ps earlier.

So the writer widens each clock-to-output arc a little on both sides, by an
amount that grows with the path and does not depend on the table point. We
cannot see the reason inside the writer. The spread is pessimistic, so we
leave it.

The comparison therefore allows an output arc to be pessimistic (late arcs
later, early arcs earlier) by up to 1 ps, and optimistic by 0.3 ps as
before. Input checks must still match to 0.01 ps. With those limits
``models-1``, ``models-1-all`` and ``models-1-grid`` pass.

Not compared
------------

* Reset pins were not compared, in either mode. In ``shift`` the block does
  time them to the scan flops' data pins, but the check cannot tell those
  arcs from the bounded ones to the synchronizers.
* ``test_mode`` has no arc to compare.
* Clock-tree arcs, shortest periods and pulse widths were not compared with
  the block.
* Seven ports were compared in ``shift`` and eight in ``func`` at each
  corner. The functional SS model was compared on all its outputs, but none
  of its inputs beyond the eight ports, and neither the TT and FF models nor
  the shift models on more than their chosen ports.
* Inputs were read at an ideal slew only, outputs at 2 fF and 0 fF outside
  the pin only.
* The shift models were not read by a chip-level timing run. Each of the
  six models loads in OpenSTA 3.1.0 on its own. Loaded into one session
  together, they draw warnings that their arcs differ from library to
  library, since all name their cell ``chitwan_ipk``.
* ``models-1-cell`` and ``models-1-probe`` ran from scratch scripts and
  files that are not in the repository.
* A first pass of ``models-1`` ran by mistake on a copy of the main build
  folder taken while that folder held the later layout (final DEF
  a6756c28793bef2c). It passed the same checks, but its figures are not
  used here.
