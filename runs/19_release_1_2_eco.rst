Release 1.2: saturating ring counters as a metal-only ECO
========================================================

The four ring counters must stop at 0xFFFF instead of wrapping, on all 256
instances, after masks. We made the change as a metal-only ECO on the
routed release 1.1 database with its spare cells. The release 1.1 RTL,
constraints, flow and testbench are unchanged, and ``make`` still rebuilds
the release 1.1 DEF byte for byte (sha256 prefix a6756c28793bef2c). The
RTL, model and testbench changes are patches in ``eco/`` that the build
applies to a copy under ``build/eco1/source``.

How the ECO is built
--------------------

``make eco1`` runs four stages, each on its own content stamp:

1. ``eco/eco1_plan.py`` reads the release netlist and DEF and the
   synthesized patched copy. It evaluates both netlists on 2,048 biased
   random vectors (a quarter of them nearly all ones) with the kit's cell
   functions, pairs registers by name, and finds the 64 counter bits as the
   only registers whose next state differs. For each counter it finds the
   register that gates the increment by testing every register of the
   support (``u_ring.counter_event[k]``), traces the event's paths into the
   incrementer, chooses gating points, maps the new logic onto spares by
   their names and places, and checks the edited netlist against the
   patched one again on two further sets of vectors.
2. ``eco/eco1_edit.tcl`` makes the edits on the release database: it clears
   dont_touch on the used spares only, cuts their inputs from the ties,
   connects them, moves the gated loads, and removes the wires of every
   changed net.
3. ``eco/hold_wires.py`` writes a scratch DEF in which every unchanged net
   is a special net of fixed rectangles and vias with its own geometry, so
   that the router cannot move it; ``eco/eco1_route.tcl`` routes the changed
   nets alone on M2 to M4, and their wiring is spliced back into the edited
   DEF.
4. ``eco/eco1_finish.tcl`` reads the spliced DEF (a DEF written from the
   release database reads back byte for byte), checks placement, routing
   and antennas, and writes the final database, DEF, netlist and
   parasitics with the timing reports.

Why the increment is gated at several points
--------------------------------------------

Synthesis merged each counter's event into its ripple incrementer: the event
enters the first stages, and every later stage carries "event and all lower
bits". Our first plan gated the event where it enters, with one detector of
all 16 bits. The detector is four levels of two-input spares, and it sat in
front of the whole ripple: run ``eco1-a`` missed setup by 154.1 ps on 11
counter bits (the flow's own timing at SS). The counters had 163 to 252 ps
of slack before.

The ECO therefore gates each incrementer at two or three points. At a point,
the all-ones term covers only the bits that the point does not already
need: the carry node after bit 8 needs bits 9 to 15 only. A point is either
a net whose loads move to a gated copy, or a side input of a carry cell, an
input that holds the cell's output without the event. A gated side input
makes the cell's output the gated carry, while the carry path keeps its own
wires and load. Points go where the detector arrives before the carry does,
by the release's own arrival and slack at every pin. A point that the
function does not need is dropped: a bit's next state is right once its own
carry-out is gated, so the bit-logic loads before a point mostly need
nothing. Each point's new gates take one spare group, the nearest to the
point and to its bits that has room, tightest point first, and terms built
for an earlier point are shared only within 15 um.

The runs that led there, all with the flow's timing at SS:

.. list-table::
   :header-rows: 1

   * - Run
     - Plan
     - Worst setup (ps)
     - Failing
     - Spares
   * - ``eco1-a``
     - the event gated where it enters, one 16-bit detector per counter
     - -154.1
     - 11
     - 51
   * - ``eco1-b``
     - a point on every carry node, timing by a stage-count estimate
     - -276.3
     - 28
     - 109
   * - ``eco1-c``
     - points chosen by the release's arrival and slack
     - -80.7
     - 7
     - 71
   * - ``eco1-d``
     - side inputs, unneeded points dropped, one spare group a tree
     - -14.5
     - 2
     - 84
   * - ``eco1-e``
     - as ``eco1-d``, terms shared within 15 um only
     - -7.4
     - 1
     - 106

Around ``eco1-d`` we also tried, each in a run of its own: larger margins
for the points, which gave more points (-33.8 to -383.7 ps); preferring side
inputs whose inverse the netlist has (-76.7 ps); repeating the register
outputs on spare buffers (-109.1 ps); handing spare groups out by an
estimated wire cost, or each counter's tightest point first (-40.1 to
-187.0 ps); no shared terms at all (-122.2 ps); trees that count terms
already built as free (-26.5 and -51.1 ps); and two groups for trees too
large for one (-21.7 and -27.0 ps). Each spread some tree over farther
groups, whose long wires on x1 cells cost more than the scheme gained. The
spare groups within 12 um of the counters hold 22 two-input cells, and the
counters need about 90.

