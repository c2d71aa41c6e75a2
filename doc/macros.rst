SRAM macros
===========

The block holds its buffers in two kinds of 64-word by 64-bit SRAM macro.
``ipk_ram_2clk_64x64`` has its write port and its read port on separate clocks
and is used where the two sides of a buffer run in different clock domains.
``ipk_ram_1r1w_64x64`` has one write port and one read port on a single clock.
The memories that come with the ASAP7 platform have other sizes and pins, so
we wrote our own views for both. Every
size, pin position and timing figure in them is an estimate, and so is every
result that rests on them. There is no GDS behind either macro, and the layout
checks treat both as black boxes.

Operation
---------

A write takes place at the rising clock edge when ``wr_en`` is 1. Reads are
synchronous. ``rd_addr`` is sampled at the rising edge when ``rd_en`` is 1, and
``rd_data`` shows that word after the clock-to-output delay. ``rd_data`` then
holds its value until the next read, so it does not change while ``rd_en`` is 0.

In ``ipk_ram_1r1w_64x64`` a read of the address that is written in the same
cycle returns the old word. In ``ipk_ram_2clk_64x64`` a read of a word that is
being written is undefined. The design's Gray-coded pointers never let this
happen, and the model returns the word stored at the read edge.

The array has no reset. In a four-state simulator every word reads as X until
it has been written.

The behavioural models are ``views/ipk_ram_2clk_64x64.sv`` and
``views/ipk_ram_1r1w_64x64.sv``. They have no delays, so ``rd_data`` changes at
the read edge itself, as a register output does in RTL simulation.

Pins
----

Both macros have ``VDD`` and ``VSS`` as well as the signal pins below. All
signal pins are on M4.

.. table:: ``ipk_ram_2clk_64x64`` pins

   ==============  =========  =====  ======  ====
   Pin             Direction  Width  Clock   Edge
   ==============  =========  =====  ======  ====
   ``wr_clk``      input      1      (own)   west
   ``wr_en``       input      1      wr_clk  west
   ``wr_addr``     input      6      wr_clk  west
   ``wr_data``     input      64     wr_clk  west
   ``rd_clk``      input      1      (own)   east
   ``rd_en``       input      1      rd_clk  east
   ``rd_addr``     input      6      rd_clk  east
   ``rd_data``     output     64     rd_clk  east
   ==============  =========  =====  ======  ====

.. table:: ``ipk_ram_1r1w_64x64`` pins

   ==============  =========  =====  =====  =====
   Pin             Direction  Width  Clock  Edge
   ==============  =========  =====  =====  =====
   ``clk``         input      1      (own)  north
   ``wr_en``       input      1      clk    north
   ``wr_addr``     input      6      clk    north
   ``wr_data``     input      64     clk    north
   ``rd_en``       input      1      clk    north
   ``rd_addr``     input      6      clk    north
   ``rd_data``     output     64     clk    north
   ==============  =========  =====  =====  =====

Size
----

The kit's ``fakeram7_128x64`` abstract measures 16.720 um by 21.600 um for
8 kbit, which is 361.2 um2, or 180.6 um2 for the 4 kbit of our macros. That
model has a single port. We added about a fifth for the second port's decoder
and sense path, and then rounded each side up to whole placement sites
(0.054 um) and rows (0.270 um). The shape of each macro follows its pin rows.
The two-clock macro has 72 pins on each of two edges, so it is tall. The
one-clock macro has all 143 pins on one edge, and at 0.144 um apart they take
20.5 um of it.

.. table:: Macro sizes

   ======================  ======================  ========  =======  ================
   Macro                   Size (um)               Sites     Rows     Over 180.6 um2
   ======================  ======================  ========  =======  ================
   ``ipk_ram_2clk_64x64``  11.988 x 18.090         222       67       1.20
   ``ipk_ram_1r1w_64x64``  23.976 x 9.180          444       34       1.22
   ======================  ======================  ========  =======  ================

Abstracts
---------

