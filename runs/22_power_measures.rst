Power measures of release 1.3
=============================

The power table of ``1.3-base`` (``runs/21_release_1_3_base.rst``) shows
where the 16.911 mW of standard-cell power goes. Three causes stand out.
Registers that hold data for only some cycles are clocked in every one:
the lane sideband array takes one write in 64 lane cycles, and the
packer's and state loop's wide registers load in every core cycle while
only about 74% carry a slot. The clock trees feed all those pins. And
hold repair put 2,530 buffers on the SRAM inputs and the lane inputs,
mostly in pairs and threes, whose data toggles at line rate.

We took one measure for each cause, tried two more on the tree and the
cell sizes, and dropped those. Each was judged by itself first: the tree
and the cell sizes after the clock tree stage with ``make pnr-clock-power``
and the flow's timing reports, the hold cells by their count at the clock
tree stage and after routing. The flow cannot weigh the workload's
activity before routing, because that activity comes from a gate-level
run of the whole workload, which the sign-off makes on the final netlist.
Every measure that was kept was then measured by the sign-off's power check
alone (``signoff run signoff/chitwan_ipk.toml --only power``), on the
whole ``+test=workload`` run at TT, as the release is.

Measures
--------

Standard-cell power is ``power_mw - macro_power_mw`` of the sign-off's
power check. Each row adds its measure to the row above it.

.. list-table::
   :header-rows: 1

   * - Run
     - Measure
     - Standard cells (mW)
     - Gain (mW)
     - Kept
   * - ``base-1.3``
     - the release 1.1 flow on the folded RTL (commit 2021316)
     - 16.911
     -
     -
   * - ``e2-power``
     - hold repair with the kit's delay cells ``HB1xp67`` to ``HB4xp67``
       (commit 1878d3a)
     - 16.349
     - 0.562
     - yes
   * - ``m3-power``
     - 75 clock gates in the RTL (commit af6b9bc), with the spare sites
       of commit acf5c07
     - 12.891
     - 3.458
     - yes
   * - ``e1-cts``
     - clock trees of ``BUFx4`` and ``BUFx6f`` only, without the larger
       buffers
     - not measured
     - -0.11 at the tree stage
     - no
   * - ``e3-cts``
     - ``repair_timing -recover_power 100`` after the tree, keeping 30 ps
       of setup
     - not measured
     - 2 um2 of cell area
     - no

``m3-power`` is 23.8% below ``base-1.3`` and meets the goal of 13.529 mW
by 0.638 mW.

Hold cells
~~~~~~~~~~

The flow ran setup and hold repair in one command, and hold repair took
``BUFx2`` and ``BUFx4``, because the platform's list of cells not to use
bars every ``xp`` cell and with it the kit's delay cells. 1,795 of the
2,473 buffers that the clock tree stage added served the 600 SRAM inputs,
which the macro views give 50 ps of hold and the flow 30 ps more, and 569
the lane and ring inputs (``make hold-buffers-cts`` on ``1.3-base``). The
repair now runs setup first, then hold with the four delay cells allowed,
and bars them again, so that setup repair never takes one. One delay cell
does the work of two or three buffers at a small input load. The hold cells
fell to 1,252 (451 ``HB4xp67``, 387 ``HB3xp67``, 323 ``HB1xp67``, 47
``HB2xp67`` and 44 buffers), their power from 0.812 to 0.226 mW, and the
flow's setup after routing rose from +81.8 to +99.7 ps. The hold margins
of the flow stayed at 15 ps, and the SRAM margin at 30 ps.

Clock gates
~~~~~~~~~~~

Every new gate is an ``ipk_clock_gate`` (an ``ICGx1`` cell) with its test
enable on ``scan_en``, so it is open in scan shift like the 26 gates
before it, and each enable comes from flops.

.. list-table::
   :header-rows: 1

   * - Registers
     - Gates
     - Enable
   * - ``u_laneN.sideband``, 1,600 flops
     - 16 a lane, one for each group of four entries
     - a write to the group
   * - ``u_packer.slot_data``, ``compact``
     - 1 each
     - the slot's valid bit in cycle 1 and 2
   * - ``u_packer.rotated_low``, ``rotated_high``
     - 1 each
     - valid in cycle 3 and not a flush, valid and an emit
   * - ``u_packer.residue_write``, ``seg_push_data`` and ``seg_push_desc``
     - 1 each
     - valid in cycle 4, a push
   * - ``u_state.residue``, ``previous_*``
     - 1 each
     - valid in cycle 3 without a forward from cycle 4, a state write
   * - ``u_state`` stage registers of cycles 2 to 4
     - 3
     - the slot's valid bit

Four entries to a sideband gate cost fewer toggling clock pins than eight,
because the gate's own clock pin draws about as much as two or three flops.
Each gated register is read only for a live slot that loaded it, and a
cancel ends every slot in flight at once, so no stale value is used. The
testbench, coverage (98.8% of lines, 98.6% of branches) and mutants (30 of
30 and 20 of 20) passed on the new RTL. Synthesis gave 35,176 cells for
36,118.

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - ``base-1.3``
     - ``m3-power``
   * - ``u_laneN.sideband``
     - 1.550
     - 0.145
   * - packer and state-loop groups above
     - 3.939
     - 2.809
   * - clock buffers
     - 3.061
     - 2.663
   * - clock gates
     - 0.013
     - 0.058
   * - scan flops, all
     - 8.953
     - 6.181
   * - other logic
     - 3.818
     - 3.456

The gates brought more tree: 698 clock buffers for 523, since every gated
branch has a tree of its own, but the buffers behind a gate toggle only when
it opens. The hold cells rose again from 1,252 to 1,683, on the same delay
cells: after routing 1,217 serve the SRAM inputs, 287 the lane and ring
inputs (one a port, where there were two buffers), 131 shift paths and 48
functional paths (``make hold-buffers-route``). The chains now step from
one clock branch to another 296 times, against 192 on ``1.3-base``, because
the stitch keeps the flops of each gate together and there are 75 more
gates.

Tried and dropped
~~~~~~~~~~~~~~~~~

``e1-cts`` built the trees from ``BUFx4`` and ``BUFx6f`` alone. The tree
builder then needed 594 buffers for 523, and the clock group at the tree
stage read 3.682 mW against 3.576 (``make pnr-clock-power``), so the smaller
cells lost what they should have saved.

``e3-cts`` let ``repair_timing -recover_power 100`` give back the setup
slack above 30 ps after the tree. It rebuilt 61 cones and changed the cell
area by 2 um2 (9,017 to 9,015 um2 after routing), while the setup after
routing fell from +99.7 to +76.0 ps. The cells are already at their
smallest sizes off the critical paths, so there was nothing to recover.

Leakage is 0.05 mW at TT, so threshold voltages were not worth a swap.
``u_laneN.word_in`` (0.46 mW) takes a new word in every lane cycle and was
left ungated. The calendar's ``seen``, the state loop's ``channel_valid``
and the ring counters (0.26 mW together) were left for a later change.
