Chitwan-IPK integration notes
=============================

``chitwan_ipk`` is a flat hard block in ASAP7 that the chip places once per
200G lane group, next to the lane group's SERDES. It takes the four lanes on
its west edge and delivers segments to the packet buffer on its east edge.
The behaviour at its ports is defined in the interface specification, and
its sizes and budgets in the specification.

Figures in these notes come from two places. Sign-off figures name their
run (``signoff-1``, ``signoff-2``, ``signoff-3``, all on the layout frozen
with the RTL). Figures of the hand-off views come from the build
``handoff-1``, the layout rebuilt from commit 67cfaba and its views from
``make handoff`` (run record "Hand-off views"). Two runs of the flow on the
same netlist and outline placed cells and pins differently, so the two
layouts differ in detail, and a figure holds only for the build it names.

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

``make handoff`` writes the pin order from the routed DEF with
``scripts/pin_order.py`` into ``chitwan_ipk_pins.csv``: one row per port
with its edge, its order along that edge, layer, centre and width. Order
counts from 1 at the south end of the west and east edges and at the west
end of the north and south edges. Every signal pin is 0.024 um wide, on M4
on the west and east edges and on M5 on the north and south edges, and pins
stand at least 0.096 um (two tracks) apart.

The table below sums it up by interface. It was made by the same script's
``--summary`` output from build ``handoff-1``.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge, layer
     - Order
     - Span (um)
   * - lane 0: ``rx_data0``, ``rx_ctl0``, ``rx_clk0``, ``rx_rst_n0``
     - west, M4
     - 214 to 284
     - y 85.644 to 103.212
   * - lane 1
     - west, M4
     - 143 to 213
     - y 63.372 to 77.292
   * - lane 2
     - west, M4
     - 72 to 142
     - y 36.972 to 55.596
   * - lane 3
     - west, M4
     - 1 to 71
     - y 9.804 to 28.620
   * - segments: ``seg_data``, ``seg_desc``, ``seg_ready``, ``seg_valid``
     - east, M4
     - 1 to 282
     - y 15.276 to 48.204
   * - ring: ``ring_*`` (``ring_clk`` 7th)
     - north, M5
     - 2 to 21
     - x 56.652 to 62.892
   * - ``core_rst_n``, ``core_clk``
     - north, M5
     - 1, 22
     - x 41.196, 81.996
   * - ``scan_in``
     - south, M5
     - 1 to 8, 27 to 34
     - x 2.220 to 2.892, 168.492 to 169.164
   * - ``scan_out``, ``scan_en``
     - south, M5
     - 10 to 26
     - x 69.324 to 74.988
   * - ``test_mode``
     - south, M5
     - 9
     - x 41.484

The order follows the lanes and the data flow. Each lane keeps its 71 pins
together in its own band, in lane order from north to south, and its data
bits run roughly from bit 0 at the south end of the band to bit 63 at the
north end, as the elastic-buffer macro's write pins do. They are not in
strict bit order, though (bit 0, 3, 4, 5, 6, 1, 2, 7 from the south on lane
0, and no bit is more than 11 places from its rank). The segment pins sit
together on the lower part of the east edge, in no bit order at all. The
ring pins sit in one group on the north edge above the ring node, the
inputs west of the outputs except ``ring_out_valid``, which stands among
them.

The pins were placed by the pin placer, which orders them by the wiring
inside the block. Two runs on the same netlist and outline placed them
differently (the main build just before ``handoff-1`` put ``core_rst_n`` at
x = 41.004 um), so the chip must take the positions of the build it
integrates, from its LEF or its pin-order file, and not from this table.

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
     - 1.125 GHz
     - 168 to 210
     - 106 to 131
   * - ``rx_clk0`` .. ``rx_clk3``
     - recovered clock of lane N of the lane group's SERDES
     - 830.08 MHz +-100 ppm
     - 60 to 77
     - 39 to 49
   * - ``ring_clk``
     - the chip's ring clock
     - 250 MHz
     - 44 to 51
     - 28 to 32

The insertion delays are the timing models' clock-tree arcs from the pin to
the earliest and latest register or macro clock pin, with an ideal edge at
the pin (build ``handoff-1``). The chip's own tree should balance against
them. The models also give each clock's shortest period, which at SS is
846.8 ps for ``core_clk`` (888.88 ps needed), 730 to 760 ps for the lane
clocks and 911 ps for ``ring_clk``.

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
     - a fifth of its period (177.8 for ``core_clk`` in ``func``, 800 in
       ``shift``)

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

.. list-table:: Ring port arcs of the timing models, build ``handoff-1`` (ps)
   :header-rows: 1

   * - Arc
     - SS
     - FF
   * - ``ring_in_*`` setup
     - 52 to 80
     - 15 to 33
   * - ``ring_in_*`` hold
     - -37 to -9
     - -11 to 5
   * - ``ring_out_*`` clock to output, early to late
     - 153 to 174
     - 80 to 88

Scan
----

There are sixteen chains. Chain n runs from ``scan_in[n]`` to
``scan_out[n]``, and each stays inside one clock domain, so no lockup
latches are needed. Every stage is an ASAP7 scan flop that passes its
inverted output on, so the data inverts at each stage, and test patterns
must allow for that. The chains are stitched in layout, so the hand-off
netlist, not the RTL, describes them, and the flow lists them in
``build/pnr/scan_chains.txt``.