Sign-off's timing reads the ECO paths better than the flow's: ``eco1-d``
gave +3.7 ps of setup slack in a whole sign-off run (29 checks passed; it
failed only ``rebuilt``, since ``make views`` had not run in that build, and
``record``, which had no row yet), and ``eco1-e`` gave +15.8 ps in
``signoff run --only slack``. We took ``eco1-e``.

What was mapped
---------------

``build/eco1/pnr/eco1_spares.csv`` lists every used spare with its pins; the
hand-off's spare table marks them. Per counter, from ``plan.rpt``:

.. list-table::
   :header-rows: 1

   * - Counter
     - Gating points
     - Reused from the netlist
   * - 0 (segments)
     - event into the low carry chain (all 16 bits); side input of the carry
       cell after bit 9 (bits 10 to 15); side input of the carry cell after
       bit 6 (bits 7 to 15)
     - the incrementer's NAND of bits 0 to 8
   * - 1 (lock losses)
     - event (all 16 bits); carry node after bit 7 (bits 8 to 15); side input
       at bit 8 (bits 9 to 15)
     - none
   * - 2 (overflow cycles)
     - event into the low chain (all 16 bits); carry node after bit 7 (bits
       8 to 15); side input at bit 8 (bits 9 to 15)
     - none
   * - 3 (rejected writes)
     - side input of the low chain's first stage (bits 1 to 15); carry node
       after bit 7 (bits 8 to 15); side input at bit 8 (bits 9 to 15)
     - none

The rejected-write flag reads ``counter_event[3]`` through cells that the
ECO does not touch: the plan moves only loads whose paths end at the
counter's own data pins.

The NOR terms built from AOI and OAI cells need a constant 1. A group's
inverter with its input left on the group's tie-low net gives it; the
group's TIEHI cell would serve as well, but its output is open in the
release, so the sign-off counted it as a cell added (8 in a frozen check of
an earlier plan).

Masks
-----

``make eco1-masks`` compares the ECO's GDS with release 1.1's, layer by
layer (``scripts/mask_diff.py``, run ``eco1-e``):

- Changed: V1, M2, V2, M3, V3 and M4.
- Unchanged: M1 and every base layer, V4 to V9, M5 to M9.

M1 keeps its shapes because the new V1 pads lie inside the cells' M1 pins;
the sign-off's frozen check counts the new VIA12 as M1 changes, so its
``layers`` list starts at V4. M4 and V3 change because every changed net
is routed again whole, and 18 of the 85 existing nets that change had M4
segments: three of the event nets, which lose loads, and 14 counter outputs
that gain one. Holding M4 would need the old wires of a net cut back to
its remaining pins, and a new load joined to the old wires, neither of
which the router does on its own.
The check fails when a layer outside V1 to M4 differs; with M4 left out of
the allowed list it reported ``FAIL M4 differs, but only V1, M2, V2, M3, V3
may change``.

Checks
------

