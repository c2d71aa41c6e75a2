Clock-gate equivalence with the ungated RTL
===========================================

Release 1.3 put 75 clock gates into the RTL (commit af6b9bc): 16 on the
sideband array of each lane, six on the packer's wide registers and five on
the state loop's stage, residue and previous-write registers. The gated RTL
had been proved equal to its own netlists, but not to the ungated RTL of
release 1.2 (``rtl/`` at commit 17625f5) at the block's outputs. An earlier
run, not in the runs table, compared the ungated reference of the whole
block with the gated synthesized netlist, letting the ungated side power up
in whatever state served, with a budget of 600 s. It stopped after 499 s
with a difference at ``u_state.u_ram_info.u_ram.wr_data[12]`` in frame 10
and 46,228 compare points undecided. A gated register keeps a stale value in the cycles it
skips, and that run compared the state memories at every pin in every cycle.

This run proves the same change unit by unit, each unit from reset and
without a bound. The stale memory pins are compared only where the memory
reads them.

Formulation
-----------

Between the two releases only ``ipk_lane_rx.sv``, ``ipk_chan_state.sv``,
``ipk_packer.sv`` and the top changed, and every change to the top lies in
the wiring between the state loop and the packer. We therefore proved three
units, each with both versions driven by the same inputs.

.. list-table::
   :header-rows: 1

   * - Unit
     - Golden
     - Candidate
     - Compared in every cycle
     - Proved by
   * - each lane, ``LANE`` 0 to 3
     - ``ipk_lane_rx`` of 17625f5
     - ``ipk_lane_rx`` of the gated RTL
     - every port, and the elastic-buffer memory as a box at its pins
     - the equivalence checker
   * - segment queue
     - the queue fed as the block feeds it
     - the queue fed ``push_data`` and ``push_desc`` only under ``push``
     - every port, ``seg_data`` only under ``seg_valid``
     - the equivalence checker
   * - state loop and packer
     - the section of the top of 17625f5
     - the same section of the gated top
     - ``seg_push``, ``seg_push_data`` and ``seg_push_desc`` under
       ``seg_push``, and every pin of the five state memories, address and
       data only under their enable
     - a miter in Yosys, proved by ABC's ``pdr`` through SymbiYosys

For the lanes and the queue, synthesis builds a netlist of the candidate,
and the checker proves it equal to the golden RTL (job ``claim``) and to the
candidate RTL (job ``link``). In both jobs the designs start from the
reset, from any power-up of either, and their registers need not pair one
to one, so the two RTL versions are equal after the reset. The lanes
start with ``rx_rst_n``, ``core_rst_n`` and ``core_reset`` asserted
together, and the checker's pass line for them counts no tick of either
clock during the reset. The queue gets two cycles of ``reset``.

The queue is the same in both releases. It reads the push data only with a
push, with one exception: in reset its output register loads
``push_data``, and ``seg_data`` keeps that word until the first segment,
while ``seg_valid`` is 0. The ungated packer loads its push register in
every cycle and the gated one only on a push, so ``seg_data`` can differ in
those cycles. The queue unit shows that the queue's outputs do not depend
on the push data without a push, once ``seg_data`` is compared only under
``seg_valid``.

The state loop and packer are cut from each version's top, from the state
loop comment to the segment queue, so each unit has its own version's
wiring. In both versions ``ipk_state_ram`` is replaced by a copy that holds
``wr_addr`` and ``wr_data`` at 0 while ``wr_en`` is low, and ``rd_addr``
while ``rd_en`` is low. This changes nothing that the memory does, because
its model writes only under ``wr_en`` and loads ``rd_data`` only under
``rd_en``. The memories are then cut out. Their read data become inputs
that both versions share, and their masked pins are compared in every
cycle, so by induction over the cycles both versions' memories hold the
same words. The kit's clock gate is read as the enable of the flops behind
it, because its latch holds ``ENA | SE`` from before the rising edge. The
miter forces ``core_reset`` for two cycles, holds ``scan_en`` at 0, and
then asks every compared signal to agree in every cycle, from any power-up
of either version. In run ``equiv-gates-1`` it had 17 shared inputs, 28
compared outputs and, as an AIG, 4,741 latches and 73,973 AND gates.

The pipeline is 7 cycles deep (cycles 0 to 6), but the proof needs no
depth, since ``pdr`` found an inductive invariant.

Budget
------

