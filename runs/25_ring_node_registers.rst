Ring node registers: holding register, read-only writes and core-reset errors
=============================================================================

Four behaviours of the ring node's counter registers were left open by the
interface notes, and the unit testbench checked only part of them. We read
them from ``rtl/ipk_ring_node.sv``, which is unchanged, settled them in the
interface notes (section Registers), and extended
``tb/ipk_ring_node_tb.sv`` and the mutant set of ``make ring-mutants`` to
hold the block to them.

What the RTL does
-----------------

``counter_high_hold`` is one 8-bit register. It is loaded in the issue
stage of a read of ``0x210``, ``0x212``, ``0x214`` or ``0x216``, from the
same counter value that gives the low byte, and a read of ``0x211``,
``0x213``, ``0x215`` or ``0x217`` returns it, whatever counter the address
names. Its
always block has no reset term, so neither ``core_reset`` nor the ring
reset seen by the core (``ring_down``) clears it, and it is unknown from
power-up until the first low-byte read.

The ring side sees ``core_rst_n`` through a two-stage synchronizer on
``ring_clk``. While that is low, a request to execute is answered at once
with ``reply_bad`` set and ``reply_payload`` 0, and a command still pending
is abandoned with the same values. Byte 3 of a response is the command's
data for a write and ``reply_payload`` for a read, so a read answers 0 and
a write echoes its byte. The core side's decode, issue, acknowledge and
``counter_event`` registers are held in reset, so none of these requests is
counted or loads the holding register.

``write_rejected`` is set for every write that is neither a table nor a
control write, which takes in ``0x210`` to ``0x219``. Such a write gets an
error response, ``counter_event[3]`` rises with the acknowledge, and counter
3 (stopping at 0xFFFF) and the rejected-write flag change one core cycle
later, well before the acknowledge has passed the ring side's synchronizer.
Nothing writes the counters or the holding register.

Of these, the holding register is wrong for software: an interleaved pair of
counter reads returns a byte of another counter with no error. The notes
now give the read order, a table of what a high-byte read returns, and a
planned change for the 1.25 GHz speed grade (a counter tag and a valid bit
cleared by the core reset, with an error on a mismatched high-byte read).
The error data and the rejected writes stay as they are.

Testbench and mutants
---------------------

The testbench now writes each of ``0x210`` to ``0x219`` once with counter 3
at 0xFFFF and once below it. Before each write it clears the flag, and after
it reads the status and all four counters, so each write must answer with
an error, set the flag, raise counter 3 by exactly one (or leave it at
0xFFFF) and leave the other counters as they were. Below the limit the
counters stand at 0x0412, 0x0334, 0x0256 and 0x0178 before the checks, four
different high bytes, and the testbench reads the low byte of each counter
followed by the high byte of each of the four. A low-byte read is then
followed by reads of the status, ``0x218``, ``0x219`` and an unmapped
address and by rejected writes to the other counters' low bytes, and all
four high-byte addresses must still return the held byte. The same must
hold across a ring reset, after which the counters must also be unchanged.

At the core reset the pin now falls in the ring cycle of the last byte of a
read of ``0x210``, which the node abandons, and three reads and two writes
follow while the node sees the core in reset. Every read must answer with an
error and data 0 and every write with an error and its own byte. After the
reset, the four high-byte addresses are read before any low byte and must
return 0xFF, the byte held from before the reset.

``make ring-mutants`` now runs the four counter mutants and the eleven edits
of ``tests/cases/ring_register_mutants.json``, four copies at a time, and
keeps its report format. ``RING_MUTANTS=FILE`` still runs one file alone.

Runs
----

Run ``ring-regs-base`` is ``make ring-bench`` and ``make ring-mutants`` on
commit fab8aef. Run ``ring-regs-old`` is ``make ring-mutants
RING_BENCH_TB=build/bench_before/ipk_ring_node_tb.sv
RING_MUTANTS_DIR=build/ring_mutants_before`` on commit 08de91a, with the
testbench of fab8aef (``git show fab8aef:tb/ipk_ring_node_tb.sv``). Run
``ring-regs`` is ``make ring-bench``, ``make ring-mutants`` and ``make
ring-mutants RING_MUTANTS=tests/cases/ring_mutant_unchanged.json
RING_MUTANTS_DIR=build/ring_mutants_unchanged`` on commit 08de91a. The
simulator ran on one thread per copy, at most four copies at once. Run
``ring-regs-main`` repeated ``make ring-bench`` and ``make ring-mutants`` on
commit 99ba176 and gave the same verdicts and failure lines. The first
three runs were made on the same files before they were committed on main
as 08de91a.

``make ring-bench`` in ``ring-regs``:

