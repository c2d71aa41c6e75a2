Chitwan-IPK specification
=========================

``chitwan_ipk`` takes the four SERDES lanes of one 200G lane group and packs
the bytes of up to 64 channels into 32-byte segments for the packet buffer.
It is one flat block in ASAP7 with a 1.25 GHz core clock (800 ps), whose
one layout serves the 1.125 GHz part as well, 41,365 placed standard cells,
1,080 of them spares (run ``record-1.4``), and nine SRAM macros. Data
flows from west to east. The lanes enter on the west edge, segments leave
on the east edge, and the ring and the core clock come in on the north
edge.

The behaviour at the ports and at the ring registers is defined in the
interface specification and is not repeated here. This document covers how
the block is built and why its sizes are what they are.

Rates
-----

The block comes in two speed grades from one layout: ``core_clk`` at
1.125 GHz (888.88 ps, releases 1.0 to 1.3) and at 1.25 GHz (800 ps, release
1.4 on). Sign-off times the faster grade, which covers the slower one. The
sizes below are derived at 1.125 GHz, where the core has the fewest idle
cycles; at 1.25 GHz the core reads at most 256 x 1.25 = 320 Gb/s, the lanes
fill 212.5 / 320 = 0.66 of its cycles and about 34% are idle.

Each lane brings one 64-bit word per ``rx_clkN`` cycle at 830.08 MHz, so the
four lanes carry 4 x 64 x 0.83008 = 212.5 Gb/s. The core reads at most one
256-bit slot per cycle, which is 256 x 1.125 = 288 Gb/s. The lanes therefore
fill 212.5 / 288 = 0.74 of the core cycles, and about 26% of the cycles have
no slot to read. The core never stalls a lane. It must still be able to read
a slot in every cycle, because after lock or after a short stall the elastic
buffers hold a backlog that is read back to back.

The lane clocks may be up to 100 ppm fast. That raises the lane rate by
0.01% and is absorbed by the idle cycles. Timing uses the fast limit of the
period, 1204.70 ps x (1 - 100e-6) = 1204.58 ps.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 16 18 12 54

   * - Unit
     - Instance
     - Clock
     - Work
   * - Lane receive
     - ``u_lane0`` .. ``u_lane3``
     - ``rx_clkN``, ``core_clk``
     - registers the lane word, detects markers, writes the elastic buffer
       (one two-clock macro for the word, 64 x 7 sideband flops, Gray
       pointers) and runs its read side on ``core_clk``
   * - Deskew
     - ``u_deskew``
     - ``core_clk``
     - lock, marker prediction, slot issue and queue credits
   * - Calendar
     - ``u_calendar``
     - ``core_clk``
     - names the channel of each data slot, two banks, swap and flush sweep
   * - Channel state
     - ``u_state``
     - ``core_clk``
     - reads, updates and writes back each channel's residue and state, with
       forwarding, in five 1R1W macros
   * - Byte packer
     - ``u_packer``
     - ``core_clk``
     - compacts valid bytes, rotates them behind the residue, splits off a
       segment and the new residue
   * - Segment queue
     - ``u_seg_queue``
     - ``core_clk``
     - seven entries and the output register of the segment port, 8
       segments in all
   * - Ring node
     - ``u_ring``
     - ``ring_clk``, ``core_clk``
     - frames, calendar writes, swap request, counters

Each unit is its own module (``ipk_lane_rx``, ``ipk_deskew``,
``ipk_calendar``, ``ipk_chan_state``, ``ipk_packer``, ``ipk_seg_queue``,
``ipk_ring_node``). Macros, clock gates, synchronizers and reset
synchronizers sit behind the wrappers ``ipk_eb_ram``, ``ipk_state_ram``,
``ipk_clock_gate``, ``ipk_sync`` and ``ipk_reset_sync``. Shared constants are
in ``ipk_pkg``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Copies
     - Clocks
     - Use
   * - ``ipk_ram_2clk_64x64``
     - 4
     - write ``rx_clkN``, read ``core_clk``
     - elastic buffer words
   * - ``ipk_ram_1r1w_64x64``
     - 5
     - ``core_clk``
     - four hold a channel's residue (up to 31 bytes in 4 x 64 bits), one holds
       length, sequence number, packet flags and end offset

Both are 64 words of 64 bits with one write port and one read port. The kit
has no memory of either organisation, so the project generates their views.
Their pins, sizes and timing, and the basis of each figure, are given in the
document on the SRAM macros. Every figure that rests on these views is an
estimate. We assume 2.0 mW per macro at full access rate in the power and IR
checks (1.8 mW at 1.125 GHz, scaled with the core clock). A 1R1W read of the address written in the same cycle returns the old
word, which the state loop relies on (see Forwarding).

Pipeline
--------

