Chitwan-IPK interface
=====================

``chitwan_ipk`` takes four SERDES lanes of one 200G lane group and packs the
bytes of up to 64 channels into 32-byte segments for the packet buffer. This
document gives everything that is seen at the ports and at the ring's
registers, in enough detail to build a checker from it. The architecture and
its budgets are in the specification.

Ports
-----

All ports are scalars or packed vectors. Inputs marked *registered* go into a
flop before any logic. Every output comes straight from a flop.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     -
     - Core clock, 1.25 GHz (800 ps) from release 1.4; the same layout
       serves the 1.125 GHz part (888.88 ps)
   * - ``core_rst_n``
     - in
     - async
     - Core reset, active low
   * - ``rx_clk0`` .. ``rx_clk3``
     - in
     -
     - Recovered clock of lane N, 830.08 MHz +-100 ppm
   * - ``rx_rst_n0`` .. ``rx_rst_n3``
     - in
     - async
     - Reset of lane N, active low
   * - ``rx_data0[63:0]`` .. ``rx_data3[63:0]``
     - in
     - ``rx_clkN``
     - Lane word, registered. Byte 0 (``[7:0]``) is first in stream order
   * - ``rx_ctl0[4:0]`` .. ``rx_ctl3[4:0]``
     - in
     - ``rx_clkN``
     - Sideband ``{start, end, count[2:0]}``, registered
   * - ``seg_valid``
     - out
     - ``core_clk``
     - A segment is offered
   * - ``seg_data[255:0]``
     - out
     - ``core_clk``
     - Segment bytes, byte k in ``[8k+7:8k]``
   * - ``seg_desc[23:0]``
     - out
     - ``core_clk``
     - Segment descriptor (below)
   * - ``seg_ready``
     - in
     - ``core_clk``
     - The packet buffer takes the segment. Not registered
   * - ``ring_clk``
     - in
     -
     - Ring clock, 250 MHz
   * - ``ring_rst_n``
     - in
     - async
     - Ring reset, active low
   * - ``ring_in_data[7:0]``, ``ring_in_valid``
     - in
     - ``ring_clk``
     - Ring bytes from the previous node, registered
   * - ``ring_out_data[7:0]``, ``ring_out_valid``
     - out
     - ``ring_clk``
     - Ring bytes to the next node
   * - ``scan_en``, ``test_mode``
     - in
     -
     - Scan shift enable, test mode (0 in functional use)
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     -
     - Scan chains. ``scan_out`` is 0 in the RTL; chains are stitched in layout

Lane words
----------

Each lane delivers one 64-bit word and its sideband in every ``rx_clkN``
cycle. There is no valid strobe: every cycle carries a word, which may be an
idle word.

.. list-table::
   :header-rows: 1

   * - ``start``
     - ``end``
     - Word
     - Valid bytes
   * - 0
     - 0
     - data inside a packet
     - ``count`` bytes from byte 0; ``count`` 0 means all 8
   * - 1
     - 0
     - first word of a packet
     - as above
   * - 0
     - 1
     - last word of a packet
     - as above
   * - 1
     - 1
     - control word: marker or idle
     - none

A control word is an alignment marker when ``rx_data[63:16]`` is
``48'h4950_4B4D_524B``, ``rx_data[15:8]`` is the lane's own number (0 to 3)
and ``rx_data[7:1]`` is zero. ``rx_data[0]`` is the marker's swap flag. Any
other control word is an idle word. A marker carrying another lane's number
is treated as an idle word.

Packets are at least 64 bytes long, so a packet never starts and ends in one
word, and a 32-byte slot holds at most one packet end and one packet start.

Slots and markers
-----------------

The sender stripes its stream over the four lanes. Words at the same index on
the four lanes form a *slot*. Every 1024th slot is a *marker slot*, with a
marker on every lane; the other 1023 slots of a marker period are *data
slots*. The valid bytes of a data slot belong to one channel, in the order
lane 0, lane 1, lane 2, lane 3, each word's valid bytes from byte 0 upwards.

The lanes may arrive skewed by up to 48 words against each other. The block
aligns them at the markers (lock) and then reads one slot per core cycle
whenever all four elastic buffers hold a word.

