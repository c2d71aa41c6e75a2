Release 1.6: the drain flag after an overflow as a metal-only ECO
=================================================================

Release 1.6 mends the relock after an elastic-buffer overflow on the
release 1.5 layout with its spare cells. The release 1.4 sources stay as
they are, and ``make`` still rebuilds the release 1.4 and 1.5 DEFs byte for
byte (sha256 prefixes 10a7d7ec47c65fc9 and 2707715cbe76ee69). The change is
``eco/eco3_rtl.patch`` and ``eco/eco3_tb.patch``, which make applies after
release 1.5's patches to a copy under ``build/eco3/source``.

The fault
---------

A ``seg_ready`` stall that starts about 60 core cycles before a marker
slot's words reach the earliest lane leaves those markers waiting in all
four buffers. When the earliest lane then overflows, lock drops, and the
search pops each lane up to its first marker, which is that waiting
marker, ahead of the discarded words. The block locked on it at once and
read the following slots with the overflowed lane short of the words it had
lost, until two misses dropped lock a marker period later. The argument of
the specification's section Loss of lock held only while the block kept
reading in locked order.

The existing runs never showed it, because ``ready`` and ``overflow`` start
their long stalls 20 slots after a marker, when no marker waits in the
buffers. The new check ``stall_marker`` (run ``+test=reset_lane +seed=4
+then=stall_marker``) stalls ``seg_ready`` for 125 to 140 core cycles,
starting 52 to 68 core cycles before the marker reaches the earliest lane,
four times with 0 to 5 words of skew, and checks every segment, the relock
at the next marker and the lock-loss count. On the release 1.5 source it
fails at both periods (``make eco3-bench-before``)::

   BENCH FAIL at 38891.900 ns: segment does not match the expected stream:
   got chan 13 seq 0 sop 1 eop 1 end_off 31 short 0 top 0; ...

The mend
--------

Each lane gets a drain flag in the deskew:
``draining <= overflow | (draining & head_valid)``. While it is set, the
lane's marker counts for nothing, so the search pops its every word and
holds nothing, and the flag clears in the first cycle in which the lane
shows no head. The core's copy of the write pointer is past the lost words
when the overflow pulse arrives, so an empty head means that every word
written before them has gone. The swap keeps the raw marker. Locked slots
see no difference, because the pulse that sets the flag drops lock in the
same cycle. The flag needs no reset, since a read side in reset shows no
head.

The same patch mends the assertion ``write_pointer_steps`` of the lane
receive unit. It claimed that the core's copy of the Gray pointer moves at
most one step per core cycle, which holds only while the core clock is the
faster. In ``shift`` with the core clock at 4000.4 ps and the lanes at 4000
ps, and at a change between the modes, it failed although the crossing was
right. It now checks that the copy moves forward by no more than the write
pointer has. ``+test=recur +seed=9 +first=shift_clocks`` (60 us of
``shift`` from power-up) and ``+test=directed +seed=10 +then=mode_changes``
(six switches of all six clocks) show it: both fail on the release 1.5
source with ``[ProcAssertFail] concurrent assertion failed`` in
``ipk_lane_rx.sv`` and pass on release 1.6, at both periods.

The sign-off's bench allows twelve runs, so the three checks run as parts
of existing runs (``+first`` and ``+then``), each after a reset of every
domain.

How the ECO is built
--------------------

``make eco3`` runs the stages of release 1.5 (``runs/31_release_1_5_eco.rst``)
on the routed release 1.5 database, with its own plan:

1. Synthesis of the patched copy: 35,169 cells, the four flags among its
   11,184 registers.
2. ``eco/eco3_plan.py`` finds each lane's ``head_marker``, ``head_valid``
   and ``overflow`` registers by name and takes their inverted outputs. It
   maps the drain logic onto the two free spare groups nearest the head
   registers, two lanes to a group (groups 08 and 12, 3.3 to 10.2 um away).
   It then moves the loads of each head marker to the masked marker: it
   starts from every load in the marker's tree of buffers and inverters but
   the scan inputs, and puts back, a gate's pins together, whatever the
   simulation against the patched netlist on 2,048 random vectors shows
   must keep the raw marker: the head registers' own hold paths and lane
   0's swap term. The edited netlist equals the patched one at every
   register, macro input and output on 4,096 further vectors.