Cycle 0 is the core cycle in which the deskew presents the read address to
the elastic buffers. The calendar runs ahead and holds the next data slot's
channel in a register, so the state macros are read for that channel in the
same cycle.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Cycle
     - Work
   * - 0
     - The head sideband of each lane is examined. A marker slot pops all
       four heads with no read, no calendar step and no state read. A data
       slot reads the four elastic buffers and the five state macros, and
       the calendar steps.
   * - 1
     - Macro outputs are registered. The write-through bypass replaces the
       state word if the channel is being written (see Forwarding). Per-word
       byte offsets and the slot total are formed from the sideband.
   * - 2
     - The residue-length loop runs and the flush is decided. The four words
       are compacted into one 32-byte block (word offsets of at most 24).
   * - 3
     - The compacted block is rotated by the residue length into a 63-byte
       field (31 residue bytes plus 32 new ones).
   * - 4
     - The field is merged with the residue bytes, and the segment, the new
       residue and the descriptor are formed, or the flush segment.
   * - 5
     - The state macros are written and the segment is pushed to the queue.
   * - 6
     - The queue output register drives ``seg_valid``, ``seg_data`` and
       ``seg_desc``.

A segment thus reaches the port in the seventh cycle counted from the
elastic-buffer read, one cycle inside the specification's limit of eight.

Residue-length loop
~~~~~~~~~~~~~~~~~~~

The residue length and the flags that go with it must settle within one
cycle, because the next slot of the same channel may follow one cycle later.
In cycle 2 the loop computes ``len_next = (len + total) mod 32`` and
``emit = len + total >= 32``, where ``len`` comes forwarded from a slot of the
same channel in cycles 3 to 5 if there is one. The packet flags, sequence
number and end offset are updated in the same loop and forwarded the same
way. One of these flags, ``holds_end``, records that the residue holds a
packet end.

The flush is decided in the loop as well. A slot with ``total`` of 0 whose
channel has ``holds_end`` set flushes the residue. Its length is forced to
0, ``holds_end`` is cleared and the sequence number advances, all in cycle 2.
A slot of the same channel one cycle later therefore starts from an empty
residue. Since the length is known a cycle ahead of the data, the data path
in cycles 3 and 4 is only a per-byte select. Bytes before a start word are
dropped in cycle 2 when the channel is not in a packet, by reducing the
total and the offsets.

Forwarding
~~~~~~~~~~

A channel may recur in any later cycle. With the state write in cycle 5, the
younger slot finds the older slot's state as follows.

.. list-table::
   :header-rows: 1

   * - Distance (cycles)
     - Older slot
     - Source of the state
   * - 1 to 3
     - in its cycle 3, 4 or 5 while the younger is in cycle 2
     - the older slot's pipeline registers
   * - 4
     - written while the younger is in cycle 1
     - write-through bypass in cycle 1
   * - 5
     - written while the younger reads in cycle 0, so the read returns the
       old word
     - write-through bypass in cycle 1, from the write of the previous cycle
   * - 6 or more
     - written before the younger's read
     - the macro

For example, the calendar order A, B, C, D, A gives channel A a distance of
4. Residue bytes for a distance of 1 are forwarded from cycle 4 to cycle 4.

Channel-valid flops
~~~~~~~~~~~~~~~~~~~

The state macros have no reset. A vector of 64 channel-valid flops marks the
entries that have been written since the last core reset or loss of lock. A
bit is set by the cycle-5 write of its channel and cleared by the core reset
and by loss of lock. A slot whose bit is clear, as seen with forwarding from
the slots in flight, starts from zero state (length 0, sequence 0, not in a
packet) and drops bytes until a packet start.

Deskew and lock
---------------

The deskew reads a slot in any cycle in which all four elastic buffers hold a
word and the queue's credits allow it. It decides from the head sideband flops
in cycle 0, so a marker is known before the calendar steps. Once locked, it
predicts the marker slots with a counter of 1,024 slots. The lock rules
themselves are in the interface specification (section Lock).

Elastic-buffer depth
~~~~~~~~~~~~~~~~~~~~

The lanes may be skewed by up to 48 words. At lock the earliest lane's
buffer holds its marker and the 48 words of skew behind it, plus the words
that arrive while the write pointer is synchronized and the read is
pipelined, about 8. That is 48 + 1 + 8 = 57 words, which we budget as at
most 58 of the 64 entries, so 6 entries are spare.

Lock hold limit
~~~~~~~~~~~~~~~

While searching, a lane whose head is a marker is held there. At the full
skew of 48 words the earliest lane has its marker and 48 words behind it when
the last lane's marker arrives, 49 words. The core releases all held lanes
when a held lane's fill, as it sees it, exceeds 52 words. That leaves 3 words
for clock phase and ppm above a legitimate lock, and the release comes at a
true fill of at most 53 + 8 = 61 words, before the buffer overflows. A search
that starts inside the skew window is released within about 53 words, and
the next marker on each lane locks it, so lock is reached within two marker
periods (2,048 words).

Loss of lock
~~~~~~~~~~~~

Lock drops on two misses in a row, on an elastic-buffer overflow, on a lane
reset and on the core reset. In that cycle a ``cancel`` pulse kills every
slot in flight in cycles 0 to 5 (no state write, no segment) and clears the
64 channel-valid flops. Segments already in the queue are delivered. Without
the clear, a channel could read back state written before the loss and join
old bytes to new ones.

An overflowing write side discards the newest word and sends a toggle to the
core through a synchronizer. The missing word would follow the 64 words
already in the buffer, so at least 64 slots pass before it is due to be
read in locked order. The toggle reaches the core in about three core
cycles, so lock drops long before that.