Lock
~~~~

Searching, the block discards words on each lane until the lane's oldest word
is a marker, and holds that lane there. When all four lanes hold a marker,
the four markers are removed together as a marker slot and the block is
locked. If a held lane's fill, as seen by the core, exceeds 52 words before
all four lanes hold a marker, all held lanes are released and the search
starts again; the next marker on each lane then locks it. Lock is reached
within two marker periods of the start of a search.

Locked, the block expects a marker slot every 1024 slots. At the expected
slot, the four words are removed as a marker slot, whether or not they are
markers. A marker slot with a marker on every lane is good and clears the
miss count. An expected slot without four markers, or a marker on any lane at
another slot, is a miss (one miss for the slot, however many of its lanes
carry a marker); a marker at an unexpected slot is read as an idle word. Two misses in a row drop lock.

Lock is also dropped when any elastic buffer overflows, when any lane is
reset and when the core is reset. Dropping lock:

* cancels every slot in flight in the core pipeline (no state write, no
  segment from it),
* clears all 64 channel-valid bits, so that every channel starts afresh from
  zero state and drops bytes until a packet start,
* and starts a new search.

After an overflow the search first drops every word of the overflowed lane
until its buffer is empty, at most about 250 core cycles, markers that arrive
in that time included, so the block locks only on markers written after the
loss. Lock then comes at the first marker slot after the drain, within two
marker periods of the loss.

Segments already in the segment queue are still delivered. A packet that was
open when lock dropped is never completed: its later bytes are dropped, and
the next segment of that channel starts with a new packet and sequence number
0.

The channel calendar
--------------------

A calendar names the channel of each data slot. It has a level-1 table of 32
entries, each naming one of 8 port groups, and for each group a level-2 table
of ``CAL_L2_DEPTH`` entries (32 in this build), each a valid bit and a 6-bit
channel. There are two banks of all tables: the active bank, which is read,
and the shadow bank, which the ring writes.

For each data slot the calendar takes ``g = L1[i]`` and the entry
``L2[g][ptr[g]]``, then advances ``i`` modulo 32 and ``ptr[g]`` modulo
``CAL_L2_DEPTH``. The slot goes to the entry's channel if the entry is valid;
a slot whose entry is not valid is dropped. Marker slots do not step the
calendar.

Every marker slot restarts the calendar: ``i``, every ``ptr[g]`` and the
round count go to 0, so the first data slot after a marker uses
``L2[L1[0]][0]``. The sender must follow the same rule, which is what keeps
both ends at the same calendar position; markers are the only alignment
event.

Swap
~~~~

Software loads the shadow bank over the ring and then requests a swap. From
the request until the swap takes effect, the swap is *pending*: the shadow
bank is locked, a write to it is rejected (error response, sticky flag set),
and a second swap request has no effect. The swap takes effect at the first
marker slot whose lane-0 marker has its swap flag set while a swap is pending.
That marker slot restarts the calendar on the new active bank. A swap
exchanges the banks, so the shadow bank then holds the tables that were
active. The sender sets the swap flag on the marker at which it changes
calendars, so both ends change at the same slot. Software lets the sender
change calendars only after it reads status bit 0 as 1. The sender then
flags every marker from that one on until software reads bit 0 as 0. A
flagged lane-0 marker lost to a line error (a miss) then delays the swap by
one marker period, in which the block still reads slots by the old calendar.
A flagged marker with no swap pending changes nothing. Swaps must be at least two marker periods apart.

After a swap, the block watches one full calendar round (32 x
``CAL_L2_DEPTH`` data slots) and notes each channel that gets a slot. A
channel that gets none has left the calendar; if its residue holds a packet
end, it is flushed (below) in a cycle in which no data slot is read.

Packing
-------

Each channel has a *residue* of 0 to 31 bytes. A data slot's valid bytes are
appended behind the channel's residue. When residue plus slot reach 32 bytes
or more, the first 32 bytes leave as one segment, and the rest (at most 31
bytes) is the new residue. A slot therefore emits at most one segment.