3. The edit, wiring, check and final stages of release 1.5, with the wires
   of any net over a pin that changes net cut as well
   (``--clear-moved-pins``), since the router found no access to
   ``_37595_/A2`` under ``net2213`` and a via of ``_10430_``. A net that
   reaches a macro is never cut: a cut at a fault had left an SRAM
   ``rd_data`` pin unreachable on M2 and M3. Round 1 left 4 faults, round
   2 none.

.. list-table::
   :header-rows: 1

   * - Spares
     - Function
   * - ``spare_08_dff0``, ``spare_08_dff1``, ``spare_12_dff0``,
       ``spare_12_dff1``
     - drain flags of lanes 0, 3, 1 and 2; QN is the flag's inverse
   * - ``spare_08_oai21``, ``spare_08_oai22``, ``spare_12_oai21``,
       ``spare_12_oai22``
     - next state ``!(!overflow & (!draining | !head_valid))``; the
       ``OAI22`` keeps B2 on its low tie
   * - ``spare_08_inv0``, ``spare_08_inv1``, ``spare_12_inv0``,
       ``spare_12_inv1``
     - the raw marker from the head register's QN
   * - ``spare_08_nand20``, ``spare_08_nand21``, ``spare_12_nand20``,
       ``spare_12_nand21``
     - the masked marker's inverse, which 16 of the 17 moved pins take
   * - ``spare_12_nor21``, ``spare_12_aoi22``
     - lane 2's masked marker itself, for two ``AND4`` that read it, one
       gate from the register, with the flag inverted by the ``AOI22``

The first plan moved the input of lane 2's old inverter onto a masked
marker made by a third spare gate, which put three spare stages on the
paths from the head markers and cut their flow setup slack at SS from
+129.3 to +32.3 ps. With the masked marker taken in one ``NOR2`` from the
register and repeaters moved only where their input takes the inverse, the
slack is +61.1 ps. A mask of the search terms alone (acquire and the
search's pops, not the locked miss) was tried and dropped: synthesis shares
the all-marker term between acquire and the miss, so no choice of pins
gives it, and the plan stopped with 115 compare points still differing.

Results
-------

``make eco3-paths``, the flow's own extraction and timing, func mode
(worst slack in ps, release 1.5 / release 1.6):

.. list-table::
   :header-rows: 1

   * - Registers
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - lock state (19)
     - 142.4 / 142.5
     - 459.0 / 459.0
     - 102.3 / 102.3
     - 41.6 / 41.7
   * - lane read side (113)
     - 120.9 / 73.9
     - 443.6 / 410.4
     - 85.2 / 90.1
     - 38.3 / 39.2
   * - calendar (3,960)
     - 74.3 / 74.3
     - 390.6 / 390.6
     - 77.1 / 77.1
     - 33.6 / 33.6
   * - drain flags (4 spares)
     - / 583.9
     - / 681.0
     - / 58.0
     - / 25.7
   * - paths from the head markers
     - 129.3 / 61.1
     -
     -
     - / 20.6 (hold FF)
     -

``make eco3-masks``: V1, M2, V2 and M3 differ from release 1.5's GDS, and
every other layer of the kit is held (105 layers and purposes). The
sign-off's frozen check holds 21 of 21 items against the release 1.5 DEF.
55 nets changed: by the prune report, 9 lost pins, 31 gained pins (the 18
new nets among them) and 31 had wires over a pin that gained a connection,
the two groups' tie nets among them. The sign-off counts 52 nets
rerouted. ``doc/images/eco3_changed_nets.png``
(``make eco3-picture``) shows them over the lanes' read side (x 30 to 56 um,
y 50 to 74 um).