The search that follows must not align the lanes on a marker written before
the lost words, or the lane would be read short of them. The deskew
therefore sets the lane's drain flag at the overflow pulse. While it is set,
the search ignores the lane's markers and drops every word the lane holds,
markers that arrive while it drains included, and the flag clears in the
first cycle in which the lane shows no head. The write pointer stopped a
lane cycle before the toggle moved, so the core's copy of it is past the
lost words when the pulse arrives, and the buffer shows no head only once
every word written before them has gone. The core reads faster than a lane
writes, so the drain takes at most about 250 core cycles (64 words at a net
0.26 to 0.34 words per cycle), well within a marker period, and the next
lock is on markers written after the loss, at the first marker slot after
the drain. The flag changes nothing while the block is locked, because the
pulse that sets it drops lock in the same cycle.

Segment queue and credits
~~~~~~~~~~~~~~~~~~~~~~~~~

The queue holds 8 segments. A data slot is issued in cycle 0 only when the
queue's count plus the slots in flight in cycles 1 to 5 is below 8. A slot
pushes at most one segment, in its cycle 5, so the queue cannot overflow.
With ``seg_ready`` high, at most 5 slots are in flight and at most one
segment waits, so the check passes in every cycle with 2 entries to spare.

Stall tolerance
~~~~~~~~~~~~~~~

A lane brings r words per core cycle: 0.74 at 1.125 GHz and 0.66 at 1.25
GHz. When ``seg_ready`` falls in steady state, the slots in flight in cycles
1 to 5 and the segment in the output register already hold 1 + 5r of the 8
credits, so only 7 - 5r more slots are read, 3 or 4. At 48 words of skew
the earliest lane holds 48 words more than the latest, plus the 5r words
that arrive while the latest lane's newest word reaches its head register
(two synchronizer stages, a cycle for a metastable stage to resolve, the
binary register and the head register). When ``seg_ready`` rises after a
stall of N core cycles, the next slot is read 2 cycles later, and the write
side sees that read up to 4 lane cycles after it, through its synchronizer.
The earliest lane therefore overflows when::

   48 + 5r + r (N + 2) + 4 - (7 - 5r) > 64, that is when N > 19 / r - 12.

A single stall of up to 13 core cycles at 1.125 GHz, or up to 16 at 1.25
GHz, is always absorbed, once the buffers have caught up from the last one.
A longer stall may overflow the buffer and drop lock, as the interface
specification describes. With less skew the margin grows by one word for
each word of skew less, and with little skew a stall of about 70 core cycles
is absorbed.

Calendar
--------

The calendar has a level-1 table of 32 entries, each naming one of 8 port
groups, and for each group a level-2 table of ``CAL_L2_DEPTH`` entries, each
a valid bit and a 6-bit channel. A full round is 32 x ``CAL_L2_DEPTH`` data
slots, 1,024 at the build's depth of 32. Both banks together take
2 x (32 x 3 + 8 x ``CAL_L2_DEPTH`` x 7) flops, which is 3,776 at depth 32,
1,088 at 8 and 1,984 at 16. The depth moves the area more than any other
parameter and sets the bandwidth granularity, not the throughput. Depths
from 8 to 32 are accepted, and the plan set the depth after trial synthesis
to come nearest its estimate of 48,000 placed cells. Trial synthesis gave
27,818 cells at depth 8 (run ``syn-d8``) and 36,181 at depth 32 (run
``syn-d32``), and the first placement added about 4% at depth 16 (runs
``syn-d16`` and ``place-d16``), so we set the depth to 32 (``ipk_pkg``).
The specification's limits now plan 42,000 placed cells, and synthesis of
the release gave 36,187 cells (run ``release-1.0``).

Restart at markers
~~~~~~~~~~~~~~~~~~

No field in a slot names its channel, so the receiver must stand at the same
calendar position as the sender. A marker period has 1,023 data slots, which
is not a multiple of the round length, so the position at a marker would
otherwise differ from period to period and could not be found after lock.
Every marker slot therefore restarts the calendar at both ends, setting
``i``, every ``ptr[g]`` and the round count to 0. At depth 32 a round is
1,024 data slots, one more than a marker period, so the last position of the
round is never reached. At depth 16 a marker period would hold two rounds
less one slot, so the last entry of the second round (``L2[L1[31]][15]``)
would be reached once fewer per period than the others of its group.

Swap
~~~~

Software writes the shadow bank over the ring and requests a swap. The swap
takes effect at the first marker slot whose lane-0 swap flag is set while a
swap is pending, and the sender sets that flag on the marker at which it
changes calendars. From the request until the swap the shadow bank is
locked. A write to it is rejected with an error response, sets a sticky
status flag and counts, and the pending bit can be read in the status
register. The lock keeps the table that is about to become active from
changing under the swap.

Flush sweep
~~~~~~~~~~~

A channel that leaves the calendar at a swap gets no more slots, so a packet
end in its residue would never leave. After a swap the calendar watches one
full round and marks each channel that gets a slot in 64 flops. It then
issues a flush slot for each unmarked channel, one per cycle with no data
slot. At depth 32 the round takes 1,024 / 0.74 = about 1,380 core cycles,
and 64 flush slots at 26% idle cycles take about 250 more. The sweep thus
ends before the next swap, which comes at least two marker periods (about
2,780 core cycles) later. A new swap restarts the watch.

