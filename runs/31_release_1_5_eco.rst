Release 1.5: the holding register's tag and valid bit as a metal-only ECO
=========================================================================

Release 1.5 gives the ring counters' holding register a counter tag and a
valid bit (the interface notes, section Registers), on the release 1.4
layout with its spare cells. The release 1.4 RTL, model, testbench,
constraints and flow are unchanged, and ``make`` still rebuilds the release
1.4 DEF byte for byte (sha256 prefix 10a7d7ec47c65fc9). The change is
``eco/eco2_rtl.patch`` and ``eco/eco2_tb.patch``, which make applies to a
copy under ``build/eco2/source``. The top-level testbench, ring master and
model needed no change.

How the ECO is built
--------------------

``make eco2`` runs five stages on content stamps, on the routed release 1.4
database (``build/pnr/5_final``):

1. Synthesis of the patched copy with the release's script and settings.
2. ``eco/eco2_plan.py`` simulates the release netlist against the patched
   one on 2,048 random vectors, with the ring node's address register drawn
   from the register addresses in 60% of them. Registers pair by name: the
   patch adds ``u_ring.counter_hold_tag[1:0]`` and
   ``u_ring.counter_hold_valid`` and changes the next state of
   ``u_ring.reply_data[7:0]`` and ``u_ring.reply_error`` alone. The plan
   then finds by function, among the nets of the ring node's cones, the
   holding register's load enable and its inverse (``_13084_``,
   ``_13077_``), the decoded high-byte read (``_12970_``), the core reset
   (``net1779``, of eight copies the nearest) and the inverted address bits
   1 and 2 (``net647``, ``net653``). It maps the new logic onto spares by
   their ``spare_NN_`` names and checks the edited netlist against the
   patched one at every register, macro input and output on 4,096 further
   vectors.
3. ``eco/eco2_edit.tcl`` reconnects the pins on the database and writes
   the edited DEF. No wire is removed there.
4. ``eco/eco2_wires.py`` cuts back the wires of each net that lost pins to
   what still joins the pins it keeps, writes a scratch DEF in which every
   wire is a fixed special shape, and has the router (``eco/eco2_route.tcl``)
   lay only the new connections, on M2 and M3. A branch ends on a tap, a
   pin of the scratch DEF alone that lies on the net's old wire, so no new
   wire lands on a crowded pin of an old one. The branches are spliced into
   the cut-back DEF, every changed net is checked to join all its pins, and
   a routing check (``eco/eco2_check.tcl``) reads the result. A fault
   between a new and a held wire cuts the held wires round it too, and the
   next round lays them anew.
5. ``eco/eco2_finish.tcl`` reads the spliced DEF, checks placement, routing
   and antennas, and writes the final database, DEF, netlist and
   parasitics.

Spares and what they do
-----------------------

``build/eco2/pnr/eco2_spares.csv`` lists the twelve spares with every pin,
and the hand-off's spare table marks them. The spare flops are
``DFFHQNx1`` with no reset pin, as every spare flop is, so the core reset
reaches the valid bit through an ``AOI21`` in front of D:
``D = !(!load & !valid | core_reset)``, which is the RTL's synchronous
clear with the reset winning over a load in the same cycle. The ring node
bench shows it: the first high-byte read after power-up and after every
core reset is answered with an error and data 0.

.. list-table::
   :header-rows: 1

   * - Spare
     - Function
     - Why this one
   * - ``spare_17_dff0``, ``spare_17_dff1``
     - tag bits 0 and 1
     - group 17 is the nearest to the holding register (6.9 um)
   * - ``spare_17_aoi22``, ``spare_17_oai22``
     - tag load muxes, from the load enable and its inverse and the inverted
       address bits
     - the group's two-way selects; the flops' QN is the tag's inverse, which
       both forms take directly
   * - ``spare_17_xnor2``, ``spare_13_xnor2``
     - tag bit compares
     - one ``XNOR2`` in each group
   * - ``spare_17_nand20``
     - the tag differs
     - beside the compares
   * - ``spare_13_dff0``
     - valid bit
     - group 13 is the nearest to the reply registers (11.9 um)
   * - ``spare_13_aoi21``
     - valid bit set by a load, cleared by the core reset
     - see above
   * - ``spare_13_oai21``
     - ``!(high_read & (!valid | tag_differs))``: the high-byte read is answered
     - one gate from the decoded high-byte read the netlist already has
   * - ``spare_13_nand20``, ``spare_13_nand21``
     - the existing error term OR the bad high-byte read
     - the error register's AND term takes them on its two data pins

