Testbench check of the invalid calendar rows
============================================

The testbench loads a level-2 table in random order and writes the invalid
entry of each group last, with a channel that the group does not hold. A row
that wrongly takes writes meant for other rows of its group then ends up
invalid or with a foreign channel (the record of the testbench against the
surviving mutants, section Shadow rows of the calendar). The invalid row
itself escaped that check. Its own write comes last and restores
it, and while it stays invalid its channel is never read. In the
``reset_ring`` run, which loads all eight groups into both banks, that left
one row in 32 of every group and bank unchecked, at a place set by the
random calendar.

The check
---------

After the two loads and their swaps, ``reset_ring`` now rewrites each bank
once more. In every group the invalid row is written first, valid and with
the channel of the group's next valid row, and that next row is then written
invalid with the spare channel. The bank is swapped in and carries traffic,
three marker periods for the first bank and the rest of the run (about ten
periods) for the second. Each calendar of the run reads every row at least
once a marker period, and a slot of a running channel is empty only in a gap
after a packet, so every moved row carries data on its own channel. A moved
row that takes the following write ends up invalid or with the spare channel,
and the scoreboard sees its slot dropped or given to a foreign channel. The
run prints the rows it moved (run ``tb-bench``):

.. code-block:: text

   [72332.300 ns] invalid level-2 rows made valid, group:row>new invalid row: 0:18>19 1:31>0 2:23>24 3:11>12 4:25>26 5:30>31 6:24>25 7:5>6
   [78312.300 ns] invalid level-2 rows made valid, group:row>new invalid row: 0:20>21 1:18>19 2:20>21 3:29>30 4:13>14 5:0>1 6:23>24 7:16>17

The first line is bank 1 and the second bank 0. With the rows of the two
loads, every row of every group in both banks is now checked once as a valid
row followed by a write to another row of its group. The other eleven runs
are unchanged, and their logs in ``tb-bench-base`` and ``tb-bench`` differ
only in source line numbers and wall time.

Mutant copies
-------------

We made copies of the calendar RTL in the build folder, each with one
level-2 row whose write condition is stuck at 1 or inverted, the faults of
the sign-off's row mutants. We ran ``reset_ring`` on them in the simulator
with the testbench of commit bf3fa0c and with the new one. These runs and
the seed sweep below are run ``tb-rowmut`` (folder ``build/sim``), and the
copies are not committed. A run passes with a last line ``BENCH PASS`` and
fails on ``BENCH FAIL``.

.. list-table::
   :header-rows: 1

   * - Copy (``build/sim/``)
     - Row and fault
     - Testbench of bf3fa0c
     - New testbench
   * - ``m1_b1g1e31_valid_stuck1``
     - bank 1, group 1, entry 31, valid bit takes every write of the group
     - pass
     - fail at 72979 ns
   * - ``m2_b0g5e0_chan_stuck1``
     - bank 0, group 5, entry 0, channel takes every write of the group
     - pass
     - fail at 79011 ns
   * - ``m3_b1g3e11_chan_inv``
     - bank 1, group 3, entry 11, channel takes every write but its own
     - pass
     - fail at 73046 ns
   * - ``m4_b0g3e29_valid_stuck1``
     - bank 0, group 3, entry 29, valid bit takes every write of the group
     - pass
     - fail at 79292 ns
   * - ``m5_b0g7e16_valid_inv``
     - bank 0, group 7, entry 16, valid bit takes every write but its own
     - fail at 71291 ns
     - fail at 71291 ns

All five rows are invalid rows of the seed-6 calendars, the seed of the
sign-off's ``reset_ring``. The fifth fault was already caught, because such
a row never takes its own invalid write. The new testbench failed each of
the first four within 0.2 us of the line that reports the swap of the
mutated bank, which is printed 64 slots and a status read after the swap
itself:

.. code-block:: text

   BENCH FAIL at 72979.270 ns: segment does not match the expected stream: got chan 16 seq 56 sop 0 eop 0 end_off 0 short 0 top 0; ...

To see that the kill does not rest on the seed, we ran ``reset_ring`` with
seeds 21 to 24 on the real RTL (all four passed), took the rows that each
moved, and built 28 more copies in ``build/sim/sweep``: all 16 moved rows of
seed 21 and four of each other seed, over both banks and the three faults
that the old testbench missed. The old testbench passed all 28 and the new
one failed all 28, each within 0.4 us of the line that reports the swap of
the mutated bank, well inside the first marker period (1.23 us) on it.

Results
-------

``tb-bench-base`` is ``signoff run signoff/chitwan_ipk.toml --only bench -j
4`` on commit bf3fa0c, and ``release-1.0`` ran on commit 1f34ee1, whose RTL
and testbench are those of bf3fa0c. ``tb-bench`` is the same command on the
new testbench before it was committed, equal to commit d7bc3de but for one
comment. ``tb-mut`` is ``--only bench,coverage,mutants -j 4`` on commit
d7bc3de.

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit bf3fa0c
     - This change
   * - Bench runs passed
     - 12 of 12 (``tb-bench-base``)
     - 12 of 12 (``tb-bench``, ``tb-mut``)
   * - Throughput, workload / 65-byte packets
     - 212.30 / 212.28 Gb/s (``tb-bench-base``)
     - 212.30 / 212.28 Gb/s (``tb-mut``)
   * - Coverage, lines / branches
     - 98.8% / 98.6% (``release-1.0``)
     - 98.8% / 98.6%, 659 of 667 / 283 of 287 (``tb-mut``)
   * - Mutants, all / control
     - 30 of 30 / 20 of 20 (``release-1.0``)
     - 30 of 30 / 20 of 20 (``tb-mut``)
   * - ``reset_ring`` simulated time
     - 82 us (``tb-bench-base``)
     - 91 us (``tb-bench``)
   * - Wall time of the twelve runs in the sign-off's simulation
     - 16.6 s (``tb-bench-base``)
     - 17.5 s (``tb-bench``)

The draw of ``tb-mut`` held six level-2 row mutants, all caught: 25, 102
and 109 by ``reset_ring``, 19 by ``reset_lane``, 99 by ``markers`` and 105
by ``calendar``.

Weaknesses and what was not run
-------------------------------

The check is sure for a row that takes the writes of every other row of its
group, as the sign-off's mutants do, or of the row written after it. A row
that takes the writes of one other row only is caught when that row is
written after it, which the random order gives for some rows and not for
all. Only ``reset_ring`` loads every group of both banks, so the check
rests on that one run.

Not run with this testbench: the four-state run of ``make checks-x``
(``workload``, whose stimulus is unchanged) and the gate-level runs of the
sign-off.