Clocks and modes
----------------

All six clocks are asynchronous to each other. Setup uncertainty is 3% of
each period and hold uncertainty is 8 ps on every clock.

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period (ps)
     - Setup uncertainty (ps)
     - Domain
   * - ``core_clk``
     - 1.25 GHz (1.125 GHz part: 888.88 ps, 26.67 ps)
     - 800
     - 24
     - deskew, calendar, state, packer, queue, read side of the elastic
       buffers, core side of the ring node
   * - ``rx_clk0`` .. ``rx_clk3``
     - 830.08 MHz +-100 ppm
     - 1204.58
     - 36.15
     - write side of lane N
   * - ``ring_clk``
     - 250 MHz
     - 4000
     - 120
     - ring side of the ring node

There are two modes. In ``func``, ``scan_en`` and ``test_mode`` are 0. In
``shift``, all six clocks run at 250 MHz (4000 ps, 120 ps uncertainty), and
``scan_en`` and ``test_mode`` are 1 by case analysis. Between the modes the
clocks may change in any order. After ``shift``, all six resets are asserted
before functional use, as at power-up.

Scan
~~~~

Of the 16 scan chains, 11 run on ``core_clk`` (``scan_in[0]`` to
``scan_in[10]``), one on each ``rx_clkN`` (``scan_in[11]`` to ``scan_in[14]``)
and one on ``ring_clk`` (``scan_in[15]``). A chain stays inside its clock
domain, so no lockup latches are needed. The RTL ties ``scan_out`` to 0. The
flops are swapped for scan flops after the floorplan, and the chains are
stitched by location after the first global placement, with balanced lengths
in each domain. Within a chain the flops behind one clock gate follow each
other, so that few shift paths run between two gated branches of the clock
tree, where skew and derates would call for hold buffers. The reset
synchronizers' flops have an asynchronous clear and stay off the chains.
``test_mode`` bypasses the reset synchronizers so that shift is not
disturbed.

Clock gates
~~~~~~~~~~~

Registers that hold their data for many cycles sit behind clock gates, so
that the clock reaches them only in the cycles that load them. Each gate is
an ``ipk_clock_gate``, the kit's ``ICGx1``, with its test enable on
``scan_en``, so every gate is open in ``shift``. Its enable comes from
flops or from a short term of them, because it must settle a latch's setup
ahead of the rising edge.

.. list-table::
   :header-rows: 1

   * - Registers
     - Gates
     - Opened by
   * - segment queue entries and output register
     - 8
     - a push to the entry, a load of the output
   * - calendar level-1 and level-2 tables
     - 18
     - a write to the table
   * - lane sideband array, per lane
     - 16
     - a write to its group of four entries
   * - packer ``slot_data``, ``compact``, ``residue_write``
     - 3
     - the slot's valid bit in cycles 1, 2 and 4
   * - packer ``rotated``, lower and upper half
     - 2
     - a valid slot in cycle 3 that does not flush, one that emits
   * - packer ``seg_push_data`` and descriptor
     - 1
     - a push
   * - state loop ``residue``
     - 1
     - a valid slot in cycle 3 that takes no residue from cycle 4
   * - state loop ``previous_*``
     - 1
     - a state write
   * - state loop stage registers of cycles 2, 3 and 4
     - 3
     - the slot's valid bit

A gated register keeps a stale value in the cycles it skips. Every reader
of it waits for the valid bit of the slot that loaded it, and a cancel ends
every slot in flight at once, so a live slot never reads a skipped value.
The state macros' write data and read address pins then also hold their
last value while their enables are low. Release 1.3 added every gate but
those of the queue and the calendar, which took the standard-cell power of
the workload run from 16.911 to 12.891 mW with the other measures of that
release (runs ``base-1.3`` and ``m3-power``).

Resets
------

Each domain has its own active-low reset. Within its own domain a reset
asserts at once through the asynchronous clear of its synchronizer and is
released two clock cycles after the pin rises. Functional flops use a
synchronous reset from that output, because the ASAP7 scan flops have no
asynchronous reset. A reset that reaches another, running domain passes
through a two-stage synchronizer on both assertion and release, so it never
acts asynchronously on running logic.

A crossing is reset as a pair, because a pointer or handshake reset on one
side only is read as a false transfer on the other. Each elastic buffer's
write side is in reset while its lane reset or the core reset (synchronized
to ``rx_clkN``) is asserted, and its read side while the core reset or the
lane reset (synchronized to ``core_clk``) is asserted. A side that enters
reset stops its transfers at once and clears its pointer only after the
other side has seen the reset:

* The write side clears its write pointer at the fourth ``rx_clkN`` edge
  after its reset starts, 3 to 4 cycles (3.6 to 4.8 ns) later. The core
  sees a lane reset within 3 core cycles (2.7 ns at 1.125 GHz, 2.4 ns at
  1.25 GHz), less than the earliest clear at 3.6 ns.
* The read side clears its read pointer at the sixth ``core_clk`` edge
  after its reset starts, 5 to 6 cycles (4.4 to 5.3 ns at 1.125 GHz, 4.0
  to 4.8 ns at 1.25 GHz) later. A lane sees the core reset within 3
  ``rx_clkN`` cycles (3.6 ns), less than the earliest clear at 4.0 ns.