The attempt had a budget of two hours of solver time in all, at most four
threads a run and at most two runs at a time. Each job of the equivalence
checker had 600 s and the unbounded proof 1,800 s. It used about 57
minutes.

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
     - Time
   * - ``gates-eq-core``
     - the checker on the state loop, packer and queue as one unit, memory
       pins masked, both designs from the reset, 4 threads
     - no answer within the budget: no relation found between the gated and
       ungated registers, 984 registers without a partner, and no run that
       makes the outputs differ
     - 563 s
   * - ``gates-eq-pipe``
     - the checker on the state loop and packer as in the target
     - no answer within the budget, the same
     - 554 s
   * - ``gates-dprove``
     - ABC's ``dprove`` on the miter
     - undecided
     - 137 s
   * - ``gates-pdr-0``
     - ABC's ``pdr`` on the miter, in a scratch folder
     - proved
     - 602 s
   * - ``equiv-gates-0``
     - each target of ``make equiv-gates`` before it was committed
     - all passed
     - 792 s
   * - ``equiv-gates-1``
     - ``make equiv-gates`` on the files that main holds as commit 07f7213
     - all passed
     - 589 s
   * - ``equiv-gates-2``
     - ``make equiv-gates`` on main at commit 766dd69
     - all passed
     - about 10 min

Runs ``gates-eq-core``, ``gates-eq-pipe`` and ``gates-dprove`` used
scratch wrappers that are the same as the committed test inputs, and
another 60 s went to asking the checker what stayed open in
``gates-eq-pipe``.

Result
------

``make equiv-gates`` on main at commit 766dd69 with an empty
``build/gates`` ran every step to its end (run ``equiv-gates-2``). Run
``equiv-gates-1`` had given the same verdicts on the same files before they
were committed on main, in 9 min 49 s. The summary of ``equiv-gates-2``,
``build/gates/summary.rpt``:

.. code-block:: text

   # Clock-gate equivalence at 766dd69
   lane0 claim: equal after 13 s (exit 0)
   lane0 link: equal after 2 s (exit 0)
   lane1 claim: equal after 12 s (exit 0)
   lane1 link: equal after 1 s (exit 0)
   lane2 claim: equal after 11 s (exit 0)
   lane2 link: equal after 2 s (exit 0)
   lane3 claim: equal after 12 s (exit 0)
   lane3 link: equal after 2 s (exit 0)
   queue claim: equal after 22 s (exit 0)
   queue link: equal after 2 s (exit 0)
   pipe prove: PASS after 416 s, unbounded from reset
   control mutant: fails as it must after 3 s, bounded to 12 cycles
   control pins: fails as it must after 2 s, bounded to 12 cycles

The two controls show that the miter can fail. In ``control mutant`` the
cycle-4 stage gate opens on ``valid4`` instead of ``valid3``, and the
bounded run finds other write addresses and data at the state memories at
step 6. In ``control pins`` both versions keep the unmasked
``ipk_state_ram``, and ``wr_addr`` and ``rd_addr`` differ at step 2, the
first compared cycle. That is the kind of difference that stopped the
earlier run.

.. list-table::
   :header-rows: 1

   * - Formulation
     - Result
     - Run
   * - whole block, memories compared at every pin, the ungated side
       powering up as it served
     - a difference at a memory pin, 46,228 points undecided
     - the earlier run
   * - three units, memory pins under their enables, both sides from the
       reset
     - every unit proved, without a bound
     - ``equiv-gates-1``

What is proved
--------------

From the three units and the unchanged rest of the block (deskew, calendar,
ring node, synchronizers and both kinds of memory), with all six resets
asserted together at the start and ``scan_en`` and ``test_mode`` held at 0,
every output of the gated block equals that of the ungated block in every
cycle after the reset, except ``seg_data`` while ``seg_valid`` is 0. The
state memories receive the same writes and reads under their enables. This
composition follows from the unit boundaries and the changed files, and was
not run as one proof of the whole block.

What is not proved
------------------

- ``seg_data`` while ``seg_valid`` is 0 after a reset. It can differ, as
  described above, and the interface defines it only with ``seg_valid``.
  We did not run a case that shows the difference.
- Writes into the state memories during the two forced reset cycles, in
  which ``valid5`` still holds its power-up value in each version.
- The memories themselves: the proof rests on their models ignoring
  address and data while the enable is low.
- The clock gates' timing: the proof reads each gate as an enable, so
  glitches and the enable's setup to the gate are left to the timing
  checks. With two clocks the lane jobs do not judge glitches or crossings.
- Shift mode, and a reset of one domain alone. Both are also outside the
  project's regular equivalence check.
- The layout's netlist. The units' netlists here are synthesized for the
  proof. The layout's netlist is proved equal to the gated RTL by ``make
  equiv``.

The target takes under 10 minutes, most of it in the single-threaded
``pdr`` run, so it is cheap enough for CI, but it is not part of ``make
ci``.