The reply data bits need no gate. Each bit's D logic is an ``AO32`` (six
bits) or ``AO332`` (two) whose AND term repeats one input on two pins, the
issue stage or the read data. The plan moves one of the two to the
``spare_13_oai21`` output, which zeroes the term exactly when a high-byte
read is refused, so the data is 0 on the error.

Masks
-----

``make eco2-masks`` compares the ECO's GDS with release 1.4's, layer by
layer (``scripts/mask_diff.py``):

.. code-block:: text

   | M1 | 19/0 | 856423 | 0.0000 |
   | M2 | 20/0 | 618281 | 4.0064 |
   | V1 | 21/0 | 1908455 | 0.0350 |
   | V2 | 25/0 | 220711 | 0.0923 |
   | M3 | 30/0 | 451333 | 1.9026 |
   | V3 | 35/0 | 90424 | 0.0000 |
   | M4 | 40/0 | 194966 | 0.0000 |
   Changed: M2, M3, V1, V2
   Held: every other layer of the kit (105 layers and purposes)
   PASS

Four masks change, V1, M2, V2 and M3, against release 1.2's six (V1 to
M4). Release 1.2 destroyed the wires of each changed net and routed it
again whole on M2 to M4, so the 18 of its 85 changed nets with M4 segments
changed V3 and M4 as well. Here the old wires stay where they still serve,
the new connections use M2 and M3 only, and nothing on V3 or above is ever
cut: a branch that led up to a held layer keeps its stub. M1 keeps its
shapes, since the new V1 pads lie inside the cells' M1 pins. With M3 left
out of the allowed list the check fails as it should:
``FAIL M3 differs, but only V1, M2, V2 may change``.

The first try cut a V3 via of three nets where a fault cut their M3, which
the sign-off's frozen check caught (``layer/V3: 3 changes: net2197 (VIA34
gone ...)``). The cut now leaves every element above M3 and what it lands
on, and the check passes.