So neither side samples a pointer that jumps while it runs. The ring
crossing is a four-phase handshake, and both of its ends go idle on either
the ring reset or the core reset.

A reset pin must stay low for at least 64 ns. The slowest synchronizer is on
``ring_clk`` and needs at most 3 cycles (12 ns), so 64 ns leaves a wide
margin for every domain to see the pulse.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
   * - write pointer (Gray, 7 bits) to ``core_clk``, four buses
     - ``ipk_sync`` placed beside the macro's read side
   * - read pointer (Gray, 7 bits) to ``rx_clkN``, four buses
     - ``ipk_sync`` placed beside the macro's write side
   * - elastic-buffer words and sideband flops to ``core_clk``
     - qualified by the synchronized write pointer
   * - overflow toggle to ``core_clk``
     - ``ipk_sync``, edge detected
   * - ring request, address and data to ``core_clk``, response to
       ``ring_clk``
     - four-phase request and acknowledge through ``ipk_sync``, data held
       stable while the request or acknowledge is high
   * - resets
     - ``ipk_reset_sync`` in each receiving domain

Each Gray bus is bounded by ``set_max_delay -ignore_clock_latency`` of one
capturing period (800 ps into ``core_clk``, 1204.58 ps into ``rx_clkN``)
with ``set_false_path -hold``. The bit-to-bit arrival spread at the first
synchronizer stage must stay within 200 ps. Every other crossing keeps a
bound of at most 1204.58 ps. There is no clock group and no blanket false
path.

Every bound names the flops it is meant for. A reset pin is bounded only to
its synchronizer stages: the asynchronous clear of both stages in its own
domain, and the first stage in each other domain that it resets. The
registers behind a synchronizer see the reset from its last stage, on their
own clock. In ``shift`` the bypass also takes each reset pin to the data
input of every scan flop in those domains, to the enables of the
calendar's and the lane sideband's clock gates and to the elastic buffers'
write enables. While ``scan_en`` is 1 the
flops load ``scan_in``, the gates are held open and no chain reads the
macros, so these paths carry no bound. A capture mode at chip level, with
``test_mode`` 1 and ``scan_en`` 0, would have to time them.

Ports and budgets
-----------------

Every input is registered before any logic, except ``seg_ready``, and every
output comes straight from a flop. Budgets count from the mean clock arrival
at the block's registers. The figures inside the block are those of the
1.25 GHz grade; at 1.125 GHz the segment ports have 86.2 ps more, and the
core scan ports 684 ps.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - External budget (ps)
     - Left inside the block (ps)
   * - ``rx_dataN``, ``rx_ctlN`` in
     - ``rx_clkN``
     - 480
     - 1204.58 - 480 - 36.15 = 688, less setup
   * - ``seg_data``, ``seg_desc``, ``seg_valid`` out
     - ``core_clk``
     - 445
     - 800 - 445 - 24 = 331, clock to output and wire
   * - ``seg_ready`` in
     - ``core_clk``
     - 445
     - 800 - 445 - 24 = 331, less setup
   * - ``ring_in_*`` in, ``ring_out_*`` out
     - ``ring_clk``
     - 1800
     - 4000 - 1800 - 120 = 2080
   * - ``scan_in``, ``scan_out`` of chains 0 to 10, ``func``
     - ``core_clk``
     - 160 (a fifth of the period)
     - 800 - 160 - 24 = 616
   * - ``scan_in``, ``scan_out`` of chains 11 to 14, ``func``
     - ``rx_clkN``
     - 240.9
     - 1204.58 - 240.9 - 36.15 = 928
   * - ``scan_in``, ``scan_out`` of chain 15, ``func``
     - ``ring_clk``
     - 800
     - 4000 - 800 - 120 = 3080
   * - ``scan_in``, ``scan_out`` of every chain, ``shift``
     - the chain's clock at 4000 ps
     - 800
     - 4000 - 800 - 120 = 3080

A scan port meets the tester or the chip's scan routing through a register
near the pin, so a fifth of its chain clock's period is left outside in each
direction, in each mode. The other ports keep their ``func`` budgets in
``shift``.

``seg_ready`` is the one unregistered input, because a registered ready
would know a segment as taken one cycle late and halve the segment rate. It
drives the output register's load enable and the queue's pop through a few
gates, and the output register is placed against the east edge. This is
the tightest budget of the block.

Floorplan
---------

The die is a rectangle of 1.5:1, wider than tall, sized for 46% starting
utilization (cells and macros over the core area). The figures below are
estimates made before synthesis. The outline is fixed from the measured
cell area at RTL freeze: the floorplan script takes the synthesized cell
area and the scan flops' extra area and sizes the die for 46%. At freeze
(depth 32) that gave 5,666 um2 of cells, 814 um2 more for scan and a die of
171.45 x 114.21 um (run ``route-d32``).

.. list-table::
   :header-rows: 1

   * - Item
     - Estimate
   * - standard cells
     - 48,000 x 0.13 um2 = 6,240 um2
   * - macros
     - 4 x 11.988 x 18.090 + 5 x 23.976 x 9.180 = 1,968 um2
   * - core area
     - (6,240 + 1,968) / 0.46 = 17,840 um2
   * - core size
     - 163.6 x 109.1 um (height = sqrt(17,840 / 1.5))

