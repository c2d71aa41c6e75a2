Testbench against the surviving mutants, and the throughput window
==================================================================

The mutant check of ``signoff-3`` passed with four survivors. A run of that
check alone on commit 67cfaba (run ``mut_head``, ``signoff run
signoff/chitwan_ipk.toml --only mutants``) left the same four:

.. code-block:: text

   survivor 17 (all): rtl/ipk_lane_rx.sv:46: bit 0 of 'binary ^ (binary >> 1)' stuck at 1, in the logic of u_lane2.read_gray
   survivor 23 (all): rtl/ipk_calendar.sv:117: 'write_entry == 5'(entry)' stuck at 1 as the condition of 'valid_row[entry] <= cfg_data[6];', in the logic of u_calendar.g_bank[1].g_group[5].valid_row
   survivor 102 (control): rtl/ipk_calendar.sv:124: 'write_entry == 5'(entry)' inverted in '!reset && write_entry == 5'(entry)', in the logic of u_calendar.g_bank[0].g_group[4].chan_row
   survivor 109 (control): rtl/ipk_calendar.sv:124: 'write_entry == 5'(entry)' stuck at 1, in the logic of u_calendar.g_bank[0].g_group[5].chan_row

We applied each by hand to a copy of the RTL outside the repository and ran
it in the simulator. None of the four is equivalent, and the testbench now
catches all of them. The RTL is unchanged.

Shadow rows of the calendar
---------------------------

Mutants 23, 102 and 109 let one level-2 row take writes meant for other rows
of its group (entry 4 of group 5 in bank 1, entry 14 of group 4 and entry 20
of group 5 in bank 0). Such a row ends with the last value written to the
group. The testbench wrote every table in address order, so that last value
was the row's own for entry 31 and often equal to it elsewhere, and the
random calendars used three random groups, so group 5 and bank 0 were seldom
loaded at all.

Tables are now written in random order, with the invalid entries of each
group last and carrying a channel that the group does not hold. Every random
calendar leaves one entry of each group it names invalid. A row that takes
foreign writes then ends up invalid or with a foreign channel. The
``reset_ring`` run loads all eight groups into both banks, with one invalid
entry in each group, so it covers 31 of the 32 rows of every group in either
bank. In the simulator it caught all three mutants with each of six seeds,
and 17 of 18 further row mutants drawn at random over banks, groups, entries
and kinds. The one it missed sat on the invalid entry of its group.

A first try at the random order was seen to lower the score of the default
draw. We could not reproduce a loss that the order itself causes, and found
none in the logic of the tables. The shuffles draw from the testbench's
generator, so every later stimulus of a run changes with them, and a few
kills rested on chance: a read pointer that happened to stop at the right
place, or a level-2 entry that happened to be valid in the right bank. Such
kills came and went with any change of stimulus, and even with the
simulator. With the testbench of commit 67cfaba the simulator caught mutant
17 where the sign-off missed it, and with the first try the simulator missed
it too. The changes below make those kills follow from the stimulus.

Read pointers of the elastic buffers
------------------------------------

Mutant 17 holds Gray bit 0 of lane 2's read pointer at 1. The write side uses
that pointer only to find its buffer full, so the mutant shows only when a
stall stops the read pointer where the bit should be 0. The buffer then
reports full at 63 or 65 words instead of 64. The ``overflow`` run made one
stall for each leading lane, at a read pointer left to chance, and with a lead
of two words the other lanes reached 64 before the lock dropped, which hid a
mark of 63.

The leading lane now runs eight words ahead. For each lane the run holds
``seg_ready`` low until the queue is full and then resets the lanes four
times. Each reset is released 120, 122, 124 or 128 words before the next
marker. The block locks on that marker, takes the marker slot and reads
nothing more, because the queue has no room, so the read pointer stops right
behind the marker at four positions spaced 0, 2, 4 and 8 apart. Whatever the
absolute position, a read pointer with one of its three low Gray bits wrong
then gives a mark other than 64 at one of the four overflows at least. In the
simulator all 24 such mutants (three bits, both stuck values, four lanes)
fail the run, and so does a stuck bit of lane 1's pointer synchronizer
(mutant 9 of the draw), which the old stalls had caught only by chance.