The pin rows are placed on the routing tracks that the platform's track
script creates. M4 runs horizontally with a pitch of 0.048 um and tracks at
y = 0.012 + 0.048 k. M5 runs vertically with the same pitch and tracks at
x = 0.012 + 0.048 k. Note that the technology LEF gives M4 an offset of
0.003 um, but the flow builds its tracks from the script, and the kit's own
memory pins sit on the 0.012 um grid too. A macro must therefore be placed with
its origin on a multiple of 0.048 um in x and y to keep the pins on the tracks.
This holds for both macros in R0 and MY, and for ``ipk_ram_1r1w_64x64`` in MX.
Mirrored about the x axis, ``ipk_ram_2clk_64x64`` needs its origin 0.030 um
above a multiple of 0.048 um.

In ``ipk_ram_2clk_64x64`` the write pins are on the west edge and the read
pins on the east edge. Each pin is 0.200 um long and 0.024 um tall, and the
pins are four M4 tracks (0.192 um) apart. Each row runs from y = 2.124 um to
15.756 um, with the clock on the track nearest the middle of the edge
(y = 9.036 um). From the bottom, a row holds the data bits 0 to 31, the enable,
address bits 0 to 2, the clock, address bits 3 to 5 and data bits 32 to 63. The
router reaches these pins along M4 from outside the macro.

In ``ipk_ram_1r1w_64x64`` every signal pin is on the north edge, from west to
east in this order: ``wr_data``, ``wr_addr``, ``wr_en``, ``clk``, ``rd_en``,
``rd_addr`` and ``rd_data``, with bit 0 of each bus first. The pins are three
M5 tracks (0.144 um) apart, with centres from x = 1.740 um to 22.188 um and the
clock at x = 11.964 um. Each pin is 0.200 um tall and touches the top edge. The
router lands on these pins with a via from M5, and it only does so where the
via's 0.046 um wide M4 enclosure fits inside the pin. We therefore made these
pins 0.048 um wide. With 0.024 um pins the router found no access point at all.

The supplies are horizontal M4 stripes, 0.096 um wide and centred on M4
tracks, alternating VDD and VSS every 0.384 um. They stop 0.384 um short of any
edge that carries pins, so that M5 straps above can reach them by vias without
coming near a signal pin. ``ipk_ram_2clk_64x64`` has 23 stripes of each net,
and ``ipk_ram_1r1w_64x64`` has 11.

M1, M2 and M3 are obstructed over the whole macro. M4 is obstructed everywhere
except for a window round each signal pin and each supply stripe. A pin window
reaches 0.072 um beyond the pin's inner end, which is the spacing that a wide
shape needs, and leaves a 0.024 um strip of obstruction between neighbouring
pins. Because that strip has minimum width, it needs only minimum spacing to a
wire or via on the pin. The windows round the supply stripes keep the vias on
them out of the obstruction, and are too narrow for a signal wire to pass.
Nothing is obstructed on M5 and above.

Timing
------

The timing of both macros rests on the kit's ``fakeram7_128x64`` view at the
typical corner. Its clock-to-output delay is 218 ps, and its setup and hold
times are 50 ps. For the slow and fast corners we scaled the typical figures by
the clock-to-Q delay of the kit's ``DFFHQNx1_ASAP7_75t_R`` (RVT) at that
corner over its delay at the typical corner. The delay is the mean of the rise
and fall arcs at the middle of the table (40 ps input slew, 5.76 fF load).

The 50 ps of hold at every SRAM input is the ``hold_rising`` constraint of
that typical view, which is 50 ps on every input pin and flat over the data
and clock slews of its table. ``fakeram_figures`` in
``scripts/gen_macro_views.py`` reads it from the kit's Liberty file, taking
the largest ``hold_rising`` value of the view. We keep it at 50 ps at every
corner instead of scaling it, because a hold time scaled down at the fast
corner would be optimistic. The kit's view is a placeholder memory, so 50 ps
is an estimate and not the hold time of a real macro.

Because a real macro may ask more, the layout keeps a hold margin of 30 ps
at every SRAM input, beyond what the views ask. A macro may then ask up to
80 ps at any corner, 60% more than the estimate and more than the
estimate's own typical figure scaled to SS (73.8 ps), and the layout still
holds. The repair stages read the margin as a hold uncertainty on the
macro clock pins, so it costs nothing at sign-off, which times the macros as
their views say. Setup at these inputs has more than 200 ps to spare at SS,
so the hold buffers cost no setup. The cost is in the hold buffers, about
1,100 more than at release 1.0 (run record *Hold margin at the SRAM
inputs*).