Placement follows the data flow:

* The four elastic-buffer macros form a column about 20 um in from the west
  edge, one per lane band of a quarter of the height (about 27 um), lane 0
  northmost. Write pins face west and read pins face east. Each lane's input
  registers, marker detection and write pointer sit between its pins and its
  macro, and its sideband flops sit in the gap beside the macro within the
  band, so each ``rx_clkN`` tree stays in its band. The read side and the
  pointer synchronizers sit just east of the macro. Local density in a lane
  strip is held to about 60%.
* The deskew follows east of the column, then the state loop and the packer
  in the centre, and the segment queue against the east edge.
* The five state macros stand in a row on the south edge below the packer,
  pins facing north. The row is about 120 um long, so it starts east of the
  elastic-buffer column.
* The calendar and the ring node sit under the north edge, beside the ring
  pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
   * - west
     - lanes 0 to 3 (``rx_clkN``, ``rx_rst_nN``, ``rx_dataN``, ``rx_ctlN``),
       4 x (64 + 5 + 2)
     - 284
   * - east
     - ``seg_data``, ``seg_desc``, ``seg_valid``, ``seg_ready``,
       256 + 24 + 2
     - 282
   * - north
     - ``core_clk``, ``core_rst_n``, ``ring_clk``, ``ring_rst_n``, ring data
       and valid in and out
     - 22
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 34

On the west edge that is 109.1 / 284 = 0.38 um per pin, about eight M4
tracks.

Routing layers and power
~~~~~~~~~~~~~~~~~~~~~~~~

Signals route on M2 to M7, clocks on M4 and up. One third of the M7 tracks is
left to a top-level bus that crosses the block from north to south. It takes
three vertical bands, each a ninth of the core width (about 18 um), over the
full height. The bands are M7 routing obstructions and hold no block shape on
M7, power vias included. The integration notes give their positions.

M8 (horizontal) and M9 (vertical) carry the power grid, reached from the
M1/M2 rails through sparse straps below. The block's supply pins are on M9.
Static IR drop must stay within 3% per rail with 2.0 mW for each of the nine
macros, 18 mW in all (1.8 mW each, 16.2 mW, before release 1.4).

Spare cells
~~~~~~~~~~~

The block is placed 256 times on the chip, so a fault found after the masks
are made must be mended on the metal layers alone. Groups of spare cells are
placed for that, spread over the logic, and small sites of spare flops on
each lane clock and on ``ring_clk``. They are inserted after global
placement, before legalization. Every name starts with ``spare_NN_`` in a
group and with ``spare_TAG_NN_`` in a site (for example
``spare_rx0_00_dff0``), where NN is the number and TAG names the clock. An
ECO finds them by that name.

The mix of one group follows the fixes that this design is most likely to
need. The kit has no 2:1 mux, so an AO22 with one of the inverters serves
as one.

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Typical use
   * - ``INVx2``
     - 2
     - an inverted term, a mux select
   * - ``BUFx4``
     - 1
     - a repeater on a long net, a delay on a short path
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - a term added to a next-state or a load enable
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - a qualified term, such as an enable gated by a condition
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - a two-way select or a counter that must stop at a limit
   * - ``XNOR2x2``
     - 1
     - a compare bit, a parity or toggle term
   * - ``AO22x1``
     - 1
     - a 2:1 mux
   * - ``DFFHQNx1``
     - 2
     - a register bit
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - the group's inputs, a constant 0 or 1 for a fix

A group has 17 cells, 7.61 um of row in two rows, 2.06 um2.

Every input of a group goes to one of the group's own tie nets, never to a
signal net, so a fix only cuts that tie and wires the new signal. The
``TIELOx1`` drives ``spare_NN_low`` and the ``TIEHIx1`` drives
``spare_NN_high``. Both nets are routed and dont_touch, so a fix that needs
a constant connects to one of them and adds no cell. An input inside an AND
term rests at 1 and an input inside an OR term at 0, so that a fix that
uses one input of each term can leave the others tied. A ``NAND2x1`` with
one input cut is then an inverter.

.. list-table::
   :header-rows: 1

   * - Net
     - Inputs
   * - ``spare_NN_high``
     - both of each ``NAND2x1``, A1 and A2 of ``AOI21x1``, B of
       ``OAI21x1``, all four of ``AOI22x1`` and ``AO22x1``
   * - ``spare_NN_low``
     - the inverters and the buffer, both of each ``NOR2x1``, B of
       ``AOI21x1``, A1 and A2 of ``OAI21x1``, all four of ``OAI22x1``, both
       of ``XNOR2x2``, and D of the flops

Every other output is left open. The flops' clock pin is on ``core_clk``,
so the tree builder reaches them and balances them with the other
registers. A fix then needs D and QN alone. The flops have no reset pin,
like the functional registers (see Resets), so a fix that needs a reset
gates it into D with a spare NOR or AOI.