The first reset of each lane's turn is asserted just after the lane's rising
edge and shortly before a core edge, so that the write pointer clears a core
cycle after the read pointer. A fill that is not held at zero in reset
(mutant 2 of the draw, also caught only by chance before) then reports the
old write pointer for that cycle. The high-water checks around these resets
are held to 16 words, the lead plus the words in the synchronizers.

Seed 34 of ``overflow`` failed at commit 67cfaba too. When the lead changed
during a lane reset, one lane skipped slots, and the scoreboard took those
slots as arrived and waited for their segments. A slot now counts as arrived
only when every lane has sent it.

Throughput window
-----------------

``signoff-3`` gave 212.56 Gb/s for ``workload``, more than the lanes can
bring at +100 ppm (4 x 64 x 0.83008 GHz x 1.0001 = 212.52 Gb/s). Two faults
of the testbench added up. The lane clocks ran 200 ppm fast, because the
testbench applied its +100 ppm to 1.20458 ns, which is already the +100 ppm
period, so its lanes brought 212.55 Gb/s. And the window credited every
segment taken while it was open, so lane words that had arrived before it
opened and were still inside the block counted, while those inside at the
close did not. In a build of the bench like the sign-off's, at commit
67cfaba with the counts printed, the block held 126 words at the opening and
120 at the close, and the window credited 112,182 lane words where 112,176
had arrived in it.

The lane clocks now start from the nominal 1.20470 ns. The window counts only
lane words of slots that arrive after it opens. The words still inside the
block at the opening, which the reference model gives exactly, are taken off
what the window collects, and its time starts at the arrival of the last slot
before it. With all lanes at one rate, as in both runs, the figure cannot
exceed the lanes' rate. It is low by the words still inside the block at the
close (pipeline, queue and residues), about 0.23 Gb/s. Each run prints the
count (run ``tb-bench-1``):

.. code-block:: text

   [48139.074 ns] throughput window 33777.4 ns: 112164 lane words in, 112044 out, 120 still in the block
   FIGURE throughput_gbps 212.30
   [23907.316 ns] throughput window 12444.1 ns: 41324 lane words in, 41275 out, 49 still in the block
   FIGURE throughput65_gbps 212.28

Both stay above the specification's 212.0 Gb/s.

Results
-------

Run ``tb-bench-1`` is ``signoff run signoff/chitwan_ipk.toml --only
bench,coverage -j 4`` and run ``tb-mutants-1`` is ``--only mutants -j 4``, both
on the testbench of this change. ``signoff-3`` ran on commit ef381f6, whose
RTL and testbench are those of commit 67cfaba.

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit 67cfaba
     - This change
   * - Mutants, all / control
     - 28 of 30 / 18 of 20 (``mut_head``)
     - 30 of 30 / 20 of 20 (``tb-mutants-1``)
   * - Throughput, workload / 65-byte packets
     - 212.56 / 212.53 Gb/s (``signoff-3``)
     - 212.30 / 212.28 Gb/s (``tb-bench-1``)
   * - Coverage, lines / branches
     - 98.8% / 98.6% (``signoff-3``)
     - 98.8% / 98.6% (``tb-bench-1``)
   * - Simulated time of the twelve runs
     - 463 us
     - 519 us (``overflow`` 36 to 56 us, ``reset_ring`` 47 to 82 us)

In ``tb-mutants-1`` the overflows of ``overflow`` caught mutants 2, 9 and 17,
``reset_ring`` caught 102 and 109, and ``reset_lane`` caught 23 first
(``reset_ring`` catches it too). The project's four-state run (``make
checks-x``, ``workload``) passed with 212.29 Gb/s, and all twelve runs passed
in four states in the simulator.

Not run with this testbench: the gate-level runs of the sign-off.
