Chitwan-IPK integration notes
=============================

``chitwan_ipk`` is a flat hard block in ASAP7 that the chip places once per
200G lane group, next to the lane group's SERDES. It takes the four lanes on
its west edge and delivers segments to the packet buffer on its east edge.
The behaviour at its ports is defined in the interface specification, and
its sizes and budgets in the specification.

Release 1.1 adds 60 groups of spare cells and holds every SRAM input 30 ps
beyond its views' hold. Its floorplan, pins, power grid, macro places and
scan chains are byte for byte those of build ``rc-1``, the layout of
release 1.0 (commit 64ae912, final DEF sha256 prefix a3eaf2253f691440,
40,258 standard cells). Figures of those parts name ``rc-1`` and hold for
both releases. Timing figures that name ``rc-1`` or ``models-1`` were
measured on the release 1.0 layout and not again on release 1.1's, whose
added hold buffers and spare flops move them. Sign-off figures name their
run: ``release-1.1`` for
release 1.1, whose layout holds 42,316 standard cells, 1,020 of them
spares.

Release 1.2 is a metal-only ECO on the release 1.1 layout: the four ring
counters saturate at 0xFFFF (the specification, section Releases). Its
base layers, pins, outline, cell places and clock trees are those of
release 1.1, and only V1, M2, V2, M3, V3 and M4 differ. Both rebuild from
commit 23cdff9, whose ``make handoff`` writes their views. Sign-off figures
of release 1.2 name run ``record-1.2``.

Release 1.3 is a new layout of all layers. It carries the saturating
counters in its RTL and adds clock gates for power (the specification,
section Clock gates), spare flops on the lane and ring clocks and a
tie-high net in every spare group. Its outline, pins, pin order, macro
places, power grid and M7 bands are those of release 1.1, since the flow
and floorplan are. Cell places, clock trees, chains and timing are its own,
and its sign-off figures name run ``record-1.3``.

Release 1.4 is the 1.25 GHz speed grade of the same design: ``core_clk`` at
800 ps, every other budget and limit as before, and no change of function,
so the one layout serves the 1.125 GHz part too. Its outline, pins, pin
order, macro places, power grid and M7 bands are those of release 1.1.
Cell places, clock trees, chains and timing are its own, and its sign-off
figures name run ``record-1.4``; ``make handoff`` writes its views, with
the timing models of both modes at SS, TT and FF at the 800 ps period.

Release 1.5 is a metal-only change on the release 1.4 masks: the ring
counters' holding register gains a counter tag and a valid bit (the
interface notes, section Registers). V1, M2, V2 and M3 differ; every base
layer, M1, V3 and every layer above, the pins, the places and the clock
trees are those of release 1.4, so the LEF abstract, the pin order and the
timing arcs at the ports are unchanged (``make handoff-compare`` matched
every arc of both modes at SS, TT and FF on the ECO layout). ``make
handoff`` writes release 1.5's views in ``build/eco2/handoff/`` from the ECO
layout, beside release 1.4's, and its sign-off figures name run
``record-1.5``.

Release 1.6 is a metal-only change on the release 1.5 masks: after an
elastic-buffer overflow the search drops the words that the overflowed lane
holds before its markers count again (the specification, section Loss of
lock). V1, M2, V2 and M3 differ; every base layer, M1, V3 and every layer
above, the pins, the places and the clock trees are those of release 1.5,
and so of release 1.4. ``make handoff`` writes release 1.6's views in
``build/eco3/handoff/`` from the ECO layout, and ``make handoff-compare``
matched every arc of both modes at SS, TT and FF there (run
``release-1.6``). Its sign-off figures name runs ``eco3-1`` and
``release-1.6``.

The floorplan fixes the pin order, so the order holds for every build of
this netlist. Pin positions, cell placement and timing belong to the build
that names them.