A fix in a lane or ring domain needs a flop on that domain's tree, so each
of ``rx_clk0`` to ``rx_clk3`` and ``ring_clk`` gets two sites. A site holds
a ``TIELOx1``, a ``TIEHIx1``, a ``NAND2x1`` (inputs high) and a ``NOR2x1``
(inputs low) for the term or reset in front of D, and two ``DFFHQNx1`` with
D tied low and the clock pin on that clock's net. That is 6 cells, 3.13 um
of row and 0.85 um2 a site, and four spare flops on every tree. The
domain's registers are split into two halves along their longer spread,
and each site goes to the register nearest the median of its half, moved
out of a keep-out like a grid point. The tags are ``rx0`` to ``rx3`` and
``ring``.

The gates are dont_touch from insertion and the flops from the clock tree
stage on, because the tree builder refuses dont_touch sinks. All spares are
fixed after legalization. The flops are not scan flops and stay out of the
chains. The project's own checks find the spares by name and count them
apart from the design's cells.

An ECO that uses spares lists them in a table with the columns
``instance``, ``master``, ``use`` and ``pins``, where ``pins`` gives
``PIN=NET`` for every signal pin (an input left on a tie net names
that net). The checks then hold each listed cell to exactly those
connections and require every output to drive a load. The cells that are
not listed are held to their ties as before, and a group's tie nets may
reach only its own group's cells unless the table lists the tie cell
itself. The hand-off's spare table marks the used cells with their new
function and gives the clock that reaches each spare flop.

The groups stand on a grid. The spacing comes from how far a fix net may
run at SS. A ``NAND2x1`` at SS adds about 6.4 ps per fF (40 ps input slew),
and a routed net has about 0.17 fF/um, so a fix net costs about 1.1 ps per
um. A group every 20 um leaves no cell much more than 20 um from one (half
the pitch each way), which is about 22 ps of wire. The core paths keep
some 90 ps of setup slack after routing at 1.125 GHz and some 65 ps at
1.25 GHz, so such a fix fits in most paths.
The packer and the channel-state loop hold the paths nearest the period
and the feedback loops that a fix is most likely to touch, so their region
(the middle 90% of their cells each way) gets a grid of 14 um, about 15 ps.
Each grid spans its region evenly at no more than its pitch: 9 x 6 points
over the core and 6 x 3 over the dense region. A point inside a macro halo
or pin channel, grown by half a group, moves to the nearest edge of it
within half a pitch, or is dropped. A point whose window holds less than 5%
logic is dropped, which leaves out the empty north-east corner. From
release 1.4 a layout has at least 60 groups, the count of releases 1.1 to
1.3: where the grids give fewer, each further group goes to the logic cell
farthest from every group (x plus y), cleared of the keep-outs like a grid
point. The grids follow the placement, and at 1.25 GHz the dense region
stood 1 um further west, over two points of the 20 um grid that earlier
releases kept, and a window on the east edge held under 5% logic, so the
grids gave 57 groups and left a cell 30.1 um from the nearest.

In run ``record-1.1`` that gave 60 groups and 1,020 cells, 123.3 um2 or
1.86% of the other cells' area at placement, within the usual 1.5% to 2%.
After routing, 99% of the other cells lie within 17.2 um of a group and
every one within 28.9 um.
The ten sites add 60 cells and 8.5 um2. The floorplan check holds a
layout to a complete mix in every group and site, both tie nets of each
with loads and every input on the net its kind asks for, the keep-outs,
1.5% to 2.5% of the area, 20 um for 99% of the cells and 30 um for all.
Every site must stand within 10 um of a register of its clock, and every
clock of the block must reach at least two spare flops through its tree.

Sign-off targets
----------------

The block is signed off at SS (0.63 V, 100 C) with 5% OCV, with hold also
checked at FF. The limits are kept in the specification's limits file,
``signoff/chitwan_ipk.limits.toml``. The targets not already given above
are:

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
   * - clock skew in every domain
     - 80 ps
   * - clock insertion delay in every domain
     - 350 ps
   * - lock with 48 words of skew, all lanes 100 ppm fast, random phases
     - no overflow in 40,000 cycles, high-water mark at most 58
   * - throughput of the workload run (``FIGURE throughput_gbps``)
     - at least 212.0 Gb/s
   * - SLVT cells
     - at most 32% of cells

Releases
--------

Release 1.1 is the layout that the masks are made from. Release 1.2 changes
one function after masks, on every instance, as a metal-only ECO on the
release 1.1 layout with its spare cells: the four ring counters (see the
interface notes, section Registers) saturate at 0xFFFF instead of wrapping
to 0. An event that finds a counter at 0xFFFF leaves it there. Nothing else
changes: the core reset clears the counters, a read of a counter's low byte
copies its high byte into the holding register, and every rejected write
sets the rejected-write flag, also while counter 3 stands at 0xFFFF.

The RTL of release 1.2 stayed that of release 1.1, so that the release 1.1
database still rebuilt from it, and the change was a patch that the build
applied to a copy of the RTL, the reference model and the testbench. Both
releases rebuild from commit 23cdff9.

Synthesis merged each counter's event into its ripple incrementer, so the
ECO gates the incrementer, not the event, which the rejected-write flag
also reads. A detector of all 16 bits is four levels of two-input spares,
too slow to stand in front of the whole ripple. The ECO gates each
incrementer at two or three points instead: where the event enters the low
bits' carry chain, and at the carry after bit 7 or 8, or at a side input of
the carry cell there, which holds the cell's output without the event. The
all-ones term of a point covers only the bits that the point does not
already need (bits 9 to 15 after bit 8), so the detector arrives before the
carry does. A bit's next state is right once its own carry-out is gated,
so the bit logic before a point needs no gate of its own.

