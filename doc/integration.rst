Chitwan-IPK integration notes
=============================

``chitwan_ipk`` is a flat hard block in ASAP7 that the chip places once per
200G lane group, next to the lane group's SERDES. It takes the four lanes on
its west edge and delivers segments to the packet buffer on its east edge.
The behaviour at its ports is defined in the interface specification
(``interface.rst``), and its sizes and budgets in the specification
(``spec.rst``).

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
lane number in each lane's markers and does not reorder lanes. Exact pin
positions and layers are in the hand-off LEF.

Power and routing over the block
--------------------------------

The block's supply pins (``VDD``, ``VSS``) are on M9. Its grid uses M8
(horizontal) and M9 (vertical), and the chip connects to it at the M9 pins.
The block's static IR drop is held to 3% per rail from those pins, so the
drop of the chip's own grid up to the pins adds to it and must be budgeted at
the chip level.

Signals inside the block use M2 to M7. A top-level bus may cross the block
from north to south on M7 in three vertical bands, which hold no block shape
on M7 over the full height. Each band is a ninth of the core width, and the
bands are evenly spaced, so the gaps between them and at the two ends are
each a sixth of the core width. Measured from the west edge of the core,
they lie at:

.. list-table::
   :header-rows: 1

   * - Band
     - From
     - To
   * - 1
     - 1/6 (0.167)
     - 5/18 (0.278)
   * - 2
     - 4/9 (0.444)
     - 5/9 (0.556)
   * - 3
     - 13/18 (0.722)
     - 5/6 (0.833)

Together they are a third of the M7 tracks. The chip must not route over the
block on M7 outside the bands, nor on M8 or M9 except to connect power.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
   * - ``core_clk``
     - the switch clock tree
     - 1.125 GHz
   * - ``rx_clk0`` .. ``rx_clk3``
     - recovered clock of lane N of the lane group's SERDES
     - 830.08 MHz +-100 ppm
   * - ``ring_clk``
     - the chip's ring clock
     - 250 MHz

The six clocks are asynchronous to each other, and every crossing between
them is synchronized inside the block. Each ``rx_clkN`` must come from the
same lane as ``rx_dataN`` and ``rx_ctlN``, since the lane inputs are timed
against it. The port budgets count from the mean clock arrival at the
block's registers, and the hand-off Liberty carries the block's insertion
delay. If the chip makes ``ring_clk`` by dividing another clock, it must
deliver the divided clock at the ``ring_clk`` pin, because the ring ports are
timed against it. In scan shift all six clocks run at 250 MHz.

Resets
------

The six resets (``core_rst_n``, ``rx_rst_n0`` .. ``rx_rst_n3``,
``ring_rst_n``) are active low and may be asserted and released
asynchronously, in any order, without sequencing between them. Each must
stay low for at least 64 ns. A reset of one domain alone is allowed at any
time, and its effect on the other domains is given in the interface
specification (section Resets). Note that a lane reset or a core reset drops
lock, so segments stop until the next markers on all four lanes.

``test_mode`` bypasses the reset synchronizers for scan and must be 0 in
functional use, together with ``scan_en``. With ``test_mode`` 1 the reset
pins reach the registers directly. The block's ``shift`` constraints leave
those paths untimed, because the scan flops load ``scan_in`` while
``scan_en`` is 1, so a chip-level capture mode must bound them itself.

Configuration ring
------------------

The block is one node of the chip's register ring. ``ring_in_data`` and
``ring_in_valid`` come from the previous node and ``ring_out_data`` and
``ring_out_valid`` go to the next one. A request frame reaches this block
when its hop count is 0 on arrival here, so software addresses the block by
the number of nodes that lie between the ring master and the block. The chip
decides that position and must give it to software together with the
register map of the interface specification. A frame passes through the node
in one ring cycle.

The ring master must leave at least 24 idle ring cycles after each frame.
The block's response leaves up to 20 ring cycles after the request's last
byte and is four bytes long, so a shorter gap could meet it on the ring. The
ring ports have a budget of 1.8 ns from ``ring_clk`` at each end, which the
wiring between neighbouring nodes must meet.

Scan
----

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
   * - 0 to 10
     - ``core_clk``
   * - 11 to 14
     - ``rx_clk0`` to ``rx_clk3``
   * - 15
     - ``ring_clk``

The chains are stitched in layout, so the hand-off netlist, not the RTL,
describes them. Each scan port leaves a fifth of its chain clock's period to
the chip, in ``func`` and in ``shift``, as the specification (section Ports
and budgets) tabulates.

Hand-off views
--------------

``make handoff`` builds the views into ``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``chitwan_ipk.gds``
   * - abstract
     - ``chitwan_ipk.lef``
   * - timing model, one per corner (SS, TT, FF)
     - ``chitwan_ipk_ss.lib``, ``chitwan_ipk_tt.lib``, ``chitwan_ipk_ff.lib``
   * - routed netlist, scan chains stitched
     - ``chitwan_ipk.v``
   * - parasitics
     - ``chitwan_ipk.spef``
   * - constraints for ``func`` and ``shift``
     - ``chitwan_ipk_func.sdc``, ``chitwan_ipk_shift.sdc``

Estimated macro views
---------------------

The nine SRAM macros (``ipk_ram_2clk_64x64`` and ``ipk_ram_1r1w_64x64``) have
no layout from a memory compiler. Their LEF and Liberty views are generated
by the project from the kit's example memory views and are estimates, as the
macro document (``macros.rst``) explains. The following rest on them:

* the block outline and the macro positions, from the macros' sizes and pins,
* every timing figure of the block and its Liberty on paths to and from the
  macros, from their clock-to-output, setup and hold,
* the power and IR-drop results, which assume 1.8 mW per macro,
* the GDS, which holds the macros as empty cells under their own names, so
  that layout checks treat them as black boxes.

When real macros are available, their views replace the generated ones, and
the block must be placed, timed and signed off again before its views are
used at the chip level.