Pins and edges
--------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
   * - west
     - ``rx_clkN``, ``rx_rst_nN``, ``rx_dataN[63:0]``, ``rx_ctlN[4:0]`` for
       N = 0 to 3
     - 284
   * - east
     - ``seg_data[255:0]``, ``seg_desc[23:0]``, ``seg_valid``, ``seg_ready``
     - 282
   * - north
     - ``core_clk``, ``core_rst_n``, ``ring_clk``, ``ring_rst_n``,
       ``ring_in_data[7:0]``, ``ring_in_valid``, ``ring_out_data[7:0]``,
       ``ring_out_valid``
     - 22
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 34

The west edge is split into four lane bands of a quarter of its height each,
with lane 0 northmost, and each lane's pins lie within its own band. The
SERDES lanes must be connected in that order, because the block checks the
lane number in each lane's markers and does not reorder lanes.

Pin order
~~~~~~~~~

The floorplan places every interface as one ordered group, with its buses in
ascending index order. The order along each edge is therefore fixed by the
floorplan. The pin placer still chooses where each group stands on its edge
(on the west edge, within its lane's band), so the exact positions follow
from the placer within that order. The chip must take them from the LEF or
the pin-order file of the build it integrates, not from this table.

``make handoff`` writes the pin order from the routed DEF with
``scripts/pin_order.py`` into ``chitwan_ipk_pins.csv``: one row per port
with its edge, its order along that edge, layer, centre and width. Order
counts from 1 at the south end of the west and east edges and at the west
end of the north and south edges. Every signal pin is 0.024 um wide, on M4
on the west and east edges and on M5 on the north and south edges. Within a
group the pins stand 0.096 um (two tracks) apart.

The table below sums it up by interface, from the same script's
``--summary`` output for build ``rc-1``.

.. list-table::
   :header-rows: 1
   :widths: 16 40 10 12 22

   * - Interface
     - Pins, from the south or west end
     - Edge, layer
     - Order
     - Span (um), ``rc-1``
   * - lane 3
     - ``rx_clk3``, ``rx_rst_n3``, ``rx_ctl3[0]`` to ``[4]``,
       ``rx_data3[0]`` to ``[63]``
     - west, M4
     - 1 to 71
     - y 12.972 to 19.692
   * - lane 2
     - the same for lane 2
     - west, M4
     - 72 to 142
     - y 40.908 to 47.628
   * - lane 1
     - the same for lane 1
     - west, M4
     - 143 to 213
     - y 68.652 to 75.372
   * - lane 0
     - the same for lane 0
     - west, M4
     - 214 to 284
     - y 92.940 to 99.660
   * - segments
     - ``seg_ready``, ``seg_valid``, ``seg_desc[0]`` to ``[23]``,
       ``seg_data[0]`` to ``[255]``
     - east, M4
     - 1 to 282
     - y 19.020 to 45.996
   * - clocks, resets and ring
     - ``core_clk``, ``core_rst_n``, ``ring_clk``, ``ring_rst_n``,
       ``ring_in_valid``, ``ring_in_data[0]`` to ``[7]``,
       ``ring_out_valid``, ``ring_out_data[0]`` to ``[7]``
     - north, M5
     - 1 to 22
     - x 59.532 to 61.548
   * - scan
     - ``scan_en``, ``test_mode``, then ``scan_in[n]``, ``scan_out[n]``
       for n = 0 to 15
     - south, M5
     - 1 to 34
     - x 70.476 to 73.644

The order follows the lanes and the data flow. The lanes come in on the west
edge in lane order, lane 0 at the north, and each lane's 71 pins stand
together in its own band, level with that lane's elastic-buffer macro. Within
a lane the clock and reset come first from the south, then the control and
data bits in index order, so that bit 0 is southmost and bit 63 northmost,
the direction in which the macro's write-data pins ascend. The segments
leave on the east edge, beside the segment queue in the lower half of the
block, with the handshake first and then the descriptor and data bits in
index order. On the north edge ``core_clk`` and ``core_rst_n`` lead the ring
group, which stands above the ring node with its inputs west of its outputs.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Insertion delay at SS (ps)
     - Insertion delay at FF (ps)
   * - ``core_clk``
     - the switch clock tree
     - 1.25 GHz (800 ps); the 1.125 GHz part runs the same layout at 888.88 ps
     - 178.4 to 217.7
     - 110.8 to 132.6
   * - ``rx_clk0`` .. ``rx_clk3``
     - recovered clock of lane N of the lane group's SERDES
     - 830.08 MHz +-100 ppm
     - 95.1 to 137.8
     - 56.9 to 81.7
   * - ``ring_clk``
     - the chip's ring clock
     - 250 MHz
     - 62.5 to 63.3
     - 35.8 to 36.6

The insertion delays of release 1.4 are those of ``make checks`` on the
layout of ``record-1.4``: from the pin to the earliest and latest register
or macro clock pin, extracted, for a rising edge with an ideal edge at the
pin. The chip's own tree should balance against them. The timing models
give each clock's shortest period, which at SS is 732.7 ps for
``core_clk`` (800 ps needed), 666 to 689 ps for the lane clocks and 970 ps
for ``ring_clk`` (release 1.4's ``make handoff``).

The six clocks are asynchronous to each other, and every crossing between
them is synchronized inside the block. Each ``rx_clkN`` must come from the
same lane as ``rx_dataN`` and ``rx_ctlN``, since the lane inputs are timed
against it. The port budgets count from the mean clock arrival at the
block's registers. If the chip makes ``ring_clk`` by dividing another clock,
it must deliver the divided clock at the ``ring_clk`` pin, because the ring
ports are timed against it. In scan shift all six clocks run at 250 MHz.

.. list-table:: Budgets outside the block
   :header-rows: 1

   * - Interface
     - Clock
     - Outside the block (ps)
   * - ``rx_dataN``, ``rx_ctlN`` in
     - ``rx_clkN``
     - 480
   * - ``seg_data``, ``seg_desc``, ``seg_valid`` out, ``seg_ready`` in
     - ``core_clk``
     - 445
   * - ``ring_in_*`` in, ``ring_out_*`` out
     - ``ring_clk``
     - 1800
   * - ``scan_in[n]`` in, ``scan_out[n]`` out
     - the chain's clock
     - a fifth of its period: in ``func`` 160 on the ``core_clk``
       chains (177.8 for the 1.125 GHz part), 240.9 on the lane chains and
       800 on the ring chain, and 800 on every chain in ``shift``

Resets
------

The six resets are active low and may be asserted and released
asynchronously, in any order, without sequencing between them. Each must
stay low for at least 64 ns, and the clock of its own domain must run for
it to be released, since the release passes a two-stage synchronizer.

.. list-table::
   :header-rows: 1

   * - Reset
     - Own domain
     - Released after the pin rises
     - Also reaches
   * - ``core_rst_n``
     - ``core_clk``: lock, calendars, channel-valid bits, pipeline, queue,
       counters
     - 2 ``core_clk`` cycles
     - every lane's write side and the ring node, through their own
       synchronizers
   * - ``rx_rst_nN``
     - lane N's write side
     - 2 ``rx_clkN`` cycles
     - the core, which clears lane N's read pointer and drops lock
   * - ``ring_rst_n``
     - the ring node
     - 2 ``ring_clk`` cycles
     - the core, which abandons a ring command in flight

At power-up we hold all six low with the clocks running, then release them
in any order. The order does not matter to the block, because each side of
a crossing stays in reset until the other side has seen the reset, and
segments start only after lock on markers of all four lanes. A reset of one
domain alone is allowed at any time. The interface specification (section
Resets) gives its effect on the other domains. Note that a lane reset or a
core reset drops lock, so segments stop until the next markers on all four
lanes.

``test_mode`` bypasses the reset synchronizers for scan and must be 0 in
functional use, together with ``scan_en``. With ``test_mode`` 1 the reset
pins reach the registers directly. The block's ``shift`` constraints leave
those paths untimed, because the scan flops load ``scan_in`` while
``scan_en`` is 1, so a chip-level capture mode must bound them itself.

Configuration ring
------------------

The block is one node of the chip's register ring. ``ring_in_data`` and
``ring_in_valid`` come from the previous node and ``ring_out_data`` and
``ring_out_valid`` go to the next one. Bytes move in frames of four
consecutive valid bytes (hop count, command, address, data). A request frame
reaches this block when its hop count is 0 on arrival here, so software
addresses the block by the number of nodes that lie between the ring master
and the block. The chip decides that position and must give it to software
together with the register map of the interface specification. A passed
frame leaves two ring cycles after its last byte arrives.

The ring master must leave at least 24 idle ring cycles after each frame.
The block's response leaves up to 20 ring cycles after the request's last
byte and is four bytes long, so a shorter gap could meet it on the ring.
While the ring node is in reset, ``ring_out_valid`` is 0.

Every ring input goes into a flop and every ring output comes from one. The
ring ports have a budget of 1.8 ns from ``ring_clk`` at each end, which the
wiring between neighbouring nodes must meet. Inside the block they take
little of the 4 ns period:

.. list-table:: Ring port arcs of the timing models, build ``rc-1`` (ps)
   :header-rows: 1

   * - Arc
     - SS
     - FF
   * - ``ring_in_*`` setup
     - 63 to 76
     - 21 to 32
   * - ``ring_in_*`` hold
     - -34 to -19
     - -10 to 0
   * - ``ring_out_*`` clock to output, early to late, 2 fF outside the pin
     - 150 to 181
     - 79 to 91

Scan
----

There are sixteen chains. Chain n runs from ``scan_in[n]`` to
``scan_out[n]``, and each stays inside one clock domain, so no lockup
latches are needed. Every stage is an ASAP7 scan flop that passes its
inverted output on, so the data inverts at each stage, and test patterns
must allow for that. The chains are stitched in layout, so the hand-off
netlist, not the RTL, describes them, and the flow lists each chain's flops
from ``scan_in`` onwards in ``build/pnr/scan_chains.txt``.

Along a chain the flops behind one clock gate follow each other. Few shift
paths therefore run between two gated branches of a clock tree, where skew
and derates would call for hold buffers. In ``rc-1`` the sixteen chains
step from one clock branch to another 189 times, and in release 1.3, with
101 clock gates, 296 times. Which flops a chain holds
depends on placement, so the chain list belongs to its build.

.. list-table:: Chains of build ``rc-1``
   :header-rows: 1

   * - Chains
     - Clock
     - Length (flops)
   * - 0 to 10
     - ``core_clk``
     - 822 each
   * - 11
     - ``rx_clk0``
     - 552
   * - 12 to 14
     - ``rx_clk1`` to ``rx_clk3``
     - 488 each
   * - 15
     - ``ring_clk``
     - 107

That is 11,165 scan flops. The twelve reset synchronizer flops have an
asynchronous clear and are on no chain.

The 34 scan pins stand in one group on the south edge, in the order
``scan_en``, ``test_mode``, ``scan_in[0]``, ``scan_out[0]``,
``scan_in[1]``, ``scan_out[1]`` and so on to ``scan_out[15]``, so the two
ends of each chain are neighbours and the chains follow in index order. Each
scan port leaves a fifth of its chain clock's period to the chip, in
``func`` and in ``shift``, as the specification (section Ports and budgets)
tabulates.

Spare cells
-----------

From release 1.1 the block holds groups of spare cells for metal-only
fixes (the specification, section Spare cells). Release 1.3 has 60 groups
and 10 sites, 1,080 cells in all. A group's spares are named
``spare_NN_KIND``, for example ``spare_12_nand20`` or ``spare_12_dff1``, and a
site's ``spare_TAG_NN_KIND``, for example ``spare_rx0_00_dff0``. Every spare
is fixed in place and dont_touch. Its inputs are tied to the group's
``TIELOx1`` through ``spare_NN_low`` or to its ``TIEHIx1`` through
``spare_NN_high``, so a fix that needs a constant takes one of these nets,
and its outputs are open. The two flops of each group are clocked by
``core_clk`` through the tree, and each of ``rx_clk0`` to ``rx_clk3`` and
``ring_clk`` has two sites of two flops on its own tree. No spare flop is
on a scan chain.

``make handoff`` writes ``chitwan_ipk_spares.csv`` with one row for each
spare: instance, group, master, place, orientation, what each input is
tied to, and the clock of each flop. An ECO uses a spare by cutting its
inputs from the tie net and wiring them and its output on metal. It then
reroutes and re-extracts the changed nets and times the block again. The
timing models and the SPEF hold the spares as they are, with open outputs,
so they add no arc. In release 1.5, twelve spares of groups 13 and 17 are
used, and its spare table marks them with their new function and their
connections.

Power and routing over the block
--------------------------------

The block's supply pins are on M9. Its grid uses M8 (horizontal) and M9
(vertical), and the chip connects to it at the M9 pins. Each pin is a
1.6 um strap from y = 2.151 to 112.059 um at a pitch of 10.88 um.

.. list-table:: M9 supply pins, build ``rc-1``
   :header-rows: 1

   * - Net
     - Straps
     - Centres (um)
   * - ``VDD``
     - 15
     - x = 10.276 + 10.88 k, k = 0 to 14 (to 162.596)
   * - ``VSS``
     - 16
     - x = 4.836 + 10.88 k, k = 0 to 15 (to 168.036)

The specification limits the block's static IR drop to 3% per rail from
those pins. Release 1.4 uses 1.46% on ``VDD`` and 1.34% on ``VSS`` (49%
and 45% of the limit) at 31.73 mW on the workload at TT with the core at
1.25 GHz, with the macros at the estimated 2.0 mW each (run
``record-1.4``); release 1.3 used 1.32% and 1.21% at 29.55 mW with 1.8 mW
macros (run ``record-1.3``). The drop is set mostly by the macros' assumed
power. The drop of the chip's own grid up to the pins adds to that and
must be budgeted at the chip level.

Signals inside the block use M2 to M7. A top-level bus may cross the block
from north to south on M7 in three vertical bands, which hold no block shape
on M7 over the full height of the die. Each band is a ninth of the core
width rounded to whole M7 tracks (290 tracks, 18.56 um). The bands start a
ninth of the core width in from each side and have two ninths between them.

.. list-table:: M7 bands, die coordinates, build ``rc-1``
   :header-rows: 1

   * - Band
     - From x (um)
     - To x (um)
   * - 1
     - 20.720
     - 39.280
   * - 2
     - 76.464
     - 95.024
   * - 3
     - 132.144
     - 150.704

Together they are a third of the M7 tracks. The hand-off LEF blocks M7 over
the rest of the die and leaves the bands open. The chip must not route over
the block on M7 outside the bands, nor on M8 or M9 except to connect power.

What the block needs from its neighbours
----------------------------------------

The block was signed off with every input, clocks included, driven by a
``BUFx2_ASAP7_75t_R`` (the last repeater or flop of the neighbouring block)
and with 2 fF on every output. The chip must drive the inputs at least as
hard and load the outputs no more, or time the difference itself. The
timing models of ``rc-1`` take the chip's own slews and loads, from 0 to
320 ps at the inputs and up to each output's limit at the outputs. The limit
is 46 fF, or 92 fF on ``seg_valid``, every ``scan_out``, 18 of the
``seg_desc`` bits and ``seg_data[61]``. It counts the pin's own capacitance,
which the models give as 0.2 to 19.0 fF (the port net's wire and loads
inside the block), and the chip's timing tool adds that to the chip's load.

The neighbours must also meet the budgets outside the block, given above
for each interface, against the mean clock arrival at the block's registers.

Hand-off views
--------------

``make handoff`` builds the views into ``build/handoff/``. None of them is
committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout, macros as black boxes
     - ``chitwan_ipk.gds``
   * - abstract, M7 bands open
     - ``chitwan_ipk.lef``
   * - timing model of ``func``, one per corner (SS, TT, FF)
     - ``chitwan_ipk_ss.lib``, ``chitwan_ipk_tt.lib``, ``chitwan_ipk_ff.lib``
   * - timing model of ``shift``, one per corner
     - ``chitwan_ipk_shift_ss.lib``, ``chitwan_ipk_shift_tt.lib``,
       ``chitwan_ipk_shift_ff.lib``
   * - routed netlist, scan chains stitched
     - ``chitwan_ipk.v``
   * - parasitics, one per corner
     - ``chitwan_ipk_ss.spef``, ``chitwan_ipk_tt.spef``, ``chitwan_ipk_ff.spef``
   * - constraints for ``func`` and ``shift``
     - ``chitwan_ipk_func.sdc``, ``chitwan_ipk_shift.sdc``
   * - pin order, and the same by bus
     - ``chitwan_ipk_pins.csv``, ``chitwan_ipk_pin_buses.csv``

The kit has one set of extraction rules, so the three SPEF files hold the
same values. Each timing model is written in a session of its own, with
only its corner's libraries and SPEF loaded, and from its mode's
constraints without the input driving cells, which the model would
otherwise count into every arc. The library in each file has the file's
name (``chitwan_ipk_shift_ss`` and so on). Every model calls the cell
``chitwan_ipk``, so the chip loads the models of one mode in each timing
run.

The ``shift`` constraints hold ``scan_en`` at 1 by case analysis, which
would leave the pin without an arc. The shift models are therefore written
with ``scan_en`` released, and they give its setup and hold against every
clock for the chip's own timing of the change between shift and capture.
``test_mode`` stays at 1 in them.

What the timing models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model writer leaves out every exception with ``-through`` or ``-to``.
In this block those are the crossing bounds, which lie wholly inside and do
not touch the port arcs, and the bounds on the six reset pins. ``make
handoff-compare`` sets the arcs of a few ports of each model beside the
block's own timing of the same ports, in both modes at SS, TT and FF (run
``models-1`` on the layout of ``rc-1``, run record "Timing models of both
modes"). By port class the models give:

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Ports
     - In the models
     - The chip
   * - lane, ``seg_ready``, ring and scan inputs
     - setup and hold against their clock, equal to the block's own timing
       with its 5% on-chip variation included, to 0.01 ps at every corner
       in both modes
     - may rely on them. It must not derate these checks again.
   * - segment, ring and scan outputs
     - clock to output, early and late, without on-chip variation, and a
       little pessimistic. Read with the pin's own capacitance added to
       the load, as a timing tool reads them, the late arcs of all 306
       outputs at SS lie 0 to 0.60 ps after the block's own figures
       without variation and the early arcs 0 to 0.11 ps before them, at
       the tables' own load points (run ``models-1-grid``). Between load
       points the interpolation moves a figure, and with 2 fF outside the
       late arcs range from 0.23 ps early to 0.58 ps late and the early
       arcs lie up to 0.50 ps early (run ``models-1-all``).
     - must apply its own cell-delay derates to the block. With 5% late
       and early the four outputs compared for ``rc-1`` came within 0.3 ps
       of the block's own timing, the late arc at most 0.1 ps short
       (``seg_valid`` falling).
   * - ``core_rst_n``, ``rx_rst_nN``, ``ring_rst_n``
     - setup and hold against every clock the reset reaches, with the
       receiving flops' clock latency, as if they were synchronous inputs.
       The release into a reset's own domain is a rising-edge arc only.
       The holds reach 176 ps at SS and 111 ps at FF, both from
       ``core_rst_n`` into ``core_clk`` (``rc-1``). In the shift models the
       synchronizer bypass also takes each reset to the data pins of the
       scan flops, with both edges into its own domain and setup arcs of up
       to 701 ps at SS (``models-1``).
     - must add ``set_false_path -hold`` to each reset pin and bound its own
       reset wiring with ``set_max_delay -ignore_clock_latency``, as the
       block does. The block bounds each reset pin only to its synchronizer
       stages, each to one period of its clock but at most 1204.58 ps, and
       takes at most 86 ps to any of them at SS (``rx_rst_n3``). In
       ``shift`` it may cut the bypass arcs, which the block's own shift
       constraints leave untimed because the scan flops load ``scan_in``
       there.
   * - ``scan_en``
     - no arc in the functional models, which hold it at 0. In the shift
       models setup and hold against all six clocks, through its buffer
       tree to every scan flop: at SS up to 965 ps of setup (against
       ``ring_clk``) and 180 ps of hold (against ``core_clk``), at FF up to
       475 ps and 117 ps (``models-1``).
     - must hold it at 0 by case analysis in ``func``. In ``shift`` it may
       hold it at 1 as the block's constraints do, or time its changes
       against the shift models' arcs.
   * - ``test_mode``
     - no arc in either mode, since each holds it constant
     - must hold it at 0 in ``func`` and at 1 in ``shift``.
   * - clocks
     - clock-tree arcs (insertion delay), shortest period and pulse width.
       The shortest period counts the mode's setup uncertainty, so the
       shift models give 882 ps for ``core_clk`` at SS against 789 ps in
       the functional ones (``models-1``).
     - may balance its tree against the insertion delays

The scan chains' own arcs (``scan_in`` setup and hold, ``scan_out`` clock
to output) are the same in both modes' models to 0.01 ps, since the same
flops and trees serve both modes. In the models of ``models-1`` the
``core_clk`` chains need up to 115 ps of hold at ``scan_in`` at SS (88 ps
at FF), because their first flops sit deep in the ``core_clk`` tree. The ``scan_en`` holds against
``core_clk`` have the same cause: at SS the nearest ``core_clk`` scan flop
sees ``scan_en`` about 30 ps after the pin but its clock 199 ps after the
``core_clk`` pin.

A script or hand calculation that reads an output's table at the chip's load
alone must add the pin's own capacitance first. The load axis starts at
that capacitance, and a reading below it comes out early, by as much as
74 ps at SS with 2 fF on ``seg_desc[16]``, whose own capacitance is
17.3 fF (SS model of ``rc-1``).

Estimated macro views
---------------------

The nine SRAM macros have no layout from a memory compiler. Their LEF and
Liberty views are generated by the project from the kit's example memory
views and are estimates, as the document on the SRAM macros explains.

.. list-table:: Macros, build ``rc-1``
   :header-rows: 1

   * - Instances
     - Macro
     - Origin (um), orientation R0
   * - ``u_lane0`` .. ``u_lane3.u_eb_ram.u_ram``
     - ``ipk_ram_2clk_64x64``
     - x = 19.872, y = 88.560, 62.640, 34.560, 6.480
   * - ``u_state.u_ram_info.u_ram``, ``u_state.u_ram_residue0`` ..
       ``3.u_ram``
     - ``ipk_ram_1r1w_64x64``
     - y = 2.160, x = 36.288, 60.912, 85.536, 110.160, 134.784

The following rest on the estimated views and are estimates too:

* the block outline and the macro positions, from the macros' sizes and pins,
* every timing figure of the block and of its models on paths to and from
  the macros, from their clock-to-output, setup and hold,
* the power and IR-drop results, which assume 2.0 mW per macro (1.8 mW
  before release 1.4),
* the GDS, which holds the macros as empty cells under their own names, so
  that layout checks treat them as black boxes.

The integrator must supply each macro's layout, a netlist for LVS, and
LEF and Liberty views that keep the pins of the estimated ones. The real
views then replace the generated ones, and the block must be placed, timed
and signed off again before its views are used at the chip level.
