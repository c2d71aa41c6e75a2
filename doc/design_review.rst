Chitwan-IPK design review
=========================

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. Each worked concrete
cases through it step by step and reported only faults shown by a failing
case. The findings were checked against the plan, and the plan was then
fixed. The revised plan was reviewed a second time, and the cases found
then are in the second table.

Testbench runs are named by their ``+test`` value. A finding stays open until
the run or report named for it passes. Run names are those of ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 22 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - ``seg_ready`` registered before use. A segment taken in cycle n is
       known as taken only in n+1, so the port either repeats or loses
       segments, or runs at half a segment per cycle (144 Gb/s). The queue
       then fills and the elastic buffers overflow.
     - serious
     - ``seg_ready`` is the only unregistered input. It drives the output
       register's load enable and the queue pop, within 417 ps less setup,
       and the output register is placed against the east edge.
     - ``ready``, ``workload``, placement timing run (``seg_ready`` path at
       SS in ``func``)
     - met: ``ready`` and ``workload`` pass; ``seg_ready`` meets setup at SS (signoff-1)
   * - R2
     - A marker slot steps the calendar before it is known to be a marker,
       so after every marker each slot's bytes go to the next entry's
       channel.
     - serious
     - The marker flag is kept in the sideband flops and tested at the head
       in cycle 0. A marker head pops the four lanes with no slot, no
       calendar step and no state read.
     - ``markers``
     - met: ``markers`` passes (signoff-1)
   * - R3
     - ``ptr[g]`` cleared at every wrap of the level-1 index, so only 4 of
       16 level-2 entries of a group are reachable (32 of 64 channels), and
       a swap at such a wrap cuts group sequences short.
     - serious
     - ``ptr[g]`` wraps modulo ``CAL_L2_DEPTH``. The swap point was later
       moved to a flagged marker (case C1).
     - ``calendar``
     - met: ``calendar`` passes, all 64 channels named (signoff-1)
   * - R4
     - A packet's tail stays in the residue when idle slots follow it (a
       65-byte packet leaves 1 byte behind indefinitely). Flushing at every
       packet end instead needs two segments in some slots and more
       segments per second than the port takes.
     - serious
     - A slot with no valid bytes flushes a residue that holds a packet end
       as a short segment, so a slot emits at most one segment. Channels
       removed by a swap are flushed in idle cycles.
     - ``directed`` (65-byte packet then idle, sustained 65-byte load),
       ``calendar`` (swap removing a channel that holds an end)
     - met: ``directed`` passes, 65-byte load 212.53 Gb/s (signoff-1)
   * - R5
     - ``count[2:0]`` cannot express 8 valid bytes and still mark an idle
       word, so a slot of four full words totals 0 and its 32 bytes are
       lost.
     - serious
     - ``count`` 0 means 8 valid bytes from byte 0. Start and end together
       mark a control word.
     - ``directed``
     - met: ``directed`` passes (signoff-1)
   * - R6
     - A reset of one domain leaves the other side of a crossing in its old
       state. A lane reset makes the core see a fill above 64 and read stale
       words, a core reset jumps a Gray pointer by several bits at once, and
       a ring or core reset replays a held command.
     - serious
     - Crossings are reset as pairs. Each side of an elastic buffer is in
       reset while the lane reset or the core reset is asserted, and the
       write side discards words while it is in reset. The deskew drops lock
       on any buffer reset. The ring crossing is four-phase and idles on
       either reset. Case C4 refines this.
     - ``reset_lane``, ``reset_core``, ``reset_ring``
     - met: the three reset runs pass (signoff-1)
   * - R7
     - The state macros are never initialized. The first slot of a channel
       reads an unknown length (``seg_valid`` goes X in simulation), and
       after a core reset or relock stale residues are joined to new data.
     - serious
     - 64 channel-valid flops, cleared by the core reset and by loss of
       lock. A clear bit means zero state, with bytes dropped until a packet
       start.
     - four-state reset simulation, ``reset_core``, ``reset_lane``,
       ``lostlock``
     - met: reset runs and ``lostlock`` pass; four-state run passes (checks-1)
   * - R8
     - Lock holds the first marker found with no limit. A search that starts
       inside the skew window (and every relock after a lane reset across
       its marker) holds lanes for about 1,000 words, and they overflow
       after about 58. The depth budget was also too small.
     - serious
     - Held lanes are released when a held fill exceeds 52 words, so lock
       comes within two marker periods. Markers are predicted once locked,
       and two misses drop lock. The depth budget is 58 of 64.
     - ``lock``, ``workload`` (no overflow in 40,000 cycles, high-water mark
       at most 58)
     - met: ``lock`` and ``workload`` pass, high-water mark at most 58 (signoff-1)
   * - R9
     - A channel that recurs 4 or 5 cycles later misses the older slot's
       state, because the write lands in cycle 5 after the younger slot has
       read the macro. Calendar A, B, C, D, A loses half of A's bytes.
     - serious
     - Write-through bypass in cycle 1 against the cycle-5 write. Cycle 2
       forwards from cycles 3 to 5.
     - ``recur``, and the RTL assertion that a slot at distance 4 or 5 took
       the bypassed word
     - met: ``recur`` passes with distances 1 to 7 (signoff-1)
   * - R10
     - A lane strip of 12 um would hold its logic at about 81% local
       density, and the sideband bits would have to cross the macro on one
       layer.
     - minor
     - The macro column moves about 20 um in from the west edge, and the
       sideband flops sit beside the macro within the lane band, for about
       60% local density. A 64 x 70 macro holding the sideband was not
       taken, because the requirements fix a 64 x 64 macro with sideband
       flops.
     - per-lane-strip density report after global placement
     - met: lane strips at 10% to 49% density after global placement (place-d16)
   * - R11
     - Shifting each lane word to its final offset in cycle 3 registers
       2,016 bits where the data path is widest, about 9% of the cell area
       in the unit most likely to congest.
     - minor
     - The four words are compacted into one 32-byte block in cycle 2 and
       rotated by the residue length into 63 bytes in cycle 3.
     - trial synthesis record in ``runs/`` (packer flops and cells),
       placement timing run (cycles 2 and 3 at SS)
     - met: cycles 2 and 3 meet setup at SS (place-d16, signoff-1)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 22 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C1
     - After lock the calendar need not stand where the sender's does. Only
       slot order names the channel, and a marker period of 1,023 data slots
       does not divide into rounds of 512, so the two ends can disagree for
       as long as they run.
     - serious
     - Both ends restart ``i``, every ``ptr[g]`` and the round count at
       every marker. A swap is taken only at a marker whose swap flag the
       sender has set.
     - ``markers``, ``calendar``
     - met: ``markers`` and ``calendar`` pass (signoff-1)
   * - C2
     - A long ``seg_ready`` stall overwrites lane words that were not yet
       read, and corrupted packets leave as good ones.
     - serious
     - The queue has 8 entries and a slot is issued only when the free
       entries cover the slots in flight. An overflowing elastic buffer
       discards the newest word and counts, and lock drops before a slot
       with a missing word is read. The search then first drops every word
       of the overflowed lane until its buffer is empty, so the next lock
       is on markers written after the loss.
     - ``stall_marker``, ``overflow``, ``ready``
     - met from release 1.6: ``stall_marker`` passes on the release 1.6
       source (release-1.6) and fails on release 1.5's
       (``make eco3-bench-before``); ``overflow`` and ``ready`` pass
       (signoff-1)
   * - C3
     - A flush leaves the length forwarded to the channel's next slot
       unchanged, so that slot is placed behind bytes that already left.
     - serious
     - The flush is decided in cycle 2 with the length forced to 0, and the
       residue-holds-end flag is part of the one-cycle loop.
     - ``recur``, ``directed``
     - met: ``recur`` passes, the case hit in every run (signoff-1)
   * - C4
     - A lane or ring reset is asserted asynchronously into running core
       logic.
     - serious
     - Both assertion and release of every foreign reset are synchronized.
       Transfers stop first, and pointers are cleared only after the other
       side has seen the reset (4 ``rx_clkN`` cycles on the write side, 6
       ``core_clk`` cycles on the read side).
     - ``reset_lane``, ``reset_ring``, ``reset_core``, and the crossing
       check of the sign-off
     - met: the three reset runs and the crossing check pass (signoff-1)
   * - C5
     - Slots in flight at loss of lock write their channels' state after
       the loss, so old state becomes valid again.
     - serious
     - All slots in flight are cancelled (no state write, no segment), and
       the channel-valid flops are cleared in the same cycle.
     - ``lostlock``
     - met: ``lostlock`` passes (signoff-1)
   * - C6
     - A calendar write while a swap is pending changes the table that is
       about to become active.
     - serious
     - The shadow bank is locked from the swap request until the swap. A
       write to it is rejected with an error response, a sticky status flag
       and a count, and the pending state can be read.
     - ``calendar``
     - met: ``calendar`` passes (signoff-1)
