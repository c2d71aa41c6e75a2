Testbench at either core period
===============================

The top-level testbench used to fix the core period at 0.88888 ns, so it
could not simulate the 1.25 GHz speed grade. It now takes the period from
the ``+period_ns`` that the sign-off adds to every run, with 0.88888 ns
when the plusarg is absent. The twelve runs, their seeds and their checks
are the same, and ``design.json`` stays at 0.88888 ns for release 1.3.

What follows the period
-----------------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - At 0.88888 ns
     - At 0.8 ns
   * - ``core_clk``
     - 0.88888 ns
     - 0.8 ns
   * - latency limit, 11 core cycles and 3 lane cycles
     - 13.39 ns
     - 12.41 ns
   * - calendar sweep limit, latency limit and 300 core cycles
     - 280.0 ns
     - 252.4 ns
   * - window of the late lane resets, before a core edge
     - 0.05 to 0.25 ns of the core period
     - the same
   * - watchdog, 225,000 core cycles
     - 200.0 us
     - 180.0 us
   * - workload window (2,000 and then 38,000 core cycles)
     - 40,000 cycles
     - 40,000 cycles

The relock limit (4,000 ns) is lane time, since a lane locks on its
markers, and stays in ns. So do the reset pulse widths, which come from the
specification's 64 ns minimum, and the ring master, which runs on
``ring_clk`` alone. The scoreboard's margins also stay in ns: 40 ns for
segments cut by an event (12 ns in the lost-lock run), 120 ns for segments
still due at the end, and 1,000 ns for a flush outside the calendar run.
Each is at least three times the latency limit, and at 0.8 ns each is
about 10% looser when counted in core cycles. That is a weakness of this
change rather than a tightened check.

First run at 0.8 ns
-------------------

``make bench-core800 CORE800_CHECKS=design,bench`` (run ``core800-1``) on
the testbench with only the period changed failed one run:

.. code-block:: text

   FAIL  bench        19 of 20 items passed, 143 s
           fail run/test=overflow,seed=11: BENCH FAIL at 39936.300 ns:
           elastic buffer high-water mark 63, expected 64 to 64

The overflow run sets ``seg_ready`` low and then waited 40 core cycles,
on the comment that the segment queue is then full, before it reset the
lanes so that one of them runs eight words ahead and overflows while the
block stands still behind its marker. A monitor bound into the testbench
for this diagnosis, and not committed, printed the queue's count and the
lock state of both periods:

.. list-table::
   :header-rows: 1

   * - Period
     - Queue when the lanes are reset
     - After the relock
     - Mark of lane 2, first offset
   * - 0.88888 ns
     - 8 of 8, reached 4.4 ns before the reset
     - 8, so no slot can issue
     - 64
   * - 0.8 ns
     - 7 of 8, since 40 core cycles are 3.5 ns shorter
     - 7, a slot every few core cycles
     - 63

With one entry free, the credit logic lets a slot through whenever none is
in flight, and the slots after the lane reset pushed no segment, so the
block kept taking them. The leading lane's read pointer then moved while
the lane filled, the write side saw it a synchronizer late, and the lane
overflowed at a true fill of 63. That is the block working as designed:
the write side counts full against a delayed read pointer. The fault was
the wait, which counted core cycles for a queue that fills at the lane
rate, and which at 0.88888 ns had only 4.4 ns to spare. The wait now
counts 64 slots of lane time, about twice the 28 that eight segments
needed at 0.88888 ns. The check itself, a mark of exactly 64 at each of
the 16 overflows, is unchanged.

Results
-------

Runs ``tb-889`` and ``core800-2`` are the source checks of commit 766dd69
at each period: ``signoff run signoff/chitwan_ipk.toml --only
lock,design,bench,coverage,mutants -j 4 --out build/signoff/tb889full`` and
``make bench-core800`` (design, bench, coverage and mutants with ``-j 8``
on a copy of ``design.json`` whose ``core_clk`` is 0.8 ns).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tb-889``
     - ``core800-2``
   * - bench runs passed
     - 12 of 12
     - 12 of 12
   * - throughput, workload run
     - 212.30 Gb/s
     - 212.31 Gb/s
   * - throughput, 65-byte packets
     - 212.28 Gb/s
     - 212.28 Gb/s
   * - deskew run (workload): lock, overflow cycles, high-water mark
     - locked, 0, 51
     - locked, 0, 51
   * - overflow run: marks of exactly 64
     - 17 (16 leading-lane overflows and the long stall)
     - 17
   * - latency, slot arrival to ``seg_valid``
     - 9.20 to 12.42 ns (limit 13.39)
     - 8.41 to 11.20 ns (limit 12.41)
   * - RTL simulation of all runs (the sign-off's figure)
     - 26.2 s
     - 28.7 s
   * - lines, branches
     - 98.8%, 98.6%
     - 98.8%, 98.6%
   * - mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

Both stay inside the sign-off's 40 s for all runs together. The longest
run, ``workload``, ends at 113 us at 0.88888 ns and at 112 us at 0.8 ns,
well inside either watchdog. The default configuration's figures equal
those of ``record-1.3``. The design check found every clock applied at
its period in both runs (``core_clk 0.800000`` at 0.8 ns).

``make ci`` now runs the design and bench checks at 0.8 ns (about 4
minutes), and ``make signoff`` runs the whole set and ``make
equiv-gates``. Gate-level simulation at 0.8 ns was not run: the layout is
timed at 0.88888 ns, and the speed grade will close it at 0.8 ns first.
