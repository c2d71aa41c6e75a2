RTL comparison of the calendar rows
===================================

The sign-off's register-by-register comparison of the final netlist with
the RTL failed in run ``signoff-1``, and the pass of ``signoff-3`` rested on
an entry that took the whole calendar out of it (``[[retimed]]`` with
``u_calendar.*``). Nothing in the calendar is retimed, so we removed the
entry and looked for the cause.

Failing lines
-------------

Run ``rtl-noretimed``, ``signoff run --only rtl`` on the layout rebuilt from
commit 67cfaba (the RTL of the freeze, ef381f6), without the entry:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 867 s
           fail registers: 516 of 11177 registers' next states differ from the RTL:
           u_calendar.buffer[0][6], u_calendar.buffer[1][6], u_calendar.buffer[2][6],
           u_calendar.buffer[3][6], u_calendar.g_bank[0].g_group[0].valid_row[0] and 511 more

The 516 points are the 512 level-2 valid bits (two banks, eight groups, 32
entries) and the valid bit of each of the four lookup buffer entries, which
read them. The level-1 rows and the channel rows, which sit behind the same
clock gates, were proved.

Diagnosis
---------

We traced one failing register, ``g_bank[0].g_group[0].valid_row[0]``,
through the routed netlist by hand. Its data input is
``reset ? 0 : (write_entry == 0 ? cfg_data[6] : valid_row[0])`` and its
clock gate opens on ``reset`` or a ring write to group 0 of bank 0, both as
the RTL has them. So the difference lay in how the two sides are read, not
in the gates.

The same run on three earlier netlists isolated the step:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Result
     - Run
   * - synthesized, before scan and layout
     - 516 differ
     - ``rtlexp-syn``
   * - placed, with scan flops and chains
     - 516 differ
     - ``rtlexp-place``
   * - routed
     - 516 differ
     - ``rtl-noretimed``

Synthesis and the later stages are therefore not the cause. We then
synthesized the calendar on its own and compared it alone, in a scratch
folder outside the repository. The failure stayed with the reset removed
from the gate's enable, so neither the kit clock-gate cell nor the reset in
its enable is the cause. It went away when the valid bits were declared as a
packed vector (``logic [CAL_L2_DEPTH-1:0] valid_row``) in place of an
unpacked array of single bits (``logic valid_row [CAL_L2_DEPTH]``), with the
same statements writing them. The two declarations mean the same thing, and
our simulations, the gate-level runs and the equivalence check of the
placed netlist all agree with the synthesized netlist, so the sign-off's
reading of the unpacked single-bit array, cleared in a loop, is what paired
or modelled those registers differently. We did not look further into the
sign-off's reader.

Fix
---

The valid bits of each level-2 row are now a packed vector, and a generate
loop drives the table view of them (``rtl/ipk_calendar.sv``). This is the
only RTL change after the freeze, it changes no behaviour, and register
names stay as they were. ``[[retimed]]`` is gone from the sign-off
configuration.

Result
------

.. list-table::
   :header-rows: 1

   * - Case
     - Before
     - After
     - Runs
   * - calendar alone
     - 516 of 3,960 differ
     - 5 of 5 items passed
     - ``calendar-unpacked``, ``calendar-packed``
   * - whole block
     - 516 of 11,177 differ, 14 more undecided
     - 6 of 6 items passed in 181 s, no point left unproved
     - ``rtl-noretimed``, ``rtl-packed``

Run ``rtl-packed`` is ``signoff run --only rtl`` on the layout rebuilt from
the fixed RTL (the floorplan then also had the fixed pin order, which does
not touch the netlist's logic). Its ``points.txt`` is empty: the undecided
bits of the lookup buffer and the state unit's length pipeline in
``rtl-noretimed`` were proved as well once the valid bits were read the same
way on both sides.