Run ``eco3-1``, the whole sign-off with ``--record`` of the ECO layout,
passed 29 checks and failed one, ``gatesim``: the two runs with ``shift``
parts failed on the final netlist from every start, with ``ring_out_valid
is 1 (data d1) while no frame can be on its way``. In the netlist the scan
chains shift while ``scan_en`` is 1, so the node's outputs carry scan data,
which the RTL has no chains to show. The testbench's ring monitor now
stays quiet over the same time as the segment sink, from the first change
of mode until the next reset of every domain. Its figures went to
``runs/signoff.csv`` (``chitwan_ipk-eco3``) and are unchanged by the fix,
since the workload run and the layout are the same:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (``record-1.5``)
     - Release 1.6 (``eco3-1``)
   * - setup func SS / TT / FF (ps)
     - +62.6 / +148.5 / +193.4
     - +62.6 / +148.5 / +193.4
   * - hold func SS / TT / FF (ps)
     - +44.1 / +28.2 / +16.6
     - +44.1 / +28.2 / +16.6
   * - power, total and standard cells (mW)
     - 31.728, 13.233
     - 31.730, 13.234
   * - IR drop VDD
     - 1.46%
     - 1.46%
   * - synthesized cells, timed endpoints
     - 35,504, 46,802
     - 35,169, 46,810
   * - wire length (um)
     - 284,471
     - 284,631
   * - nets rerouted against the start
     - 37 (against release 1.4)
     - 52 (against release 1.5)

The worst setup path is still release 1.5's error path. Equivalence and the
RTL check proved all 290 outputs and 11,184 registers. Coverage is 98.8% of
lines and 98.6% of branches, and the mutants 30 of 30 and 20 of 20.

Not checked or left open
------------------------

- The bench's scoreboard accepts a lock at any marker after a lock loss,
  including one written before lost words, if nothing wrong is delivered
  before lock drops again; ``stall_marker`` checks the lock marker and the
  lock-loss count itself for that reason.
- In simulation a failed assertion is reported and the run goes on, so the
  project's own runners judge such a run by its exit status
  (``eco/bench_misses.py`` as well).
- In ``shift`` the sideband clock gates are open, so traffic through a
  change of mode is not judged; the checks resume after the reset of every
  domain that the specification asks for.
- ``stall_marker`` runs one seed in one host run, and ``mode_changes``
  detects the old assertion only for some clock phases at the switches
  (seed 10 of the host run fails at both periods). A clock edge that lands
  exactly on the switch instant is placed by floating-point rounding, so a
  seed's outcome can depend on the start time of the part. Both misses of
  the assertion show in RTL alone, since the netlist has no assertions.
- A part named in ``+first`` or ``+then`` with a malformed seed runs with
  seed 0 and no failure.

Release run
-----------

Run ``release-1.6``: a clean clone of commit 4984088 (tag ``v1.6``) with an
empty build folder, an empty ``HOME`` and ``FLOW_HOME`` unset, then ``make
signoff SIGNOFF_ARGS=--release`` and ``make handoff handoff-compare``.

- The DEFs of releases 1.4, 1.5 and 1.6 rebuilt byte for byte (sha256
  prefixes 10a7d7ec47c65fc9, 2707715cbe76ee69, 3e010a73e01c55e6).
- ``SIGNOFF PASS chitwan_ipk-eco3: 31 passed; not applicable: antenna,
  levels, faults``, with gatesim 24 of 24 and the record check 18 of 18
  against ``eco3-1``. Every figure equals ``eco3-1``'s.
- The other nine steps passed: ``make eco3-checks``, ``eco3-masks``,
  ``eco3-paths``, ``eco2-ring-bench``, ``eco2-ring-mutants``,
  ``eco3-bench-core889`` (design and bench at 0.88888 ns),
  ``eco3-bench-before``, ``eco3-drain-mutants`` and ``equiv-gates``; 58.5
  minutes in all.
- ``make handoff-compare`` matched 32 of 32 arcs in each functional model
  and 48 of 48 in each shift model, at SS, TT and FF, for releases 1.4, 1.5
  and 1.6.

Run ``ci-23``: ``.ci/run`` on a clean clone of commit 4984088 with an empty
``HOME`` passed 15 of 15 steps in 13.0 minutes, the release 1.6 source
checks, ``make eco3-bench-before`` and ``make eco3-drain-mutants`` among
them.

Run ``ci-24``: ``.ci/run`` on a clean clone of commit 44df632, which changes
documents alone after 9d233d5 (the lock after an overflow, and the release
1.5 fault told once in the specification), with an empty ``HOME`` passed 15
of 15 steps in 12.9 minutes. No layout or sign-off run was made for it.
