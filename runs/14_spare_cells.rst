Spare cells
===========

The block is placed 256 times on the chip, and release 1.0 held no spare
cells, so a fault found after the masks would have needed new base layers in
every instance. We added groups of spare cells for metal-only fixes as a
scripted step of the placement stage (``flow/spare_cells.tcl``). The RTL,
the constraints, the outline, the M7 bands and the pin order are unchanged.
The plan and its reasons are in the specification, section Spare cells.

Insertion
---------

The step runs after the second global placement and repair, before
legalization. It reads the placed cells into 2 um bins, takes the middle 90%
of the packer's and the channel-state loop's cells as the dense region, and
lays a grid of at most 20 um over the core and of at most 14 um over that
region. Points in a macro halo or pin channel move out or are dropped, and so
are points with less than 5% logic around them. Each group's 17 cells are
created at its point in two rows, with their inputs on the group's tie-low
cell and their outputs open. Legalization then moves them onto free sites,
and the stage fixes them.

Three faults showed up on the way, each found by the floorplan check or the
stage's own report:

- ``dict incr`` takes integers only, so the first run stopped on the cell
  areas.
- With a grid that started half a pitch from the south-west corner and left
  the remainder at the north edge, cells under the north edge lay up to
  28 um from a group, and the groups came to 1.36% of the cell area. The
  grids now span their regions evenly at no more than their pitch.
- Legalization pushed flops of groups that stood right at a keep-out edge
  into the pin channels of the elastic buffers (``spare_06_dff1``,
  ``spare_09_dff0``) and, in the gap between two of them, into the halo
  (``spare_07``). The keep-outs now grow by half a group and 1 um each way,
  which leaves no place in that gap.

The stage report of run ``record-1.1`` (``build/pnr/reports/spare_cells.rpt``):

.. code-block:: text

   groups 60, cells 1020, area 123.3 um2, 1.86% of 6644.7 um2 of placed logic
   group width 7.614 um in two rows; pitch 20.0 um, 14.0 um over u_packer u_state
   dense region 50.2 16.4 122.2 53.3 um
   # Dropped grid points
      11.45    84.58  logic 15.1 um2 in 366.6 um2 free
      30.02    11.32  in a macro keep-out
     165.67    11.32  logic 4.7 um2 in 232.5 um2 free
     160.00    66.26  logic 9.3 um2 in 385.7 um2 free
     160.00    84.58  logic 0.2 um2 in 385.7 um2 free
     160.00   102.89  logic 0.0 um2 in 369.5 um2 free

Checks
------

The floorplan check holds every group to the settings' mix, one tie-low net
that reaches no other cell or port, open outputs, flops on ``core_clk`` and
in no chain, a fixed place out of the keep-outs, a span of at most 10 um,
1.5% to 2.5% of the other cells' area, 20 um from 99% of the cells and
30 um from all. On the release-1.0 DEF, its bad input, it failed with
``no spare groups``. On the placed layout:

.. code-block:: text

   check_floorplan: utilization 46.89% without the spares (spare_*), which are 123.3 um2
   check_floorplan: spares 60 groups, 1020 cells, 123.3 um2, 1.86% of the other cells' area
   check_floorplan: spare reach 17.0 um for 99% of the cells, 28.9 um at most
   check_floorplan: PASS

The SLVT share leaves the spares out, since they carry no logic until an ECO
uses them. The scan shift report counts the spare flops that are in no
chain, and the clock tree report the spare flops among ``core_clk``'s
registers. The sign-off needed no entry for the spares: equivalence with
the synthesized netlist, the RTL comparison, structure and crossings passed
with them (run ``spare-1``, ``signoff run --only`` of those and placement,
routing, electrical, slack and clocks).

Cost
----

.. list-table:: Release 1.0 against run ``record-1.1`` (whole sign-off and own checks)
   :header-rows: 1

   * - Figure
     - release-1.0
     - record-1.1
   * - placed standard cells
     - 40,258
     - 42,316
   * - of them spares (groups)
     - 0
     - 1,020 (60)
   * - placed standard cells without the spares
     - 40,258
     - 41,296
   * - cell area (um2)
     - 6,885.8
     - 7,087.0, of it 123.3 in spares
   * - utilization at the floorplan
     - 46.00%
     - 46.00%
   * - utilization routed
     - 48.21%
     - 49.30%, 48.63% without the spares
   * - setup, func SS (ps)
     - +110.5
     - +95.3
   * - setup, shift SS (ps)
     - +383.3
     - +388.0
   * - hold, FF (ps)
     - +12.5, at an elastic buffer's ``wr_addr[5]``
     - +4.1, at ``scan_in[0]``
   * - hold, TT / SS (ps)
     - +23.9 / +37.8
     - +13.5 / +29.6
   * - hold, worst SRAM input at FF (ps, own check)
     - +11.4
     - +40.2
   * - hold buffers, clock trees + global routes
     - 1,279 + 57
     - 2,397 + 52
   * - wire length (um)
     - 280,918
     - 283,597
   * - power, TT workload (mW)
     - 31.98
     - 32.47
   * - static IR drop, VDD / VSS
     - 1.32% / 1.21%
     - 1.32% / 1.21%
   * - SLVT share (own check)
     - 2.03% of 40,258
     - 2.17% of 41,296, spares not counted
   * - ``core_clk`` skew / insertion, SS (ps, own check)
     - 30.6 / 210.2
     - 34.0 / 213.8
   * - DRC, LVS, routing
     - clean
     - clean

Run ``record-1.1`` is ``make signoff SIGNOFF_ARGS=--record`` on the build
of commit fd6287d: SIGNOFF PASS with 29 checks passed, and ``make checks``
passed. It took 53 minutes, 44 of them the sign-off. The DRC deck ran on 44
of the 216 windows, as in release 1.0, and found no marker beyond the
rules that stock blocks break.

The worst setup path moved to ``u_deskew.s1_chan[5]`` to
``u_state.start_position2[4]`` at +95.3 ps. The worst hold is now at the
scan input of chain 0, whose first flop sits deep in the ``core_clk``
tree. The flow's own timing of that path at FF read +13.7 ps, and the
sign-off read +4.1 ps. The input budget counts from the mean clock arrival
at the port registers, and the register that stands for that mean differs:
the flow's session holds both corners and chose
``u_seg_queue.seg_data[36]`` (120.8 ps at FF), while the sign-off times
each corner on its own and chose a calendar register (112.7 ps at FF). The
8 ps between them come straight off the hold slack of every input port. We
did not add a margin for it, since the slack is met and the top times the
scan ports against the model's own hold figure.

Most of the growth in cells is hold buffers, which come from the 30 ps hold
margin at the SRAM inputs added in the same layout (record *Hold margin at
the SRAM inputs*), not from the spares.