.. table:: Hold slack at the SRAM inputs at FF, with the views as they are

   =====================  ===========  ===========  ================
   Run                    Worst (ps)   Under 30 ps  Inputs timed
   =====================  ===========  ===========  ================
   ``release-1.0``        11.4         509          651
   ``record-1.1``         40.2         0            651
   =====================  ===========  ===========  ================

Both rows come from ``make checks-macro-hold`` on the routed layout with
the extraction of the project's own checks. 51 inputs of two state macros
are tied off and have no path.

.. table:: Corner scaling

   ======  =================  ==================  =======
   Corner  Conditions         Flop clock-to-Q     Ratio
   ======  =================  ==================  =======
   SS      0.63 V, 100 C      122.041 ps          1.4756
   TT      0.70 V, 25 C       82.706 ps           1.0000
   FF      0.77 V, 0 C        59.042 ps           0.7139
   ======  =================  ==================  =======

.. table:: Macro timing by corner

   ================================  =======  =======  =======
   Figure (ps)                       SS       TT       FF
   ================================  =======  =======  =======
   Clock to ``rd_data``              321.7    218.0    155.6
   Setup, every input                73.8     50.0     35.7
   Hold, every input                 50.0     50.0     50.0
   Minimum clock period              231.7    157.0    112.1
   Minimum clock pulse width         115.8    78.5     56.0
   ``rd_data`` transition at 5 fF    13.3     9.0      6.4
   ``rd_data`` transition at 500 fF  335.0    227.0    162.1
   ================================  =======  =======  =======

The kit's view gives no pulse width, so we took half the minimum period. The
clock-to-output table is flat over input slew and load, as in the kit's view.
Every input is checked against its own clock. In ``ipk_ram_2clk_64x64`` the
write pins are related to ``wr_clk``, and ``rd_en``, ``rd_addr`` and
``rd_data`` to ``rd_clk``.

Inputs load 1 fF and clocks 2 fF. Leakage is 1 uW and internal power is a
small constant (10 fJ for each clock edge, 0.5 fJ for each input edge). These
are placeholders, because the block's power check adds 2.0 mW for each macro
instance itself (1.8 mW at a 1.125 GHz core clock before release 1.4).

Each Liberty file uses the units of the kit's cell libraries (ps, fF, V, mA,
pW and kohm) and the kit's operating conditions, and is named so that it pairs
with the kit's corner.

.. table:: Liberty files

   ======  ======================================  ===================  ================
   Corner  Library (``ipk_ram_2clk_64x64`` shown)  Operating condition  File suffix
   ======  ======================================  ===================  ================
   SS      ``ipk_ram_2clk_64x64_SS``               ``PVT_0P63V_100C``   ``_ss.lib``
   TT      ``ipk_ram_2clk_64x64_TT``               ``PVT_0P7V_25C``     ``_tt.lib``
   FF      ``ipk_ram_2clk_64x64_FF``               ``PVT_0P77V_0C``     ``_ff.lib``
   ======  ======================================  ===================  ================

Floorplan notes
---------------

The fast corner needs 50 ps of hold at every macro input, and the layout
adds 30 ps of margin, so the placer must leave room for several hold
buffers in front of each pin row.

M5 power straps must not cross the north pin row of ``ipk_ram_1r1w_64x64``,
since each strap there covers the vias to one or two pins. In a trial route
with the platform's grid, straps across that row left violations that the
router had not cleared after 15 minutes. With an M5 obstruction over the row during grid
generation, removed before routing, every pin was reached with no violations
and both supply nets were connected. The two-clock macro routed cleanly with
straps across it.

Generating and checking
-----------------------

``scripts/gen_macro_views.py`` writes the LEF and Liberty files from the kit's
files at run time, and gives the same bytes on every run. The committed copies
in ``views/`` come from::

   python3 scripts/gen_macro_views.py --out views

With ``--check DIR`` the script reads the views in ``DIR`` back and exits with
1 if a pin is off its track, two pins are closer than their spacing, a pin is
not on its edge, the obstruction or a supply stripe comes too near a pin, or
the Liberty and LEF pin lists or directions differ.
