Hold margin at the SRAM inputs
==============================

In release 1.0 the worst hold slack at FF was +12.5 ps, at ``wr_addr[5]`` of
the lane 2 elastic buffer. It was set by the 50 ps hold that the macro views
ask at every input. That figure is the ``hold_rising`` constraint of the
kit's ``fakeram7_128x64`` view at the typical corner, kept flat at every
corner (the macro notes, section Timing). It is an estimate, so a real macro
may ask more, and the layout had nothing in hand for it.

Margin
------

We chose 30 ps beyond the views' hold at every SRAM input. A macro may then
ask up to 80 ps at any corner, which is 60% above the estimate and above the
estimate's typical figure scaled to SS like its setup (73.8 ps). Setup at the
same inputs had at least 241 ps to spare at SS in release 1.0, so buffers
added for hold cost no setup.

The margin is a hold clock uncertainty on the 13 macro clock pins, the
largest hold uncertainty of the clock table (8 ps) plus 30 ps. A pin's own
uncertainty replaces its clock's in the timer. In a trial on the
release-1.0 database a pin uncertainty below the clock's raised the worst
slack at the SRAM inputs by 8 ps, and one of 58 ps lowered it by exactly
50 ps. The repair
stages (clock trees, global routes and the ECO) read it through
``add_macro_hold_margin`` in ``flow/timing.tcl``. The final stage's reports
and the sign-off time the macros as their views say.

A first trial asked 50 ps and added 3,359 hold buffers at the clock tree
stage, against 1,279 in release 1.0. With 30 ps the stage added 2,397.

Result
------

``make checks-macro-hold`` times every SRAM input of the routed layout at FF
and SS, with the views as they are and the extraction of the project's own
checks, and fails where an input keeps less than 30 ps at FF. It failed on
the release-1.0 layout, its bad input, and passed on the new one (run
``record-1.1``):

.. code-block:: text

   ## FF   (release-1.0)
   macro                            inputs  tied worst (ps)  under 30 ps  worst input
   u_lane0.u_eb_ram.u_ram               78     0       12.1           73  u_lane0.u_eb_ram.u_ram/wr_data[18]
   u_lane2.u_eb_ram.u_ram               78     0       11.4           73  u_lane2.u_eb_ram.u_ram/wr_addr[5]
   u_state.u_ram_residue1.u_ram         78     0       13.1           51  u_state.u_ram_residue1.u_ram/rd_addr[4]
   651 inputs, worst 11.4 ps, 509 under 30 ps

   ## FF   (record-1.1)
   u_lane0.u_eb_ram.u_ram               78     0       40.2            0  u_lane0.u_eb_ram.u_ram/wr_data[18]
   u_state.u_ram_info.u_ram             35    43       45.5            0  u_state.u_ram_info.u_ram/wr_data[6]
   651 inputs, worst 40.2 ps, 0 under 30 ps

.. list-table:: Hold slack at the 651 timed SRAM inputs
   :header-rows: 1

   * - Figure
     - release-1.0
     - record-1.1
   * - worst at FF (ps)
     - 11.4
     - 40.2
   * - inputs under 30 ps at FF
     - 509
     - 0
   * - worst at SS (ps)
     - 81.5
     - 139.3
   * - hold buffers, clock trees and global routes
     - 1,279 + 57
     - 2,397 + 52

The sign-off's own reading of the worst FF hold at a macro input was
+12.5 ps in release 1.0. Its worst FF hold in ``record-1.1`` is no longer at
a macro but at ``scan_in[0]`` (see the record of the spare cells). 51 inputs
of two state macros are tied off and have no path, and the check counts
them apart.

Not done: no real macro's views were at hand, so the margin rests on the
estimate alone, and the check holds the layout to the margin only at FF.