.. code-block:: text

   tb/ipk_ring_node_tb.sv on the RTL in rtl/, exit 0 after 2.0 s
   [7599720.000 ns] rejected-write flag checked with counter 3 at 0xffff
   [7612040.000 ns] writes to 0x210 to 0x219 rejected at the limit, counter 3 now 0xffff
   [7651004.000 ns] the holding register kept 0xff across the core reset, and every counter read 0 and counted from 0
   [7667732.000 ns] one holding register serves all four counters and keeps its byte across a ring reset
   [7680052.000 ns] writes to 0x210 to 0x219 rejected below the limit, counter 3 now 0x0185
   [7680052.000 ns] 66976 ring accesses, responses at most 8 ring cycles after their requests
   BENCH PASS
   PASS

``make ring-mutants`` in ``ring-regs`` (the four counter rows as before):

.. code-block:: text

   Copy              Edit                                                            Result  Seconds  First failure or result
   original          unchanged RTL                                                   ok      1.0      BENCH PASS
   hold_core_reset   the core reset clears the holding register                      killed  0.9      BENCH FAIL at 7612984.000 ns: high byte of counter 0 after the core reset reads 0x00, expected the held 0xff
   hold_ring_reset   the ring reset clears the holding register                      killed  1.0      BENCH FAIL at 7666724.000 ns: high byte of counter 0 after a ring reset reads 0x00, expected the held 0x02
   hold_each         one holding register for each counter                           killed  1.2      BENCH FAIL at 7661796.000 ns: high byte of counter 1 after the low byte of counter 0 reads 0x03, expected the held 0x04
   hold_write        a write to a low-byte address loads the holding register        killed  1.0      BENCH FAIL at 7666052.000 ns: high byte of counter 3 after other reads and writes reads 0x01, expected the held 0x04
   error_abandoned   a read cut short by the core reset returns the last reply data  killed  1.5      BENCH FAIL at 7612264.000 ns: read of 0x210 cut short by the core reset answered with error 1 and 0xff, expected 1 and 0
   error_in_reset    a read during the core reset returns the last reply data        killed  1.2      BENCH FAIL at 7612392.000 ns: error response to the read of 0x210 during the core reset carries 0xff, expected 0
   error_write_data  a write's error response during the core reset carries 0        killed  1.4      BENCH FAIL at 7612728.000 ns: ring: response to the write of 0x216 carries 0x00, expected the written 0x5a
   write_accepted    a write to a counter address is accepted                        killed  1.6      BENCH FAIL at 7599944.000 ns: ring: write of 0x5a to 0x210 answered with error 0, expected 1
   write_uncounted   counter 3 leaves out rejected writes to a counter address       killed  1.5      BENCH FAIL at 7667620.000 ns: counter 3 (rejected writes) after a ring reset reads 0x0178 after 379 events, expected 0x017b
   write_no_flag     a rejected write to a counter address leaves the flag           killed  1.4      BENCH FAIL at 7600056.000 ns: status after a write to 0x210 at the limit is 0x02, expected 0x06
   write_clears      a write to a counter address clears that counter                killed  1.3      BENCH FAIL at 7600280.000 ns: counter 0 (segments) after a write to 0x210 at the limit reads 0x0000 after 66135 events, expected 0xffff
   PASS

The unchanged-copy case still ends ``FAIL unchanged: survived, BENCH
PASS`` and ``FAIL``. In ``ring-regs-old`` the four counter mutants were
killed and all eleven register mutants ended ``SURVIVED`` with ``BENCH
PASS``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Testbench of fab8aef
     - Testbench of 08de91a
   * - ``make ring-bench``
     - PASS (``ring-regs-base``)
     - PASS (``ring-regs``)
   * - Ring accesses, simulated time
     - 66,610, 7,637.6 us (``ring-regs-base``)
     - 66,976, 7,680.1 us (``ring-regs``)
   * - Counter mutants killed
     - 4 of 4 (``ring-regs-base``)
     - 4 of 4 (``ring-regs``)
   * - Register mutants killed
     - 0 of 11 (``ring-regs-old``)
     - 11 of 11 (``ring-regs``)
   * - Wall time of ``make ring-mutants``
     - 3.4 s, five copies one at a time (``ring-regs-base``)
     - 5.0 s, sixteen copies four at a time (``ring-regs``)

``make ring-bench`` took 1.7 s in ``ring-regs-base`` and 2.0 s in
``ring-regs``. The machine ran other work at the same time, so these wall
times vary from run to run by more than the added 0.6% of simulated time
could cost.

Not checked
-----------

The byte that the holding register holds after power-up is not checked,
because the testbench reads a low byte first and the simulator would give
X. A request that the core carried out but whose acknowledge had not yet
reached the ring side when the core reset arrived is answered with an
error, as the notes say. We read that from the RTL and did not simulate it.
Nor did we simulate the claim that the flag and counter 3 show a rejected
write before its response leaves, which also comes from the RTL. The cost of
the planned change (three flops and a two-bit compare) is taken from the
design, not from synthesis. The chip-level testbench and the sign-off were
not run, since the RTL and that testbench are unchanged.
