Narrower exceptions and scan port budgets
=========================================

The last whole sign-off (run ``signoff-3``) counted 22 exceptions and
16,218 excepted endpoints of 46,658 timed, about a third. Its per-mode
record split them as 274 in ``func`` and 15,944 in ``shift``. In ``func``
the reset bounds already stopped at the 22 pins of the reset synchronizers,
because the timer does not carry a path through a flop's asynchronous clear
to its output. Nearly all of the count came from ``shift``. There the
bypass takes each reset pin to the data pin of every scan flop in its
domains, to 19 clock-gate enables of the calendar and to the four elastic
buffers' write enables, and the bounds written as ``-to [get_clocks ...]``
covered all 7,857 of them.

Those ends need no bound in ``shift``. The scan flops load ``scan_in``
while ``scan_en`` is 1, the gates are held open, and no chain reads the
macros. So each reset pin is now bounded only to its synchronizer stages
(commit 42e9059): the asynchronous clear of both stages in its own domain,
and the first stage in each other domain that it resets. The same 22
endpoints are covered in both modes. The specification and the
integration notes say that a chip-level capture mode would have to time
the bypass paths. The project's netlist timing check (``make syn-sta``) now
counts apart the ten ``shift`` ends that only the reset bypass reaches, as
it already did for ends behind open clock gates.

The other exceptions already ended only at the registers they are meant
for. Each Gray bus reaches its seven first stages, each one-bit
synchronizer its one stage, each sideband set the six or seven head
registers, the ring command 19 registers and the reply nine. One pattern
was too wide. ``u_laneN.overflow_toggle*`` also matched
``overflow_toggle_seen``, a ``core_clk`` register. In the first rebuilt
layout (``route-cons1``, from commit 642d7ed) the chain stitched that
register to lane 1's first stage, so that shift path lost its hold check
(run ``cons_timing1``, 552 endpoints). Commit cc8d9c9 leaves it out.

The configuration held every scan port to 177.8 ps in both modes. Each
mode and chain clock now has its own ``[[timing.port]]`` entry with the
SDC's figure (commit 642d7ed). The lane and ring chains come first, since
the first entry that matches binds. Brackets in a name are matched as
written, so ``scan_*1[1-4]]`` matched nothing (run ``early_cons1``, sdc
item ``unmatched``). The lane chains then got one entry each.

.. list-table::
   :header-rows: 1

   * - Mode
     - Excepted endpoints before (``signoff-3``)
     - After (``cons_timing2``)
   * - ``func``
     - 274
     - 274
   * - ``shift``
     - 15,944
     - 274
   * - Both, of 46,658 and 46,648 timed
     - 16,218
     - 548

Each count takes a bound's ends once for its ``set_max_delay`` and once for
its hold cut. The exception count stays at 22. The early sign-off of the
build of commit 67cfaba with the new constraints (run ``early_cons2``) also
gave 548, and its constrained check passed there in a whole-layout run too
(run ``constrained_try1``).

Run ``cons_timing2`` (``--only timing``) ran on layout ``route-cons2``,
rebuilt by ``make all views`` from commit cc8d9c9 (42,334 cells). Every
check passed: parasitics, electrical, slack, corners, clocks, constrained,
exceptions and sdc.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 488 s
   PASS  exceptions   3 of 3 items passed, 1123 s
   PASS  sdc          27 of 27 items passed, 1124 s
         pass unmatched: 0 tighter limits bind nothing
   figures: ... exceptions=22 excepted_endpoints=548 max_delays_ns=2.0935

.. list-table::
   :header-rows: 1

   * - Slack (ps), ``cons_timing2``
     - SS
     - TT
     - FF
   * - Setup, ``func``
     - +68.4
     - +197.4
     - +254.4
   * - Setup, ``shift``
     - +372.1
     - +546.1
     - +638.1
   * - Hold, both modes
     - +32.8
     - +15.7
     - +4.4

The worst hold in both modes runs from ``scan_in[0]`` to a scan input in
``u_state`` at FF, on no path that these commits touch. Run ``signoff-3``
had +110.2 ps of setup and +10.7 ps of hold (at a lane's macro input), on
the older layout of commit 6aebfbd. The flow's own figures move by tens of
picoseconds from one rebuild to the next. Setup on ``core_clk`` was
+37.3 ps in the build of commit 67cfaba, +36.3 ps in ``route-cons1`` and
+61.3 ps in ``route-cons2``, and hold at FF +12.6, +7.1 and +10.2 ps. The
crossings check passed on both rebuilt layouts (runs
``cons_crossings1`` and ``cons_crossings2``). ``make syn-sta``,
``checks-gray`` and ``checks-scan`` passed on ``route-cons2``.

Not run: the whole sign-off, and with it every check outside timing and
crossings. The build of commit 67cfaba was not timed by the sign-off with
the old constraints, so no slack before and after comes from one layout. The
``record`` check will see ``excepted_endpoints`` at 548 against 16,218 in
``runs/signoff.csv`` until the next whole run with ``--record`` writes it.