.. list-table:: Chains of build ``handoff-1``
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
asynchronous clear and are on no chain. On the south edge the scan inputs
stand in two groups at the corners, in the order of their names as text
(``scan_in[0]``, ``scan_in[10]`` to ``scan_in[15]`` and ``scan_in[1]`` at
the west end, ``scan_in[2]`` to ``scan_in[9]`` at the east end). The scan
outputs stand in one group near the middle of the edge, in no index order,
with ``scan_en`` among them. The pin-order file gives each position.

The chains are stitched in layout, so the hand-off netlist, not the RTL,
describes them. Each scan port leaves a fifth of its chain clock's period to
the chip, in ``func`` and in ``shift``, as the specification (section Ports
and budgets) tabulates.

Power and routing over the block
--------------------------------

The block's supply pins are on M9. Its grid uses M8 (horizontal) and M9
(vertical), and the chip connects to it at the M9 pins. Each pin is a
1.6 um strap from y = 2.151 to 112.059 um at a pitch of 10.88 um.

.. list-table:: M9 supply pins, build ``handoff-1``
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
those pins. The block uses 1.32% on ``VDD`` and 1.21% on ``VSS`` (44% and
40% of the limit) at 31.8 mW, of which 16.6 mW is the macros at the
estimated 1.8 mW each (run ``signoff-2``). The drop of the chip's own grid up
to the pins adds to that and must be budgeted at the chip level.

Signals inside the block use M2 to M7. A top-level bus may cross the block
from north to south on M7 in three vertical bands, which hold no block shape
on M7 over the full height of the die. Each band is a ninth of the core
width rounded to whole M7 tracks (290 tracks, 18.56 um). The bands start a
ninth of the core width in from each side and have two ninths between them.

.. list-table:: M7 bands, die coordinates, build ``handoff-1``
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
timing models take the chip's own slews and loads, from 0 to 320 ps at the
inputs and up to 46 fF at the outputs, and give 46 fF as each output's
limit.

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
only its corner's libraries and SPEF loaded, and from the functional
constraints without the input driving cells, which the model would
otherwise count into every arc.

What the timing models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model writer leaves out every exception with ``-through`` or ``-to``.
In this block those are the crossing bounds, which lie wholly inside and do
not touch the port arcs, and the bounds on the six reset pins. We compared
the SS model with the block's own timing of the same ports (run record
"Hand-off views"). By port class the models give:

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Ports
     - In the models
     - The chip
   * - lane, ``seg_ready``, ring and scan inputs
     - setup and hold against their clock, equal to the block's own timing
       with its 5% on-chip variation included
     - may rely on them. It must not derate these checks again.
   * - segment, ring and scan outputs
     - clock to output, early and late, without on-chip variation: at SS
       13 to 28 ps below the block's own late figure and 3 to 18 ps above
       its early one
     - must apply its own cell-delay derates to the block. With the
       block's 5% applied so, the late arc still falls up to 10.9 ps short
       (``scan_out[0]`` at SS), so we leave that much slack on paths from
       the block's outputs.
   * - ``core_rst_n``, ``rx_rst_nN``, ``ring_rst_n``
     - setup and hold against every clock the reset reaches, with the
       receiving flops' clock latency, as if they were synchronous inputs.
       The release into a reset's own domain is a rising-edge arc only.
       The holds reach 179 ps at SS and 114 ps at FF into ``core_clk``.
     - must add ``set_false_path -hold`` to each reset pin and bound its own
       reset wiring with ``set_max_delay -ignore_clock_latency``, as the
       block does. The block takes at most 131 ps from a reset pin to its
       first flop at SS, within its own bound of one receiving period.
   * - ``scan_en``, ``test_mode``
     - no arc, since ``func`` holds both at 0
     - must hold both at 0 by case analysis in ``func``, and time ``shift``
       flat from the netlist, the SPEF and the ``shift`` constraints. No
       model holds the ``scan_en`` buffer tree or the reset bypass of
       ``test_mode``.
   * - clocks
     - clock-tree arcs (insertion delay), shortest period and pulse width
     - may balance its tree against the insertion delays

The scan chains' own arcs (``scan_in`` setup and hold, ``scan_out`` clock
to output) are in the functional models and hold in ``shift`` too, since the
same flops and trees serve both modes. The ``core_clk`` chains need up to
141 ps of hold at ``scan_in`` at SS, because their first flops sit deep in
the ``core_clk`` tree.

Estimated macro views
---------------------

The nine SRAM macros have no layout from a memory compiler. Their LEF and
Liberty views are generated by the project from the kit's example memory
views and are estimates, as the document on the SRAM macros explains.

.. list-table:: Macros, build ``handoff-1``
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
* the power and IR-drop results, which assume 1.8 mW per macro,
* the GDS, which holds the macros as empty cells under their own names, so
  that layout checks treat them as black boxes.

The integrator must supply each macro's layout, a netlist for LVS, and
LEF and Liberty views that keep the pins of the estimated ones. The real
views then replace the generated ones, and the block must be placed, timed
and signed off again before its views are used at the chip level.