``make eco1-checks`` passed on the ECO layout: clock trees (34.0 ps of skew
on core_clk at SS), Gray buses (spread at most 21.1 ps), SLVT share (2.17%),
M7 bands, utilization (49.30% routed) and pin sides, spare cells (106 used
as the ECO's table lists, 914 unused and tied), scan shift through the 16
chains of release 1.1 on the ECO netlist, the four-state run of the patched
bench, and SRAM input hold (at least 40.2 ps at FF beyond the views' hold).

The spare check failed as it should on the ECO's table without the row of
``spare_18_nor20`` (``tests/cases/eco1_spares_unlisted.csv``)::

   FAIL final check: spare spare_18_nor20 drives eco1_counter_3_ones14
   FAIL final check: spare spare_18_nor20/A is not on its group's tie net
   FAIL final check: spare spare_18_nor20/B is not on its group's tie net
   Spare cells used by an ECO: 83, unused: 937

Bench
-----

The patched testbench runs the workload until 2,000 segments past 65,535
and checks counter 0 every 2,000 core cycles against the count since reset
stopped at 0xFFFF, a read of both bytes through the holding register at the
limit, and a rejected write that sets the flag and counts once.

Counters 1 to 3 cannot reach 0xFFFF within a run's time:

- Counter 1 counts losses of lock, each after a lock of at least one marker
  period (1.23 us): 81 ms of simulated time, about 45 minutes.
- Counter 2 counts core cycles with an elastic-buffer overflow. A long
  ``seg_ready`` stall gives about 7.7 a microsecond, because an overflow
  drops lock and the buffers drain until the next lock: 8.5 ms, about 280 s.
- Counter 3 counts rejected writes, 112 ns each through the bench's ring
  master: 7.3 ms, about 245 s.

For those three the sign-off's ``equiv`` and ``rtl`` checks prove the ECO
netlist equal to the patched RTL, whose loop gives all four counters the
same condition; that they meet the specification rests on that loop and on
the counter 0 runs. The flag while counter 3 stands at 0xFFFF and a core
reset of a saturated counter are not simulated.

``make eco1-mutants`` builds a copy of the patched RTL in which counter 0
wraps again and runs the workload run on it beside an unchanged copy: the
copy passed and the mutant failed with ``segment counter 1517, the testbench
took 67033 to 67203 segments since the core reset``.

Before and after
----------------

Figures of release 1.1 from run ``release-1.1``, of the ECO from run
``record-1.2`` (sign-off) and the ECO's own stages and checks. The counter
paths are the flow's own timing of the 16 data pins of each counter, setup
at SS and hold at FF, extracted (``eco/eco1_counter_paths.tcl``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2 (ECO)
   * - Setup, func SS (sign-off)
     - +95.3 ps
     - +15.8 ps
   * - Hold, FF (sign-off)
     - +4.1 ps
     - +4.5 ps
   * - Counter 0 setup / hold (flow)
     - +251.7 / +45.8 ps
     - +18.4 / +45.9 ps
   * - Counter 1 setup / hold (flow)
     - +192.5 / +44.6 ps
     - -7.4 / +60.2 ps
   * - Counter 2 setup / hold (flow)
     - +163.3 / +43.0 ps
     - +16.6 / +60.3 ps
   * - Counter 3 setup / hold (flow)
     - +165.4 / +46.3 ps
     - +9.7 / +53.4 ps
   * - Nets rerouted (sign-off)
     - 
     - 191
   * - Spares used / left
     - 0 / 1,020
     - 106 / 914
   * - New wire of the changed nets
     - 
     - 3,868 um, 3,349 vias
   * - Wire length (sign-off)
     - 283,600 um
     - 287,147 um
   * - Power (sign-off, TT, workload run)
     - 32.47 mW
     - 33.45 mW
   * - DRC, LVS, routing (sign-off)
     - clean
     - clean
   * - Cells added, removed, moved
     - 
     - 0, 0, 0

The flow's timing reads counter 1's bit 6 at -7.4 ps, while the sign-off
reads every path met. The power differs mostly because the patched
workload run is twice as long, so its activity differs.

Open
----

- M4 and V3 change (see Masks).
- The timing margin of the counters' lower bits is thin: the sign-off's
  worst setup is on them.
- Counters 1 to 3 are not simulated at 0xFFFF (see Bench).

Sign-off
--------

Run ``record-1.2`` is the whole sign-off of ``signoff/chitwan_ipk_eco1.toml``
with ``--record``, which wrote the configuration's first rows into
``runs/signoff.csv``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 191 s
   PASS  frozen       19 of 19 items passed, 201 s
   PASS  slack        42 of 42 items passed, 285 s
   PASS  lvs          7 of 7 items passed, 339 s
   PASS  routing      6 of 6 items passed, 1183 s
   PASS  rtl          6 of 6 items passed, 1339 s
   PASS  bench        20 of 20 items passed, 1362 s
   PASS  coverage     3 of 3 items passed, 1419 s
   PASS  drc          3 of 3 items passed, 1814 s
   PASS  gatesim      24 of 24 items passed, 1931 s
   PASS  mutants      2 of 2 items passed, 2138 s
   PASS  goals        5 of 5 items passed, 0 s
           note: nets_rerouted = 191, with no bound
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_throughput_gbps=212.3 bench_throughput65_gbps=212.28 synth_cells=36118 die_area_um2=19581 core_area_um2=18366 cell_area_um2=7087 wire_length_um=2.8715e+05 power_mw=33.454 period_ns=0.88888 setup_slack_ns=0.015753 hold_slack_ns=0.004477 timed_endpoints=46648 exceptions=22 excepted_endpoints=548 max_delays_ns=2.0935
   SIGNOFF PASS chitwan_ipk_eco1: 30 passed; not applicable: antenna, levels, faults, record

The frozen check held ports, pins, pin order, outline, placement, base
layers, clock trees and every layer from V4 up to the rebuilt release 1.1
DEF. The worst setup, +15.8 ps at SS, and the worst hold, +4.5 ps at FF,
are the sign-off's. Shift mode has +387.6 ps of setup at SS.