A channel is *in a packet* from a start word until its end word. Bytes of a
channel that is not in a packet, before the slot's start word, are dropped.
A channel whose valid bit is clear starts from zero state (residue empty,
sequence number 0, not in a packet).

A segment may hold the end of one packet and the beginning of the next. Its
descriptor gives the end's byte offset.

Flush
~~~~~

A data slot of a channel that brings no valid bytes while the channel's
residue holds a packet end *flushes* the residue: its bytes up to and
including the packet end leave as a short segment, padded with zero bytes.
Bytes of the next packet that follow the end in the residue stay, moved to
the front of the residue. A flush and a full segment never fall in one slot.
A slot with no valid bytes and no packet end in the residue changes nothing.
So a packet's tail leaves with the channel's next data slot that brings no
valid bytes, or sooner in a segment that the next packet's bytes fill.

Segment descriptor
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[5:0]``
     - ``chan``
     - channel
   * - ``[13:6]``
     - ``seq``
     - segment sequence number of the channel, modulo 256; 0 for the first
       segment after the channel starts from zero state
   * - ``[14]``
     - ``sop``
     - the first byte of a packet is in this segment
   * - ``[15]``
     - ``eop``
     - the last byte of a packet is in this segment
   * - ``[20:16]``
     - ``end_off``
     - offset of that last byte (0 to 31); 0 when ``eop`` is 0
   * - ``[21]``
     - ``short``
     - a flushed segment: bytes ``0 .. end_off`` are valid, the rest are 0
   * - ``[23:22]``
     -
     - 0

Segment port
~~~~~~~~~~~~