The reroute against release 1.2's
---------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (``record-1.2``)
     - Release 1.5 (``record-1.5``)
   * - Nets whose wiring changed
     - 85 existing nets and the new ones, each routed again whole
     - 39: 12 new, 27 existing (sign-off's ``nets_rerouted`` 37)
   * - Old wire elements of the existing nets
     - all removed and laid again
     - 222 of 513 cut, 291 kept as they were
   * - Layers routed
     - M2 to M4
     - M2 and M3
   * - Masks changed
     - V1, M2, V2, M3, V3, M4
     - V1, M2, V2, M3

Of the 27 existing nets, 15 lost or gained pins, the two tie nets of each
used group among them: their wires ran over the spare inputs that are now
cut from them, and they are joined again round those pins. The other 12
were cut only at faults of the first round: at six ``AO32`` and two
``AO332`` cells two neighbouring pins that shared one net now carry
different nets, and with the other tracks over them taken (for example
``_12988_`` and ``_13021_`` over ``_37091_``), both landings fell on one M2
track and broke the end-of-line rules (9 faults in round 1, 0 in round 2).
Seven two-pin nets were laid again whole: ``_35416_``, whose only load
moved, and six at those faults.

``doc/images/eco2_changed_nets.png`` (``make eco2-picture``) shows the 39
changed nets alone, old and new wires, over the ring node's core side
(x 42 to 68 um, y 76 to 90 um), with M1, V3 and every layer above hidden.

Timing of the ring node's paths
-------------------------------

``make eco2-ring-paths``, the flow's own extraction and timing, func mode
(the flow reads about 16% more capacitance than sign-off, so these are
pessimistic against it):

.. list-table:: Worst slack (ps), release 1.4 / ECO
   :header-rows: 1

   * - Registers
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - counters (64 bits)
     - 156.3 / 155.9
     - 478.0 / 477.9
     - 94.9 / 94.9
     - 38.5 / 38.5
   * - holding register (8)
     - 179.5 / 130.1
     - 475.5 / 451.2
     - 89.6 / 89.6
     - 36.4 / 36.4
   * - response (9)
     - 135.7 / 28.0
     - 460.4 / 419.1
     - 104.8 / 105.2
     - 43.3 / 43.0
   * - tag and valid bit (3 spares)
     - / 183.9
     - / 479.2
     - / 73.7
     - / 29.6

The holding register's load enable now also drives the tag muxes, 11 um
away, and the response path runs from the address register through the
compare in group 17 back to group 13 and the reply registers, about 18 um
of x1 spares in series. Sign-off reads that path at +62.6 ps, the worst of
the block (``runs/timing/record-1.5_setup_func_SS.txt``): the address bit
of ``u_ring.cfg_addr[2]``, three buffers of the release, ``spare_13_xnor2``,
``spare_17_nand20``, ``spare_13_oai21``, ``spare_13_nand21`` and the error
register's ``AO32``. Every other path keeps its release 1.4 figure but one:
``seg_ready`` into the segment queue's output gate reads +67.2 ps against
+68.2, because the register that the constraints take as the port budget's
reference (the one nearest the mean clock arrival) moved from
``u_packer.compact[228]`` to ``u_seg_queue.g_entry[2].data[56]``, 0.9 ps
later; the path itself did not change.

Sign-off
--------

Run ``record-1.5`` was the whole sign-off of the ECO layout with
``--record`` (``signoff run signoff/chitwan_ipk_eco2.toml -j 8 --record``,
24.1 minutes). Run ``eco2-1`` before it, the same without ``--record``,
passed the same 30 checks and failed only ``record``, which had no row.

.. code-block:: text

   PASS  frozen       21 of 21 items passed, 88 s
   PASS  slack        42 of 42 items passed, 118 s
   PASS  lvs          7 of 7 items passed, 141 s
   PASS  equiv        6 of 6 items passed, 350 s
   PASS  rtl          6 of 6 items passed, 988 s
   PASS  routing      6 of 6 items passed, 1149 s
   PASS  gatesim      24 of 24 items passed, 1415 s
   PASS  goals        6 of 6 items passed, 0 s
           note: nets_rerouted = 37, with no bound
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS chitwan_ipk-eco2: 30 passed; not applicable: antenna, levels, faults, record

``equiv`` proves the ECO netlist equal to the synthesized patched RTL at
all 290 outputs and 11,180 registers, and ``rtl`` to the patched RTL; the
three spare flops stand for the three new registers.

.. list-table:: Against release 1.4
   :header-rows: 1

   * - Figure
     - Release 1.4 (``record-1.4``)
     - Release 1.5 (``record-1.5``)
   * - setup func SS / TT / FF (ps)
     - +68.2 / +148.5 / +193.4
     - +62.6 / +148.5 / +193.4
   * - setup shift SS / TT / FF (ps)
     - +326.4 / +480.8 / +564.9
     - +326.4 / +480.8 / +564.9
   * - hold func and shift SS / TT / FF (ps)
     - +44.1 / +28.2 / +16.6
     - +44.1 / +28.2 / +16.6
   * - SRAM input hold at FF (own check)
     - +50.1
     - +50.1
   * - cells added, removed, moved
     -
     - 0, 0, 0
   * - nets rerouted
     -
     - 37
   * - spares used, left
     - 0, 1,080
     - 12, 1,068; every cell within 20.7 um of a group
   * - wire length (um)
     - 284,213
     - 284,471
   * - power, total and standard cells (mW)
     - 31.728, 13.233
     - 31.728, 13.233 (goal at most 15.03)
   * - power by class (mW): scan flops, clock buffers, spare flops, other
     - 6.277, 2.751, 0.194, 3.532
     - 6.277, 2.751, 0.193, 3.532
   * - IR drop, worst rail
     - 1.46%
     - 1.46%
   * - DRC, LVS, routing
     - clean
     - clean
   * - core_clk skew and insertion at SS (own check)
     - 39.3, 217.7 ps
     - 39.3, 217.7 ps

The workload reads the ring counters only a few times, so the new logic
adds no power that the table can show (``runs/power/record-1.5.rst``
against ``runs/power/record-1.4.rst``).

Checks and bench
----------------

``make eco2-checks`` passed on the ECO layout: clock trees, Gray buses
(spread at most 32.3 ps), SLVT share (3.91%), M7 bands, utilization and pin
sides, spare cells (12 used as the ECO's table lists, 1,068 unused and
tied), scan shift through the 16 chains of release 1.4 on the ECO netlist,
the four-state run of the patched bench and SRAM input hold. The spare
check failed as it should on the ECO's table without the row of
``spare_13_nand21`` (``tests/cases/eco2_spares_unlisted.csv``)::

   FAIL final check: spare spare_13_nand21/A is on neither tie net of its group
   FAIL final check: spare spare_13_nand21 drives eco2_error

That run also showed that the plan's table had left out the spare flops'
clock pins (``the table gives no net for CLK of used spare spare_13_dff0``);
the table now gives them.

The patched ring node bench checks every row of the settled table
(``make eco2-ring-bench``), and ``make eco2-ring-mutants`` kills all 29
copies: the four counter mutants and 25 register mutants
(``tests/cases/ring_register_mutants_eco2.json``). Two of release 1.4's
register mutants are equivalent once the tag is there (the core reset
clearing the byte, one register per counter) and were replaced by their
nearest live edits, ``hold_core_reset_copy`` and ``hold_each_valid``.
The top-level bench passes on the patched copy at 0.8 ns (record-1.5, 20
of 20) and at 0.88888 ns (``make eco2-bench-core889``).

Release run
-----------

Run ``release-1.5``: a clean clone of commit 1a55942 in its own folder,
with an empty build folder, an empty ``HOME`` and ``FLOW_HOME`` unset, ran
``make signoff SIGNOFF_ARGS=--release`` in 73.5 minutes. It rebuilt release
1.4 with its routed DEF byte for byte that of ``record-1.4`` (sha256 prefix
10a7d7ec47c65fc9), then the ECO with its DEF byte for byte that of
``record-1.5`` (2707715cbe76ee69, 9 faults in round 1, 0 in round 2):

.. code-block:: text

   SIGNOFF PASS chitwan_ipk: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS chitwan_ipk-eco2: 31 passed; not applicable: antenna, levels, faults
   ci: 12 passed, 0 failed

The twelve steps were both sign-offs, ``make checks``, the ring node bench
and mutants, ``make bench-core889`` and ``make equiv-gates`` for release
1.4, and ``make eco2-checks``, ``make eco2-masks``, the patched ring node
bench and mutants and ``make eco2-bench-core889`` (design and bench) for
release 1.5. ``make handoff handoff-compare`` on the same clone then wrote
both releases' views, release 1.5's spare table marking the 12 used cells
with their functions, and matched 32 of 32 arcs in each functional model
and 48 of 48 in each shift model of both releases at SS, TT and FF.

CI (``.ci/run`` on a clean clone of the same commit, empty ``HOME``, run
``ci-22``) passed 11 of 11 steps in 11.3 minutes, the ECO configuration's
lock, design and bench checks and the patched ring node bench among them.

Not checked
-----------

- The bench cannot see which wins, the core reset or a low-byte read, in
  the reset's first cycle, since the reset lasts at least two cycles and
  clears the valid bit in the second either way; the RTL's order is
  proved by ``equiv`` and ``rtl`` only.
- The ring path figures above are the flow's timing; the sign-off gives
  only the worst paths of each group in its reports.