The fix changes V1, M2, V2, M3, V3 and M4, and holds M1, the base layers
and everything from V4 up. M1 keeps its shapes because the new V1 pads lie
inside the cells' M1 pins. M4 changes because every changed net is routed
again whole, on M2 to M4, and some had M4 segments. The unused spares stay
tied and dont_touch for the next fix.

Release 1.3 is a new layout of every layer, for less power. Its RTL,
reference model and testbench carry the saturating counters themselves.
The outline, pins, pin order, macro places, power grid and M7 bands are
those of release 1.1. The clock gates of the section Clock gates, hold
repair with the kit's delay cells and the spare flops on the lane and ring
clocks are new. Standard-cell power on the workload run at TT fell from
16.911 mW on the release 1.1 flow with the folded RTL (run ``base-1.3``) to
12.891 mW (run ``record-1.3``), 23.8% less, against the goal of at least
20%. Release 1.3 is commit 75a6956, signed off by run ``release-1.3``.

Release 1.4 is the 1.25 GHz speed grade: ``core_clk`` at 800 ps with 24 ps
of setup uncertainty, every other limit unchanged, and no function
changed, so one layout serves the 1.125 GHz and the 1.25 GHz parts. Its
outline, pins, pin order, macro places, power grid and M7 bands are those
of release 1.1. The reset synchronizer keeps its scan bypass mux as a cell
of its own, the flow reads its constraints again once each stage's
parasitics are in place and repairs hold on the extracted routes, and the
spare stage places at least 60 groups. Run ``record-1.4`` met setup by
68.2 ps at SS and hold by 16.6 ps at FF and 44.1 ps at SS, with 13.233 mW
in standard cells on the workload run at TT against the grade's bar of
15.03 mW (release 1.3's 13.529 mW scaled by 1.25 / 1.125).

Release 1.5 changes one function after the masks of release 1.4, on every
instance, as a metal-only ECO on the release 1.4 layout with its spare
cells: the counters' holding register keeps the number of the counter that
it was copied from and a valid bit, which the core reset clears, and a
high-byte read of another counter, or with the valid bit clear, is answered
with an error and data 0 (the interface notes, section Registers, give every
case). The RTL, model and testbench of release 1.4 stay as they are, so that
its database still rebuilds byte for byte, and the change is a patch that
the build applies to a copy of them.

The three new flops are spare ``DFFHQNx1`` cells on ``core_clk``, two in the
spare group nearest the holding register and one in the group nearest the
reply registers. The spare flops have no reset pin, so the core reset
reaches the valid bit through a spare ``AOI21`` in front of its D input,
as the section Spare cells intends. The two tag flops load through a spare
``AOI22`` and ``OAI22`` on the holding register's own load enable, two
``XNOR2`` and a ``NAND2`` compare the tag with the address, and an ``OAI21``
with the decoded high-byte read gives the condition under which a
high-byte read is answered. That condition takes the place of one of the
two issue-stage inputs of each reply data bit's AND term, so the data bits
need no gate, and two ``NAND2`` add the bad high-byte read to the existing
error term. Twelve spares are used.

The fix changes V1, M2, V2 and M3, and holds M1, V3 and every layer above
and all base layers. Unlike release 1.2, which routed every changed net
again whole on M2 to M4, the ECO keeps the old wires of each changed net,
cuts back only the branches that led to pins the net lost, and routes only
the new connections, on M2 and M3. The unused spares stay tied and
dont_touch for the next fix.

Release 1.6 mends one fault after the masks of release 1.5, on every
instance, as a metal-only ECO on the release 1.5 layout with its spare
cells. In release 1.5 and before, after an elastic-buffer overflow the
search could lock at once on a marker that waited ahead of the lost words,
and the slots after it were read with that lane out of step until two misses
dropped lock a marker period later. Each lane now has a drain flag (section
Loss of lock). Its RTL change is a second patch on the copy that carries
release 1.5's. The same patch makes the lane receive unit's pointer
assertion hold in ``shift`` and while the clocks change between modes, which
changes no logic.

The four drain flags are spare ``DFFHQNx1`` cells in the two spare groups
nearest the lanes' head registers, two lanes to a group. A flag's next
state is a spare ``OAI21`` of the flag and the lane's head-valid and
overflow registers, all taken from inverted outputs (an ``OAI22`` with one
input left on its low tie serves the second lane of a group). A spare
``INVx2`` and ``NAND2`` give the inverse of the masked marker, which takes
the place of the raw marker at every pin of the deskew but the head
register's own hold path and the swap's. Where a gate reads the marker
itself (lane 2), a spare ``NOR2`` of the raw inverse and the flag gives it
in one gate, with the flag inverted once more by a spare ``AOI22``. Eighteen
spares are used, thirty in all with release 1.5's.

The fix changes V1, M2, V2 and M3 again and holds every other layer. A pin
that moves to another net may lie under wires of other nets that shut its
access in, so the ECO cuts those wires too and routes them again, and it
never cuts a net that reaches a macro.