``seg_valid``, ``seg_data`` and ``seg_desc`` follow valid/ready rules: a
segment is taken in a cycle with ``seg_valid`` and ``seg_ready`` both 1, and
an offered segment holds until it is taken. ``seg_ready`` may change in any
cycle and may be low for any time. ``seg_ready`` goes straight to the output
register's load enable and the queue's pop, so its path inside the block is
short (the specification's budget leaves 417 ps less setup).

Segments of one channel leave in slot order. Segments of different channels
leave in the order of the slots that completed them.

The segment queue holds 8 segments. A data slot is read from the elastic
buffers only when the queue's free entries cover every slot already in
flight, so the queue never overflows. While ``seg_ready`` stays low the
block stops reading slots and the elastic buffers fill. A stall longer than
the buffers' spare depth overflows one of them: the lane's newest words are
discarded, the overflow counter counts, and lock drops before any slot with a
missing word is read (see Lock for the search that follows). With 48 words of skew, a single stall of up to 13
core cycles at 1.125 GHz, or 16 at 1.25 GHz, is always absorbed once the
buffers have caught up from the last one (the specification, section Stall
tolerance, derives the figures); with little skew, about 70 core cycles.

Latency
~~~~~~~

A segment reaches ``seg_valid`` 7 core cycles after the elastic-buffer read
of the slot that completed it, when the queue is empty and ``seg_ready`` is
1.

Throughput
~~~~~~~~~~

The block reads one slot in every core cycle in which all four elastic
buffers hold a word. Lanes at line rate bring 0.74 slots per core cycle, so
with ``seg_ready`` high the lanes are never stalled.

The ring
--------

The ring is a daisy chain of nodes on ``ring_clk``. Bytes move in frames of
four consecutive valid bytes.

.. list-table::
   :header-rows: 1

   * - Byte
     - Bits
     - Meaning
   * - 0
     - ``[7:0]``
     - hop count
   * - 1
     - ``[7]``
     - response: 1 in a frame that a node has answered
   * -
     - ``[6]``
     - write (1) or read (0)
   * -
     - ``[5]``
     - error, set in a response
   * -
     - ``[4:3]``
     - 0
   * -
     - ``[2:0]``
     - address bits 10 to 8
   * - 2
     - ``[7:0]``
     - address bits 7 to 0
   * - 3
     - ``[7:0]``
     - write data, or read data in a response

A node passes a response frame on unchanged. It passes a request frame whose
hop count is not 0 with the hop count lowered by one. It executes a request
frame whose hop count is 0 and sends on the response: bytes 0 and 2 as in
the request, byte 1 with the response bit set and the error bit as below,
byte 3 holding the read data (reads) or the written data (writes). A node
stores a whole frame before it sends it on: the next node samples a passed
frame's first byte at the second ``ring_clk`` edge after the one at which
this node sampled its last byte, and a fragment's at the third. A response leaves at most
20 ring cycles after the last byte of its request.

The ring master must leave at least 24 idle ring cycles after each frame. A
byte with ``ring_in_valid`` low between the bytes of a frame ends the frame;
such a fragment is passed on as it came if its hop count was not 0, and
otherwise dropped.

An error response is given to a write to a locked shadow bank, to a write of
a level-2 entry beyond ``CAL_L2_DEPTH``, to a write to a read-only register, to
an address that is not mapped, and while the core is in reset. While the
ring node itself is in reset, nothing is taken from ``ring_in``.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Access
     - Register
   * - ``0x000 + i`` (i < 32)
     - write
     - shadow level-1 entry i: data ``[2:0]`` is the group
   * - ``0x100 + 32 g + e`` (g < 8, e < ``CAL_L2_DEPTH``)
     - write
     - shadow level-2 entry e of group g: data ``[6]`` valid, ``[5:0]``
       channel
   * - ``0x200``
     - write
     - control: data ``[0]`` requests a swap, ``[1]`` clears the
       rejected-write flag
   * - ``0x200``
     - read
     - status: ``[0]`` swap pending, ``[1]`` locked, ``[2]`` a write was
       rejected since the flag was last cleared
   * - ``0x210`` + 2k
     - read
     - counter k, bits 7 to 0. The read also copies bits 15 to 8 into the
       holding register
   * - ``0x211`` + 2k
     - read
     - the holding register
   * - ``0x218``
     - read
     - high-water mark
   * - ``0x219``
     - read
     - 0

Reads of a write-only address return 0 with no error, and so do reads of a
level-2 address with e from ``CAL_L2_DEPTH`` to 31. Every other access
that the table does not list gets an error response: a read or write of an
unmapped address, and a write to a read-only address (``0x210`` to
``0x219``). The data of an error response to a read is 0, and the response
to a write carries the written byte, as every write response does. A write
answered with an error while the core is out of reset sets status bit 2 and
counts in counter 3, and it changes nothing else. So a write to a counter
address leaves that counter and the holding register as they were. The flag
and counter 3 show the write before its response leaves the node.

Counters are 16 bits and are cleared by the core reset, not by the ring
reset. From release 1.2 a counter saturates: it stops at 0xFFFF, and an
event that finds it at 0xFFFF leaves it at 0xFFFF. The events themselves
are unchanged, so a rejected write still sets status bit 2 while counter 3
stands at 0xFFFF, and a read of the low byte still copies the high byte
into the holding register. Release 1.1 and the databases before it wrap to
0 instead (see the specification, section Releases).

.. list-table::
   :header-rows: 1

   * - k
     - Counter
   * - 0
     - segments taken at the segment port
   * - 1
     - losses of lock
   * - 2
     - core cycles in which at least one elastic buffer overflowed
   * - 3
     - rejected ring writes: every write answered with an error while the core
       is out of reset

Software reads a counter in two accesses: the low byte first, then the high
byte of the same counter, with no read of another counter's low byte in
between. The low-byte read copies bits 15 to 8 of the counter into the
holding register in the same core cycle in which it reads bits 7 to 0, and
the high-byte read returns that copy. The two bytes therefore form one value
even while the counter counts. Only a read of a low-byte address loads the
holding register, so reads of other registers and writes between the two
accesses do no harm.

From release 1.5 the holding register also keeps the number of the counter
that it was copied from (the tag) and a valid bit. A low-byte read of
counter k copies bits 15 to 8 of counter k, sets the tag to k and sets the
valid bit. The core reset clears the valid bit; neither reset clears the
byte or the tag, which no response shows while the valid bit is clear. A
high-byte read of counter k returns the copy only while the valid bit is
set and the tag is k. Any other high-byte read gets an error response with
data 0. Such a read is not a write, so it is not counted in counter 3 and
does not set the rejected-write flag, and it changes neither the holding
register, nor its tag, nor its valid bit.

.. list-table::
   :header-rows: 1

   * - Case (release 1.5)
     - High-byte read of counter k
     - Reason
   * - The last low-byte read since the core reset was of counter k
     - bits 15 to 8 of counter k at that read, no error
     - the order that software keeps
   * - The last low-byte read since the core reset was of another counter j
     - error, data 0
     - the copy belongs to counter j, and returning it would give a wrong
       16-bit value without a sign
   * - No low-byte read since the core reset, including the first read after
       power-up
     - error, data 0
     - there is no copy since the counters were cleared; the valid bit has
       no reset pin of its own and is cleared by the core reset, which the
       block needs after power-up (section Resets)
   * - A second high-byte read of counter k after the first, with no
       low-byte read in between
     - the same byte again, no error
     - a read changes nothing but the holding register and the high-water
       mark, so software may repeat a read whose response was lost; the copy
       stays valid until the next low-byte read or core reset
   * - A low-byte read that the core carries out in the first cycle of a core
       reset, or before it while its response is still on its way
     - error, data 0: the byte and the tag are loaded, but the reset clears
       the valid bit, and it wins over the read in the same cycle
     - after every core reset the valid bit is clear, whatever was in
       flight. The low-byte read's own response carries an error when the
       reset reaches the ring side before the core's acknowledge, and the
       read data otherwise, so software that sees a core reset reads its
       counters again
   * - A low-byte read answered with an error during the core reset
     - error, data 0, as with no low-byte read
     - requests that arrive during the reset do not reach the core and load
       nothing
   * - A ring reset alone since the low-byte read of counter k
     - bits 15 to 8 of counter k at that read, no error
     - the ring reset clears neither the counters nor the holding register,
       so the copy still belongs to the counter's present run; a command in
       flight at the ring reset is abandoned before it reaches the core or
       after it has loaded the register, and either way the register holds
       a whole copy of one counter

Releases 1.4 and before have neither the tag nor the valid bit, and neither
reset clears their holding register. There a high-byte read never gets an
error and returns whatever the last low-byte read copied, whichever counter
it names: with counter 0 at 0x0412 and counter 1 at 0x0334, a read of
``0x210`` and then one of ``0x213`` give 0x12 and 0x04. After a core or ring
reset it returns the byte copied before the reset, and with no low-byte read
since power-up an unknown byte (X in simulation).

Software that reads counters from more than one thread must keep the two
accesses of a counter together, for example under one lock. From release
1.5 a high-byte read that another thread's low-byte read has overtaken gets
an error, and the counter is read again; in releases 1.4 and before it must
also read a counter again when a core reset falls between its two accesses.

Address ``0x218`` reads the high-water mark: the largest elastic-buffer fill
seen by the core, over all lanes, since the core reset or the last read of
``0x218``, which clears it. ``0x219`` reads 0.

While the core is in reset, the node answers every request at once with an
error. A request that is still waiting for the core when the reset reaches
the node is answered with an error too, whether or not the core has carried
it out. The data of these responses is 0 for a read, and a write's response
carries the written byte. Requests that arrive during the reset do not reach
the core, so they are not counted and do not load the holding register. A
high-byte read after the reset gets an error from release 1.5, and returned
the byte copied before the reset in releases 1.4 and before.

Change made in release 1.5
^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.5 is the one functional change since release 1.2, made as a
metal-only fix on the release 1.4 layout (see the specification, section
Releases). Error responses during the core reset and writes to the
read-only addresses stay as described above, because the error bit already
tells software what happened, and counter 3 is meant to count every rejected
write.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The holding register also keeps the number of the counter it was
       copied from and a valid bit, which the core reset clears. A
       high-byte read of another counter, or with no low-byte read since the
       core reset, gets an error response with data 0. It is not counted,
       since counter 3 counts writes only.
     - In releases 1.4 and before such a read returns the byte of another
       counter, a byte copied before the counters were cleared, or an
       unknown byte after power-up, and nothing in the response shows it.
       Two threads whose counter reads interleave then get a wrong 16-bit
       value. The change adds three flops and a two-bit compare, and
       software that keeps to the order above sees no difference.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Slots of one channel one to five cycles apart
     - Each slot sees the state left by the one before, exactly as if the
       slots were far apart (forwarding and write-through)
   * - A flush and the next slot of the same channel one cycle later
     - The next slot starts from the residue that the flush left: empty, or
       the next packet's bytes that followed the end
   * - State read and write of one entry in one cycle
     - The read returns the old word; the pipeline forwards the new one
   * - Ring write to the shadow bank and a swap at a marker in one cycle
     - Cannot happen: the shadow bank is locked while a swap is pending
   * - Swap request while a swap is pending
     - No effect
   * - Flagged marker with no swap pending
     - No effect
   * - Swap request and a flagged marker slot in one cycle
     - The order is free: the swap takes effect at that marker slot or at
       the next flagged one
   * - Elastic-buffer write and read of one word
     - Cannot happen: the write side writes only below the synchronized read
       pointer plus 64
   * - Segment taken and a new segment completed in one cycle
     - Both: the queue pops and pushes in the same cycle

Resets
------

Each domain has its own active-low reset. A reset is asserted
asynchronously at the pin. Inside its own domain it acts from the first
edge of its clock after the pin falls: nothing is taken at that edge, and
``seg_valid`` and ``ring_out_valid`` are 0 after it. It is released two
clock cycles after the pin rises. Where a reset reaches a
domain that keeps running, both its assertion and its release pass through a
two-stage synchronizer first. A reset pin must stay low for at least 64 ns.

A side of a crossing that enters reset stops its transfers at once, but
clears its pointer or handshake only after the other side has seen the
reset. The write side of an elastic buffer clears its write pointer at the
fourth ``rx_clkN`` edge after its reset starts, 3 to 4 cycles (3.6 to 4.8
ns) later, and the core sees a lane reset within 2.7 ns at 1.125 GHz (2.4
ns at 1.25 GHz). The read side clears its read pointer at the sixth
``core_clk`` edge, 5 to 6 cycles later (4.4 to 5.3 ns at 1.125 GHz, 4.0 to
4.8 ns at 1.25 GHz), and a lane sees the core reset within 3.6 ns. So
neither side ever samples a pointer that jumps while it is running.

.. list-table::
   :header-rows: 1

   * - Reset
     - Own domain
     - Other domains
   * - ``rx_rst_nN``
     - lane N's write side: pointers and sideband cleared, words discarded
     - core: lane N's read pointer cleared and lock dropped; the lane
       relocks at its next marker after both sides are out of reset
   * - ``core_rst_n``
     - everything on ``core_clk`` but the counters' holding register and its
       tag: lock, calendars (every level-2 entry invalid and every level-1
       entry group 0, in both banks), channel-valid bits, pipeline, queue,
       counters, and from release 1.5 the holding register's valid bit
     - every lane's write side is held in reset until the core is out of
       reset; the ring node answers with an error and abandons a command in
       flight
   * - ``ring_rst_n``
     - the ring node: frames in progress are dropped
     - core: a command in flight from the ring is abandoned (a write that the
       core has not yet taken is not made)

While a lane is in reset, its words are discarded. Counting the first edge
of its clock after the pin rises as edge 1, the domain works normally from
edge 3 (edge 4 when the pin rises within the synchronizer's setup time of
edge 1). A lane word or ring byte sampled at edge 3 is taken, and one
sampled at edge 2 is not. From then on the logic behind each port accepts
its normal traffic: lane words are written (a lane that has just left reset
discards words until its next marker, since lock needs one), ``seg_ready`` is
obeyed, and a ring frame is taken.

Test mode
---------

``test_mode`` 1 bypasses the reset synchronizers, so that scan shift is not
disturbed, and ``scan_en`` 1 shifts the chains. Both are 0 in functional use.
There are sixteen chains: eleven on ``core_clk``, one on each ``rx_clkN`` and
one on ``ring_clk``; chain n runs from ``scan_in[n]`` to ``scan_out[n]``.
