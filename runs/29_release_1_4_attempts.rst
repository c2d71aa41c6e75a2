Release 1.4: from the base to the record
=======================================

Each step below started from the failures of the one before it
(``runs/28_release_1_4_base.rst``). The flow takes about two minutes from
synthesis to GDS on 8 threads, so each step was the whole flow, and each
was judged by the whole sign-off (``signoff run signoff/chitwan_ipk.toml -j
8``, 22 to 25 minutes) and by ``make checks``.

RTL
---

The plan named RTL fixes behind the state memories' read data, the
forwarding compare, the calendar pointer and the lane fetch pointer. No
report path called for them: at 800 ps the base met setup by 75.6 ps, and
the worst class at placement (``u_state.u_ram_info`` read data to
``end_position2``) by 19.2 ps with ideal clocks, before the flow's repair.
They were not made, and neither was the pipeline stage between the buffer
read and the segment, so the latency stays 7 core cycles. The only RTL
change is the one that the crossing report called for.

Run x1: the reset bypass kept as a cell
---------------------------------------

``rtl/ipk_reset_sync.sv`` now names the bypass mux's output as a kept wire
(commit ac2d2a8), so synthesis leaves the mux a cell of its own and merges
no logic across it. The function is unchanged.

Run ``x1`` was the whole sign-off of that layout, with the scan port
budgets of the configuration at a fifth of 800 ps (commit 2a30b98):
**29 checks passed, and only the record failed** (period, power and the
longest bound, all moved by the grade). Crossings passed 12 of 12, the
RTL and equivalence checks passed.

.. code-block:: text

   PASS  crossings    12 of 12 items passed, 290 s
   PASS  rtl          6 of 6 items passed, 632 s
   figures: ... synth_cells=35301 ... cell_area_um2=7007.3 wire_length_um=2.8687e+05 power_mw=31.792 period_ns=0.8 setup_slack_ns=0.071428 hold_slack_ns=0.011071 ... standard_cell_power_mw=13.297
   SIGNOFF FAIL chitwan_ipk (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

Setup +71.4 ps (func SS, ``u_state.u_ram_info`` ``rd_data[13]`` to
``end_position2[4]``), hold +34.5 ps at SS and +11.1 ps at FF
(``scan_in[12]`` to ``u_lane1.sideband[282]/SI``).

The flow's hold against sign-off's
----------------------------------

Release 1.3's worst hold at FF, +7.8 ps, was on ``scan_in[8]`` into the
first flop of chain 8, which sits behind a clock gate and is clocked later
than the mean arrival that the port's budget counts from, and the flow
read about 8 ps more there. The input delay counts from a reference
register, the one nearest the mean clock arrival, which the SDC picks when
it is read (``at_mean_arrival``). Every stage after placement read the SDC
right after the database, before its parasitics, so it picked that
register from arrivals without wires. Once the wires were timed, that
register's arrival stood off the mean, and the hold repair timed the scan
inputs against another reference than sign-off's, which reads the
parasitics first, one corner a session.

``make port-hold`` (``scripts/port_hold.tcl``) reads a final database and
its SPEF at both corners and reports the hold from each scan input at FF
with the constraints read before the parasitics and read again after them.
It stops with an error on a port that has no hold path (``make port-hold
PORT_HOLD_PORTS=scan_in[99]``: ``[ERROR STA-0511] find_timing_paths has
nothing to report on``, exit 2), and on a missing database. Rebuilt from
75a6956 (the routed DEF byte for byte that of ``record-1.3``):

.. list-table:: ``scan_in[8]`` to ``u_state.previous_residue[237]/SI`` at FF, release 1.3's layout (ps)
   :header-rows: 1

   * - Flow, constraints before the parasitics (release 1.3's order)
     - Flow, constraints after the parasitics
     - Sign-off, ``record-1.3``
   * - +11.60
     - +7.71
     - +7.80

So the gap was the order. Every stage now reads the constraints again once
its parasitics are in place, and reads the extracted SPEF for each corner
(commit e46deb1). What stays between the two:

* The flow extracts with its own tool, sign-off with OpenROAD, from the
  same rules; on the layout of ``x1`` the flow's SPEF held about 16% more
  capacitance per net (``tools/README.rst``). For ``scan_in[8]`` into
  ``u_state.residue[228]/SI`` on that layout, a fast-corner session with
  the constraints read after the parasitics gave +20.76 ps on the flow's
  SPEF and +23.26 ps on sign-off's; sign-off read +23.20 ps.
* With both corners in one session, one reference register serves both,
  the one whose worst distance from either corner's mean is least; on that
  layout it moved the figure by 0.6 ps (+21.34 against +20.76).

Run h1: the ECO stage on the routed database
--------------------------------------------

With the constraints read in the new order, the extracted routes of the
next build showed what the global routes had not: ``u_lane3.word_in[0]/SI``
behind ``scan_in[14]`` read +3.1 ps at FF, where no ``rx_clk3`` endpoint
had read under +17.1 ps on global routes. Its capture clock came out later
once extracted. The flow's timing ECO on the routed database
(``flow/eco.tcl``) now runs by default, with a hold margin of 12 ps at both
corners (commit 162a6cd). It added 454 delay cells and rerouted 908 nets
without a violation, and the flow's worst hold at FF went from +3.1 to
+15.5 ps, at SS from +25.1 to +34.8 ps, with setup unchanged at +64.0 ps.

Run ``h1``, the whole sign-off with ``--record``: 28 checks passed, hold
+15.2 ps at FF and +35.2 ps at SS, setup +65.9 ps, and **electrical
failed**:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 104 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_rst_n

Placement's repair had put a buffer alone on ``ring_rst_n``, so the clock
tree stage's port buffer step found the port buffered and passed it, and
the repair after the tree took that buffer out. Such buffers are now
dont_touch like the ones that the stage adds (commit 03eccd2). The record
that ``h1`` wrote was not kept.

The spare groups
----------------

``make checks`` on the same layout failed the floorplan check: 57 spare
groups, and a cell 30.1 um from the nearest, beyond 30 um. The dense grid
over the packer and state loop follows their placement, which at 800 ps
stood 1 um further west than in release 1.3, over two points of the 20 um
grid that release 1.3 kept by 0.2 um, and an east-edge window held 2.9%
logic, under the 5% that keeps a point. The spare stage now places at
least 60 groups, release 1.3's count: each further group goes to the logic
cell farthest from every group, cleared of the keep-outs (commit 44ddbe9).
It gave 60 groups and 1,080 cells, 99% of the cells within 16.8 um of a
group and all within 20.7 um (release 1.3: 16.9 and 22.6 um).

Not tried
---------

The floorplan, the clock tree and the repair settings were left as they
are: with setup met by some 65 ps and hold above release 1.3's at every
corner, no path asked for useful skew, moved macros or other settings, and
a change there would have moved the pins, the M7 bands or the power grid
that the chip has planned with.
