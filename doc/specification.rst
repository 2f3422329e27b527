==========================
Siracusa-FBC Specification
==========================

Siracusa-FBC compresses the scan fail vectors of four tester channels into one log, ordered by
pattern, and drains that log to the scan card's memory controller. It is built in ASAP7 on two
levels. The channel partition ``fbc_channel`` is hardened once and placed four times
(``u_channel0`` to ``u_channel3``). The top ``fbc_top`` holds the merge, the log memory, the
pattern directory, the drain and the register block.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period
     - Enters at
     - Domain
   * - ``clk_vec0`` to ``clk_vec3`` (``clk_vec`` in the partition)
     - 1.000 ns or longer
     - south pin under each partition
     - capture, window store, encoder, packer, counters, FIFO write side, channel registers
   * - ``clk_core``
     - 0.800 ns
     - northeast corner
     - FIFO read side, channel buffers, merge, log write, SRAMs, directory, drain
   * - ``clk_ctl``
     - 10.0 ns
     - northeast corner
     - register port and the configuration masters
   * - ``scan_clk``
     - 4.0 ns
     - northeast corner
     - every flop, in shift mode only

The clocks are asynchronous to each other. Setup uncertainty is 3% of each period (30 ps,
24 ps, 300 ps and 120 ps) and hold uncertainty is 10 ps, in both modes. Derates are 5% early and
late on cells and nets, and 10% on the SRAMs, which have a typical view only.

Function holds while ``clk_core``'s period is at most 1.13 ns, the limit that the park of the FIFO
flush handshake sets (section FIFO flush handshake). Rates and latencies are given at 1.000 ns for
``clk_vec`` and 0.800 ns for ``clk_core``.

Data flow
=========

Channel
-------

A channel takes one 64-bit fail vector per ``clk_vec`` cycle. ``fbc_ch_capture`` registers
``fv_*`` at the port and forms the masked vector ``fail & ~mask`` in a second stage. Everything
downstream, the pin counters included, sees only the masked vector. Which vectors belong to a
pattern is specified in Siracusa-FBC Interface, section Vector ports.

``fbc_ch_window`` cuts each pattern into windows of up to eight consecutive valid vectors. A
window closes after its eighth vector or at the last vector of the pattern. For every vector the
unit forms a 16-bit group mask (bit g is the OR of pins 4g to 4g+3) and a failing bit, which is
set when the masked vector is not zero. Failing vectors are written into a ring of 16 slots of 64
bits. The write position advances once per valid vector of the pattern, and a slot written by a
failing vector stays held until the encoder has read it. Closed windows and pattern ends enter a
16-entry descriptor queue in order.

``fbc_ch_encoder`` has three stages. It pops descriptors and reads one failing vector per cycle,
frees its slot, and emits a fragment with the group mask and the failing 4-bit groups, with the
window's vector mask in front of the first one. ``fbc_ch_packer`` appends fragments to a residue
and writes 60-bit payloads into the FIFO, one per cycle at most.

``fbc_ch_counters`` holds 64 saturating 12-bit counters. A counter is incremented for each valid
vector of an open pattern in which its masked pin fails, in dropped windows too. The counters are
clock-gated per group of four pins and cleared by ``rst_vec_n`` and by ``CLEAR_COUNTERS``.

``fbc_ch_fifo`` holds ``FIFO_DEPTH`` words of 68 bits (kind 2, payload 60, fail count 6), each
entry behind its own clock gate. Its pointers cross in Gray code through ``fbc_sync``. The read
side runs on ``clk_core`` and sends one word per cycle at most on ``lw_*`` while it holds
credits. ``FIFO_DEPTH`` is 32 by default (section Burst and FIFO depth), 8 and 16 are allowed,
and it is never overridden at instantiation.

Top
---

Each channel's words enter a 4-entry channel buffer (``fbc_chbuf``) beside the merge, directly
from ``lw_*``. A top flop pulses ``lw_credit`` once for every word popped. Nothing combinational
crosses the partition boundary.

``fbc_merge`` grants up to two words per cycle, at most one per channel, round robin. A channel
is eligible when its buffer holds a word and it has not yet ended the current pattern, and after
each cycle the priority pointer moves to the channel after the last one granted. Grant, buffer
pop and write-pointer update close in one cycle.

``fbc_logwrite`` writes the granted words at addresses ``a`` and ``a+1`` of an 11-bit circular
pointer. The bank is ``address[2:0]`` and the row ``address[10:3]``, so the two writes of a cycle
always reach different banks. One register stage at the banks holds address, data, write enable
and chip enable for each bank. ``fbc_logmem`` is eight ``fbc_sram_256x64`` (``fakeram_256x64``),
2,048 words, with read data one cycle after the access.

``fbc_directory`` is two ``fbc_sram_256x32`` (``fakeram7_256x32``) used as fill page and drain
page. The merge writes one entry into the fill page when a pattern closes. The pages swap when the
drain page has no unconsumed entry and the fill page holds at least one. A swap never shares a
cycle with an entry write, and it waits for the write to finish.

``fbc_drain`` reads the log in address order, one read per cycle at most, and sends every written
word unchanged on ``drn_data``. It follows the write pointer inside the open pattern, so a
pattern's words leave while the pattern is still being written, but it reads only words whose
write has completed. It never sends past the last word of the oldest closed pattern whose trailer
is still owed, and after that word it sends the trailer. A pattern with a word count of 0 gets its
trailer directly. A read that meets a write on its bank waits one cycle in a holding register in
``fbc_logwrite`` and then goes ahead, because the next cycle's writes go to the banks after that
one. Words are freed for the merge as they are read. ``drn_data`` and ``drn_valid`` come straight
from flops through a 2-entry output skid buffer.

Each configuration field lives only in the domain that uses it, with no shadow copy. The pin mask
is in the channel (``clk_vec``), and the cap, the enables and the arm state are in the merge
(``clk_core``). ``fbc_regs`` (``clk_ctl``) reaches them through 4-phase request/acknowledge
handshakes, one master per channel and one into ``clk_core``. The register map is in
Siracusa-FBC Interface, section Registers.

Formats
=======

Window record
-------------

A channel writes one bit stream per pattern, packed LSB first. Every window, empty ones
included, contributes one record:

- ``vmask[7:0]``, in which bit i is set when the i-th vector of the window failed,
- then for each failing vector, in ascending i, its ``gmask[15:0]`` followed by the 4-bit value
  of each group g set in the group mask, in ascending g (pin 4g+k at bit k of the value).

Every field is a multiple of 4 bits, so a group never straddles two payloads. A fragment is what
the encoder emits in one cycle: the vector mask (with the window's first failing vector, or alone
for a window without one), a group mask and its groups. The largest is 8 + 16 + 64 = 88 bits.

A failing vector never has a zero group mask, so ``vmask = 8'h01`` followed by
``gmask = 16'h0000`` cannot occur in a record. We use it as an escape. The 40 bits
``8'h01, 16'h0000, count[15:0]`` mean that ``count`` windows of this pattern were dropped directly
in front of the next record. Drops at the end of a pattern are written as an escape just before
the pattern's end, with no record after it. The count saturates at ``16'hFFFF``, and past that
point the decoder loses the vector positions of later windows in the pattern.

Packing and flush
-----------------

The packer keeps a residue of r bits, a multiple of 4, in three 60-bit slots. A fragment of f
bits is appended at bit r. When the residue holds no whole slot, no end marker is owed and r + f
reaches 60, the packer writes the low 60 bits as a data word (kind 0) in the same cycle and keeps the rest. Otherwise a
whole slot leaves as a word in each cycle in which the output is free. The packer accepts a
fragment when r + f is at most 180, or at most 240 when a slot leaves in the same cycle, and only while
fewer than four of its words are on their way to the FIFO (word register, fail count stage and a
4-entry output queue). The output queue can therefore always take a word, and the packer keeps one
word per cycle without a ready from the FIFO.

A partial word is flushed as kind 1: the residue bits, a single 1 at bit r, then zeros. The
decoder recovers the stream bits by dropping the highest set bit and everything above it. With
r > 0 the packer writes the flush in the third consecutive cycle in which it accepts no fragment.

A pattern's end arrives with its last fragment. The packer pads the pattern's tail to a whole slot,
and the tail leaves as data words, the last of them as a flush if the tail does not end on a word
boundary. The end markers follow, before any word of the next pattern. The next pattern's fragments
are appended in the slots above the tail meanwhile, so a pattern end costs the encoder no cycle. A
further end waits until the previous end's tail has left and at most its last marker is owed.

Words on the link
-----------------

A word in the FIFO and on ``lw_word`` is ``{kind[1:0], payload[59:0]}``, and ``lw_fails`` gives
the number of set bits in the 4-bit group values that lie in the payload.

.. list-table:: Link words
   :header-rows: 1

   * - Kind
     - Payload
     - Meaning
     - ``lw_fails``
   * - 0
     - 60 stream bits
     - data
     - fails in the payload
   * - 1
     - stream bits, a single 1, zeros
     - flushed data
     - fails in the stream bits
   * - 3, bit 59 = 0
     - bit 0 overflow flag, bit 1 order lost, other bits 0
     - end of pattern
     - 0
   * - 3, bit 59 = 1
     - all other bits 0
     - restart marker
     - 0

Kind 2 never appears on the link. After a pattern's flush the packer writes one end marker, with
bit 0 the pattern's overflow flag and bit 1 the channel's ``order_lost`` status at that time. It
then writes one further end marker, with bit 0 set, for each wholly dropped pattern recorded in the
same queue entry (section Drops and pattern ends).

The FIFO's vector side writes a restart marker as its first word every time the FIFO flush
handshake completes, which happens after ``rst_vec_n``, after a ``RESTART`` and after a reset of
the read side. The merge consumes end and restart markers and never writes them into the log.

Log words
---------

.. list-table:: Words in the log and on the drain
   :header-rows: 1

   * - Word
     - [63:62]
     - [61:60]
     - [59:0]
   * - data
     - channel number
     - kind (0 or 1)
     - payload as received
   * - cap tag
     - 0
     - 2
     - [51:48] channels that lost words, [47:32] suppressed word count (saturating),
       [31:0] suppressed fail sum (saturating), other bits 0
   * - trailer (drain only)
     - 0
     - 3
     - [59:32] pattern number since arming (28 bits, wrapping), [31:0] directory entry

.. list-table:: Directory entry
   :header-rows: 1

   * - Bits
     - Field
   * - [10:0]
     - start address of the pattern's first word; for a pattern without words, the address that its
       first word would have taken
   * - [23:11]
     - word count, the cap tag included
   * - [27:24]
     - overflow flag of channel i at bit 24+i
   * - [28]
     - capped (a cap tag was written)
   * - [29]
     - reset flag (closed by a disarm or a restart marker)
   * - [30]
     - order lost
   * - [31]
     - 0 in the trailer

The word count reaches at most ``CAP`` + 1 = 4,096 (the cap tag after 4,095 data words), so it
needs 13 bits. The pattern number counts patterns since arming, from 0 for the first. Inside the
top, bit 31 of a stored entry marks the first pattern closed since arming. The drain numbers that
trailer 0 and each later one by adding 1, and it sends the bit as 0.

Drops and pattern ends
======================

Vectors are never back-pressured. When the word path stalls, the channel drops whole windows. A
window is dropped when one of its failing vectors finds its ring slot still held, or when the
descriptor queue has no room for it. A dropped window still counts its fails in the pin counters.
A drop sets the pattern's overflow flag and the channel's ``overflow_seen`` status, and adds one to
the channel's dropped-window count.

The descriptor queue holds three kinds of entry:

- WINDOW: ``vmask``, first slot, ``drops_before[15:0]``,
- WINDOW with END: the same fields with the pattern's overflow flag and
  ``dropped_patterns[7:0]``, for a pattern whose last window is kept,
- END: overflow flag, ``drops_before[15:0]`` (drops at the end of the pattern, the dropped last
  window included), ``dropped_patterns[7:0]``, for a pattern whose last window is dropped.

A pattern's last window carries its end and needs one free entry. Every other window needs two, so
that one entry always remains for an end. The end of a kept last window costs neither a queue entry
nor an encoder cycle, so patterns that fail on every vector can follow each other at one vector per
cycle.

A drop count belongs to the position where the drops happened. It travels in the next queued
entry of the same pattern and is cleared there, or at the pattern's end. The encoder writes an
escape for a non-zero ``drops_before`` ahead of the entry's own fragments or end request.

Pattern ends are never dropped. Because a plain window leaves a free entry behind it, a full queue
always ends in an entry that carries an end. An end that finds the queue full is folded into that
entry as ``dropped_patterns`` + 1, and no window of the folded pattern can be in the queue. Its
end marker later carries overflow = 1. If ``dropped_patterns`` would pass 255 it stays at 255 and
the sticky ``order_lost`` status bit is set. The merge can then no longer pair this channel's
patterns with the others, and every later end marker of the channel carries order lost until
``RESTART`` or ``rst_vec_n``.

Merge, cap and close
====================

A granted data word (kind 0 or 1) from an enabled channel is written while the pattern's count of
written data words is below ``CAP``. Past it the word is suppressed. Its ``lw_fails`` is added to
the suppressed fail sum, the suppressed word count grows by one, and its channel is marked in the
lost mask. A data word from a disabled channel is discarded. A granted end marker (kind 3,
bit 59 = 0) sets ``ended[i]``, ORs its bit 0 into ``overflow[i]`` and its bit 1 into the pattern's
order-lost flag, and uses a grant slot. End markers of disabled channels are used in the same way.

When ``ended`` = 4'hF the pattern closes. The merge writes one cap tag if any word was suppressed,
then the directory entry and increments the pattern number. Cap and enable writes are applied at
the next pattern close, or as soon as the merge is not armed (DISARMED or ARMING), also after a
disarm that closes nothing.
The close waits while any of these holds:

- the fill page holds 256 entries, whatever the drain page holds,
- the log memory has fewer than 3 free words,
- the word count and the suppressed-word sums have not caught up with the last grants, which they
  trail by up to two cycles to keep their adders off the grant path.

The merge also stops granting while the log memory has fewer than 3 free words. The drain frees
words inside the open pattern, so this stall ends while ``drn_ready`` is given. While the close
waits, every channel has ended and none is eligible, so the channel FIFOs fill and the channels
drop windows and fold ends as described above.

Arming
======

Logging is armed by a register write made between patterns. The merge has three states.

.. list-table:: Arm states
   :header-rows: 1

   * - State
     - Entered by
     - Words from the channel buffers
   * - DISARMED
     - ``rst_core_n``, a disarm, a restart marker while ARMED
     - popped and discarded
   * - ARMING
     - an arm request (pattern number and ``synced`` cleared)
     - Before the sync request every word is popped and discarded. After it, an unsynced channel's
       words are popped and discarded and its restart marker sets ``synced[i]``, while a synced
       channel's words wait.
   * - ARMED
     - ``synced`` = 4'hF
     - merged

An arm (``CONTROL`` write with bit 0 = 1) runs in ``fbc_regs`` in five steps:

1. A core request puts the merge into ARMING, and its acknowledge is awaited.
2. ``RESTART`` is written to all four channels at once, and all four acknowledges are awaited.
3. The four channel ``STATUS`` registers are read, all four at once, until every channel reports
   its FIFO running (bit 2).
4. A core write to the internal address 0xF, which the register port cannot reach, opens the sync,
   and its acknowledge is awaited.
5. ``reg_ack`` is given.

Each ``RESTART`` empties its channel's FIFO through the flush handshake and clears the window,
encoder, packer and pending state. The channel then waits for its next ``fv_pstart``, and the
restart marker written after the handshake is the first word that the merge keeps from it.

A restart marker from an earlier reset or ``RESTART`` can still be in flight when ARMING starts.
So that it cannot sync its channel, the merge discards every word until step 4 and counts a
channel as synced only while the last word it popped from that channel was a restart marker. Any
later word clears the channel's ``synced`` bit again. By step 4 the marker of this arm's
``RESTART`` has been written, because step 3 saw the FIFO running. After step 4 a further restart
marker from a synced channel is popped as well, so two markers in a row count as one.

A restart marker from channel i while ARMED means that the channel was reset or restarted. The
merge closes the open pattern at once, if the pattern has consumed any word or end marker, with
``overflow[i]`` and the reset flag set, and goes to DISARMED. A marker that arrives while the
channel has already ended the open pattern waits in its buffer and closes the next pattern
instead, which is the one whose words the channel lost. A disarm (``CONTROL`` write with bit 0 =
0) makes the same close with only the reset flag and goes to DISARMED. A disarm in ARMING goes to
DISARMED directly. An arm written while ARMED first closes the open pattern as a disarm does and
then arms, and an arm written in ARMING starts the sequence again.

The tester must send no ``fv_pstart`` on any channel from the ``CONTROL`` write until
``reg_ack``. Otherwise a channel whose ``RESTART`` lands before that pattern start logs the pattern
while another starts with the next one. If the first channel's words reach the merge before step 4
it never syncs and ``CONTROL`` keeps reading arming. If they arrive later the merge pairs the two
channels one pattern apart, which the hardware cannot detect. A pattern that is open on every
channel during the arm is cut on every channel and not logged.

Throughput and latency
======================

Latency
-------

A window's first log word must leave its channel within 24 vector cycles of the capture of the
window's first vector, with the merge idle and no contention. We count ``clk_vec`` cycles from the
edge that loads the first vector into the port register, for a full window of eight vectors.

.. list-table:: First-word latency
   :header-rows: 1

   * - Cycle
     - Event
   * - 0
     - first vector in the ``fv_*`` port register
   * - 1
     - masked vector registered
   * - 2
     - first vector in its ring slot, group mask and failing bit formed
   * - 7, 8
     - eighth vector in the port register, then masked
   * - 9
     - eighth vector in the ring, window closed, descriptor queued
   * - 10 to 12
     - encoder pops the descriptor and reads the slot, compacts the groups, and registers the
       first fragment at 12
   * - 13
     - fragment in the packer residue, or a full word in the packer's word register if r + f
       reaches 60
   * - 14, 15
     - no further fragment in the worst case
   * - 16
     - flush word in the packer's word register
   * - 17, 18
     - fail count of the word, then the packer's output queue
   * - 19
     - FIFO entry written and Gray write pointer registered
   * - 19 to 23
     - read side, 5 ``clk_core`` cycles (4.0 ns), ``lw_valid`` by 23

The five ``clk_core`` cycles are the crossing's path delay, bounded at 0.8 ns, the wait for the
next ``clk_core`` edge, one cycle for a late capture by the first synchronizer stage, the second
stage, and the output register, into which the entry is read when the pointers differ and a
credit is held. The worst case is 23 vector cycles against the limit of 24. A window that follows
drops sends its escape one cycle ahead of its first fragment, but drops only follow a stall, which
the requirement excludes. The RTL keeps these stage counts.

``lw_valid`` is not a top port, so the testbench checks the latency at the drain port, against
24 vector cycles plus 10 ``clk_core`` cycles (32 ns) from the capture of the first vector to
``drn_valid``, with ``drn_ready`` high. With the merge, the log memory and the drain idle the top
takes 6 cycles from ``lw_valid``: the channel buffer entry and its grant, the merge's output
register and write pointer, the bank register (where the drain sees the new write pointer and
issues its read), the SRAM write, the SRAM read, and the drain's output register. That gives
23 + 4.8 = 27.8 ns at worst.

Channel and merge rates
-----------------------

A packer writes at most one word per ``clk_vec`` cycle, 1.0 word per ns. Four channels therefore
offer up to 4.0 words per ns, which is 3.2 words per ``clk_core`` cycle. The merge writes 2 words
per cycle, 2.5 words per ns, which equals 2.5 densely failing channels. With four dense channels
the merge runs saturated at 2 words per cycle, and the channels drop windows and flag overflow.

A channel keeps up with one vector per cycle while its records stay under 60 bits per vector on
average. A vector with g failing groups costs 16 + 4g bits, plus one eighth of the 8-bit vector
mask, so up to 10 failing groups on every vector are sustained (16 + 40 + 1 = 57 bits). Nine groups
on every vector give 53 bits, or 0.88 word per vector.

The credit link must let one channel deliver a word every ``clk_core`` cycle. A word popped at
cycle t returns as a new word in the channel buffer at t + 4: the ``lw_credit`` flop at t + 1, the
partition's input register at t + 2, where the read side spends the returned credit in the same
cycle, the read side's output register at t + 3 and the buffer entry at t + 4. Four buffer entries
therefore cover the loop.

Drain and fill time
-------------------

The drain reads one word per cycle unless its bank is one of the two being written. The writes
advance two banks per cycle and the drain one, so the bank distance between them falls by one
after each read and by two after each cycle in which the read waits. It settles into a 7-cycle
loop with 6 reads, and the drain takes 6 words in 7 cycles while the merge writes 2 per cycle.
From empty, the log memory then fills at 2 − 6/7 = 8/7 words per cycle and reaches the 3-word
margin after 2,045 / (8/7) ≈ 1,790 cycles, about 1,800. At the end of the dense measurement window
(576 cycles after the first write) it holds about 658 words, so the merge never stalls inside the
window.

Burst and FIFO depth
--------------------

The first synthesis of the partition at depth 16 gave 20,787 cells after the floorplan, tap cells
and the scan flop swap included, against the estimate of about 24,000. The 16-entry FIFO took
2,686 of them, so depth 32 adds about 2,700 cells and is the allowed depth nearest the estimate,
which is why it is the default. At depth 32 the partition has 23,602 cells after the floorplan.

The depth sets the burst that a channel rides out while the merge takes none of its words. At one
word per vector cycle a channel always has about four words on their way through the FIFO's
pointer synchronizers and the link, three in the packer's output stages and nine vectors in the
ring that the encoder has not yet read. When the merge stops, the FIFO and the channel buffer take
about ``FIFO_DEPTH`` further words, the packer about two, and the ring has seven free slots. The
first window is therefore dropped about ``FIFO_DEPTH`` + 10 vector cycles after the merge stops,
which is about 42 cycles at depth 32 (18 and 26 at depths 8 and 16).

Measured figures
----------------

.. list-table:: Throughput figures
   :header-rows: 1

   * - Figure
     - Definition
     - Target
   * - ``sparse_vector_rate``
     - vectors logged per vector cycle on the slowest channel, no drops, with back-to-back patterns
       of 140 to 260 vectors on all four channels and about 12% of vectors failing on one or two
       pins
     - 1.0
   * - ``dense_word_rate``
     - log words written per ``clk_core`` cycle over about 512 cycles starting 64 cycles after the
       first write of a dense pattern on four channels, the log memory empty at the pattern's
       start, cap at 4,095, ``drn_ready`` held high
     - 2.0

``sparse_vector_rate`` stays at 1.0 for back-to-back patterns of four vectors or more on all four
channels, with up to 30% of vectors failing on one or two pins. One-vector patterns back to back
cannot be sustained.

The testbench takes ``dense_word_rate`` at the ports. It writes ``SNAPSHOT`` near cycle 64 and
again about 512 cycles later, reads ``PERF_WORDS`` and ``PERF_CYCLES`` after each, and divides the
difference in words by the difference in cycles.

Crossings
=========

.. list-table:: Clock-domain crossings
   :header-rows: 1

   * - From
     - To
     - Scheme
     - Bound
   * - FIFO write pointer (``clk_vec``)
     - ``clk_core``
     - Gray code, ``fbc_sync``
     - 0.8 ns
   * - FIFO read pointer (``clk_core``)
     - ``clk_vec``
     - Gray code, ``fbc_sync``
     - 0.8 ns
   * - FIFO entries
     - ``clk_core``
     - qualified by the synchronized write pointer
     - 0.8 ns
   * - ``hold_vec`` (``clk_vec``), ``hold_core`` and ``ack_core`` (``clk_core``)
     - the other FIFO side
     - ``fbc_sync``
     - 0.8 ns
   * - ``cfg_req`` (``clk_ctl``)
     - ``clk_vec``
     - ``fbc_sync`` in the partition, address and data qualified
     - 1.0 ns
   * - ``cfg_ack`` (``clk_vec``)
     - ``clk_ctl``
     - ``fbc_sync`` at the top, read data qualified
     - 1.0 ns
   * - core request and acknowledge
     - ``clk_ctl``, ``clk_core``
     - ``fbc_sync`` both ways, data qualified
     - 0.8 ns
   * - raw resets
     - each domain
     - ``fbc_reset_sync``
     - one period of the domain

Each bound is the smaller of the two periods, because a pointer or request can change once per
source cycle. In ``func`` each crossing carries ``set_max_delay -ignore_clock_latency`` with a
hold false path. In ``shift`` the exceptions are absent and every crossing is a timed path of
``scan_clk``. The sign-off constraints of both modes have no clock groups and no blanket false
paths. Only the flow's implementation constraints, which leave ``test_mode`` free so that both
modes are repaired at once, make the functional clocks and ``scan_clk`` logically exclusive:
both reach every flop through the clock muxes but are never live together, and without the
groups the flow would repair hold between the two source trees on every path. ``fbc_sync``
flops have no reset and are kept out of the scan chains.

Resets
======

Each reset is asynchronous and active low. Each domain has an ``fbc_reset_sync`` (asynchronous
assertion, release after two flops), and every other flop has a synchronous reset from it, so that
every flop has a scan equivalent. In ``test_mode`` the synchronizer outputs are held inactive.

Effect of each reset alone
--------------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Effect elsewhere
   * - ``rst_vecN_n``
     - the capture, window store, descriptor queue, encoder, packer, pin counters, mask and
       status of channel N, and its FIFO write side, which empties the FIFO through the flush
       handshake
     - The channel's restart marker reaches the merge after the handshake. If logging is armed the
       merge closes the open pattern with ``overflow[N]`` and the reset flag and disarms. The
       other channels, the log and the drain go on, so closed patterns drain normally.
   * - ``rst_core_n``
     - the channel buffers, the merge with ``CAP``, ``ENABLE`` and the arm state, the write
       pointer, both directory pages, the drain and its skid buffer, the performance counters,
       and in each partition the FIFO read side and its credit counter
     - All four FIFOs are emptied through the handshake, and their restart markers are discarded.
       Each vector side holds its packer during the handshake, so windows closing meanwhile may be
       dropped and set ``overflow_seen``. Logging is disarmed. The log contents are not cleared,
       but they are never read again.
   * - ``rst_ctl_n``
     - ``fbc_regs`` with the host port, the channel masters and the core master
     - Logging stays armed and every register in ``clk_core`` and in the channels keeps its value.
       The request fields of the masters (write, address, data) have no reset, so a handshake cut
       short by the reset is performed once as issued or not at all. An arm cut short can leave the
       merge in ARMING, discarding words, until software arms again.

No port accepts a transfer while the logic behind it is in reset. The outcome of a register
access that meets a reset is in Siracusa-FBC Interface, section Concurrent requests.

FIFO flush handshake
--------------------

A channel's FIFO is emptied on both sides by one handshake, which runs whenever either side is
reset and on every ``RESTART``. Three flags cross between the sides, each through its own
``fbc_sync``: ``hold_vec`` from the vector side, and ``hold_core`` and ``ack_core`` from the core
side. A round started by ``rst_vecN_n`` or by ``RESTART`` runs in six steps:

1. The vector side sets ``hold_vec`` at the end of the ``RESTART`` pulse and stops writing. After
   ``rst_vecN_n`` it raises ``hold_vec`` only once the park has ended (seven ``clk_vec`` edges
   after the release) and ``ack_core`` reads low. Until the core side sees ``hold_vec``, it goes on
   sending the words written before the reset, and these reach the merge ahead of the restart
   marker as words of the cut pattern. ``STATUS`` bit 2 falls at the first edge of the reset or
   with ``hold_vec``.
2. The core side sees ``hold_vec``, stops reading, clears its read pointer (binary and Gray) and
   sets ``ack_core``.
3. The vector side sees ``ack_core`` and clears its write pointer.
4. Once its reset has been released, its write pointer has been cleared in the cycle before and
   the synchronized read pointer reads 0, the vector side drops ``hold_vec`` and waits for
   ``ack_core`` to fall.
5. The core side sees ``hold_vec`` fall and drops ``ack_core`` once the synchronized write pointer
   and its own read pointer are both 0.
6. The vector side sees ``ack_core`` fall, writes the restart marker into the first entry and runs
   again. ``STATUS`` bit 2 rises.

The core side reads only while ``hold_core``, ``ack_core`` and the synchronized ``hold_vec`` are
all 0, so it resumes after step 5 and finds the restart marker as its first word.

``rst_core_n`` sets ``hold_core``, which falls at the first ``ack_core`` after the core reset ends.
The vector side enters step 1 whenever it sees ``hold_core`` (a level, not an edge) and runs the
same round. While the core reset lasts, the core side drops ``ack_core`` at step 5 without the
pointer check, and the vector side, still seeing ``hold_core``, starts a new round at step 6
instead of writing a marker. Rounds repeat until ``hold_core`` has fallen.

Every request is a level that stays until a round has served it. A reset, ``RESTART`` or
``hold_core`` that arrives while the vector side waits for ``ack_core`` to fall is held and starts
a new round only after ``ack_core`` has fallen, so an acknowledge left from the last round cannot
release the new one. A vector reset parks the vector side in that waiting state with the request
held, whatever its state, so that four-state simulation leaves no flag unknown. The park lasts seven
``clk_vec`` edges beyond the reset, longer than the round trip of an acknowledge (below). A
reset can cut a hold short, and the waiting branch must see an acknowledge raised for that hold
before it raises a new one. While parked or waiting so, the vector side clears its write pointer on
a high ``ack_core``. The core side holds then, because its acknowledge falls only once it reads the
write pointer at zero, and nothing is written while waiting. Without that clear, a reset during a
round, after ``ack_core`` rose and before the pointer was cleared, would wait for ``ack_core`` to
fall forever. The reset of a domain never clears a FIFO pointer directly. A one-sided reset
that cleared the write pointer could otherwise show the read side an empty FIFO a cycle before its
hold arrived, and with other timing the read side could deliver stale entries. FIFO storage has no
reset. The credit counter is reset to 4 by ``rst_core_n`` only.

The park sets the limit on ``clk_core``'s period. The hold falls at the first edge of the reset,
and after two edges of reset and seven of park the waiting branch first acts at the ninth edge
after that one, on the synchronized ``ack_core`` taken at the eighth, 8.0 ns after the cut at a
``clk_vec`` period of 1.000 ns. We take the round trip of the acknowledge with a late capture on
each side and the crossing's path bound of 0.8 ns, for a ``clk_core`` period T:

- core side, 0.8 ns + 3T. The fall of ``hold_vec`` reaches the first synchronizer stage, the next
  core edge still takes the old high value, and the second stage and the ``ack_core`` flop take
  one edge each.
- vector side, 0.8 + 3.0 ns. The rise of ``ack_core`` reaches the first stage, the next vector
  edge misses it, the edge after takes it, and the second stage follows one edge later.

The acknowledge is back in time while 1.6 + 3T + 3.0 ≤ 8.0 ns, that is for T up to 1.13 ns. At
0.800 ns the round trip takes 7.0 ns. A longer ``clk_vec`` period adds more to the park than to the
round trip.

After a vector reset of the minimum length the core side reads the restart marker about 22.5 ns
after the release (20.6 to 24.9 ns), after a core reset about 16.7 ns and after ``RESTART`` about
14.4 ns. In the randomized simulation of ``fbc_ch_fifo`` (resets and ``RESTART`` pulses in bursts
at random phases of the handshake, synchronizers with a late capture or a third stage) the marker
was read at most 27.7 ns after the last release, and the FIFO ran again within 24.1 ns. These are
observations, not bounds, and software waits for ``STATUS`` bit 2.

Minimum reset lengths
---------------------

A reset only has to reach its reset synchronizers. A synchronizer asserts its output at once,
and after the pin is released it keeps the domain's synchronous reset for two more clock edges, or
three when the release falls inside the recovery window. Every flop of the domain therefore sees
at least two edges of its reset, whatever the length of the pulse, and every pipeline is cleared
at the first of them. The handshakes need no more than that:

- FIFO flush. Each request (``hold_core``, a held reset or ``RESTART``) is set at the first edge of
  the reset and kept until its round completes, which happens after the release. After
  ``rst_vecN_n``, ``hold_vec`` rises only once the park has ended (section FIFO flush handshake).
- Requests from ``fbc_regs`` after ``rst_ctl_n``. A master's request is cleared at the first
  ``clk_ctl`` edge of the reset, and the next one can rise no earlier than the fifth edge, after
  two edges of reset, the port register and the decode. A slave sees the fall within 4 ns and
  drops its acknowledge one cycle later, and the master checks that acknowledge through its own
  synchronizer before it raises a new request.
- A slave's own reset. The slave gives no acknowledge from the first edge of its reset, and an
  access that its master has not yet seen acknowledged is performed after the release
  (Siracusa-FBC Interface, section Concurrent requests).

We keep the minimums below, which the testbench applies and which leave margin on every path
above. At 16 ns the part of a FIFO round that a ``rst_core_n`` starts ahead of the release (steps 1
to 3) is also finished inside the reset. Counting each synchronizer as three cycles of its own
clock (the phase and two stages), steps 1 to 3 take 1.0 + 2.4 + 0.8 + 3.0 + 1.0 = 8.2 ns on the
vector side, and 0.8 + 3.0 + 8.2 = 12.0 ns after ``rst_core_n``, which first has to pass
``hold_core`` to the vector side. A round after ``rst_vecN_n`` starts after the release and the
park.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum
   * - ``rst_vec0_n`` to ``rst_vec3_n``
     - 16 ns (16 ``clk_vec`` cycles)
   * - ``rst_core_n``
     - 16 ns (20 ``clk_core`` cycles)
   * - ``rst_ctl_n``
     - 40 ns (4 ``clk_ctl`` cycles)

The minimum lengths hold for each reset alone and for any combination.

First cycles after a reset
--------------------------

The reset synchronizer releases its domain at the second clock edge after the reset pin rises, or
at the third when the first edge falls inside the recovery window. The first edge at which the
domain acts is the one after that.

- After ``rst_vecN_n``, a vector at the first or second ``clk_vec`` edge is ignored, a vector at
  the third may be taken or ignored, and from the fourth edge on vectors are taken. A pattern
  that starts at once writes its first FIFO word 10 cycles after its first vector at the earliest
  (a one-vector pattern), which is usually after the FIFO runs again. Otherwise its words wait in
  the packer and the window store until it does.
- After ``rst_core_n``, the merge and the drain act from the third or fourth ``clk_core`` edge.
  The channels' restart markers follow when their FIFOs run again, and the merge, which is
  disarmed, discards them.
- After ``rst_ctl_n``, a request held from the first ``clk_ctl`` cycle is taken once the
  synchronizer has released and the masters have seen their acknowledges low.

Floorplan
=========

Sizes
-----

The outline follows from the utilization targets. A partition's core is its cell area after the
scan flop swap over 0.52. The top's own area, which is the die core less the four partition
footprints, holds the top's cells and the SRAMs at 0.54. The partition's outline is fixed at the
one of RTL freeze (61.776 × 123.390 um), so that a change after freeze moves neither the partition
nor the top's floorplan, and its utilization may then drift inside the floorplan check's band. The
flow works the top's outline out again from the cell areas of every run. Core widths are multiples of 0.432 um (whole sites and whole M3
and M5 tracks), core heights are whole rows of 0.270 um, and each die adds 1.08 um around its core.

The top's core height is the column of the south strip, a partition, the band gap and the SRAM
row. Its core width is the larger of what the top's own area needs and the partition row (four
partitions, three channels of at least 6 um and 2 um at each end). The strip, the band gap and the
SRAM row together are 48 um high and run over the whole width, so they make up most of the top's
own area. A narrower, taller partition shortens the row by four widths and lengthens the column by
one height, and the top's own area shrinks.

At the first synthesis the partition had 3,738.6 um² of cells after the scan swap and the top
2,275.9 um², against the plan's estimates of 2,900 um² and 1,900 um². With the plan's partition
shape (core height over width 1.413) the partition came out at 73.872 × 102.600 um. Its row, not
the area, then set the die width, and the top's own area started at 47.5% on a
320.112 × 154.440 um die. We keep both utilization targets and change the partition's shape
instead. Its core aspect is the least that starts the top at 54% or more, which is 2.035. The
derivation below uses the cell areas of the placement at the partition aspect 2.035.

.. list-table:: Floorplan derivation (placement at the partition aspect 2.035)
   :header-rows: 1

   * - Quantity
     - Arithmetic
     - Result
   * - partition core area
     - 3,758.7 / 0.52
     - 7,228.3 um²
   * - partition core width
     - √(7,228.3 / 2.035) = 59.60, rounded up to 0.432 um
     - 59.616 um
   * - partition core height
     - 7,228.3 / 59.616 = 121.25, rounded up to whole rows
     - 121.500 um (450 rows)
   * - partition footprint
     - core + 2 × 1.08
     - 61.776 × 123.660 um (7,639.2 um²)
   * - SRAM area
     - 8 × 16.72 × 42 + 2 × 8.36 × 42
     - 6,320.2 um²
   * - top's own area
     - (2,276.6 + 6,320.2) / 0.54
     - 15,920.0 um²
   * - die core area
     - 15,920.0 + 4 × 7,639.2
     - 46,476.8 um²
   * - column
     - 4.05 (15 rows) + 123.660 + 2.0 + 42.0
     - 171.710 um
   * - top core height
     - column rounded up to whole rows, with the SRAM row on an M4 track
     - 171.720 um (636 rows)
   * - partition pitch
     - 61.776 + 6.0, rounded up to 0.432 um
     - 67.824 um (channels 6.048 um)
   * - partition row
     - 3 × 67.824 + 61.776 + 2 × 2.0 = 269.248, rounded up to 0.432 um
     - 269.568 um
   * - width for the area
     - 46,476.8 / 171.720 = 270.65, rounded down to 0.432 um
     - 270.432 um
   * - top core, die
     - the larger width, die = core + 2 × 1.08
     - 270.432 × 171.720 um core, 272.592 × 173.880 um die (1.57:1)
   * - top's own area
     - 270.432 × 171.720 − 4 × 7,639.2
     - 15,881.7 um²
   * - check
     - 8,596.8 / 15,881.7 and 3,758.7 / 7,243.3
     - 54.1% top, 51.9% partition

The SRAM row is flush with the core top and must start on an M4 track (0.048 um). Rows and M4
tracks meet every eight rows, so the top's core height moves in steps of 2.16 um. The width for the
area is rounded down and the partition row up, so that rounding never starts the top below 54%.

The requirements ask for a die of about 2:1. At the measured partition area this cannot be met
together with the 54% start. A die near 2:1 comes only with a partition as wide as the plan's,
whose row starts the top's own area at 46%, and every step toward 54% makes the die squarer. We
keep the utilization targets and accept a die of 1.57:1.

.. list-table:: Partition aspect against die aspect (cell areas of the placement at 2.035)
   :header-rows: 1

   * - Partition core aspect
     - Partition footprint
     - Die
     - Die aspect
     - Width set by
     - Top's start
   * - 1.413
     - 73.872 × 103.140 um
     - 320.112 × 156.600 um
     - 2.04
     - partition row
     - 46.1%
   * - 1.745
     - 66.528 × 114.480 um
     - 290.736 × 165.240 um
     - 1.76
     - partition row
     - 51.8%
   * - 1.895
     - 63.936 × 119.340 um
     - 280.368 × 169.560 um
     - 1.65
     - partition row
     - 53.6%
   * - 2.005
     - 62.208 × 122.580 um
     - 273.456 × 173.880 um
     - 1.57
     - partition row
     - 53.4%
   * - 2.035
     - 61.776 × 123.660 um
     - 272.592 × 173.880 um
     - 1.57
     - area
     - 54.1%

The outline at 2.035 sits close to three grid steps. The partition core width before rounding is
59.599 um, 0.017 um short of 59.616 um, above which it takes the next site step. The column is
0.010 um short of the top's core height, above which the core grows by a 2.16 um step. The width
for the area is only 0.864 um above the partition row. The top therefore starts at 54% only while
the partition's cell area stays between about 3,741 and 3,761 um² (−0.46% to +0.06%) and the top's
own cell area falls by no more than about 100 um². Outside that window the partition row sets the
width again, or the core grows by a height step, and within 1.5% of the present partition area the
top starts as low as 52.6%. For that reason the partition's outline has been held fixed since RTL
freeze.

Placement
---------

- The partitions sit in a row along the south edge, channel 0 at the west, at
  x = 3.456 + 67.824 × N um and y = 5.130 um. Below them a strip of 15 top rows (4.05 um) holds the
  port buffers and the scan chain ends. The 6.048 um channels between partitions (the limit is
  12 um) carry soft placement blockages, so they take buffers only. The row leaves 2.376 um spare
  at the west end and 2.808 um at the east end.
- The SRAMs stand in one row flush with the north core edge, from y = 130.800 um, which leaves a
  band gap of 2.010 um above the partitions. The kit's macros have their pins on one long edge, so
  we place them in back-to-back pairs (R0 to the west, MY to the east) with every pin edge facing
  a 6 um channel. From the west edge the order is ``dir0`` (MY, its back to the edge), a channel,
  banks 0 and 1, a channel, banks 2 and 3, and a channel. East of the centre the order is
  mirrored, with banks 4 to 7 and ``dir1`` (R0). Each channel serves the pin edges that face it,
  and each half is 93.3 um wide.
- The 6 um SRAM channels hold the bank input registers and the SRAM hold buffers. Rows stop 0.5 um
  short of every macro, so these channels and the band gap keep rows for them.
- The merge, channel buffers, write pipeline and drain fill the 71.9 um between the two halves
  (x = 94.352 to 166.224 um), above the channel between partitions 1 and 2. Global placement
  aims at a density of 0.76 to keep them there. At 0.62 the placer spread about half of each
  outer channel buffer's registers into the SRAM channels and strips at the die's ends, and the
  read pointer's paths into the merge crossed the band twice. The drain output
  registers sit at the north edge of that region, under the ``drn_*`` pins.
- The register block and the ``clk_ctl`` mux sit in a 12 um strip at the east end of the band,
  beside the register port and the clock entry. The read-data register of ``fbc_regs`` is the
  exception. The four partitions' ``cfg_rdata`` replies meet there under a 1,000 ps bound, about
  365 ps of which is spent inside the partition, and from the east strip the western replies ran
  the length of the band and back through the read multiplexer (766 ps in the top in run E). Its
  32 flops are held in four rows of eight, 4 um above the partitions and centred between the
  outermost reply pins (x = 150 um), while global placement runs, so that the multiplexer gathers
  between the reply pins and the register. They are then released for legalization. The
  ``clk_core`` mux stands in the band above the channel between partitions 1 and 2, where the
  clock trunk's centre is (section Clock trees).

Pins
----

- Top: ``fvN_*``, ``clk_vecN``, ``rst_vecN_n`` and chains 4N to 4N+3 on the south edge, each on
  the M5 track nearest the partition pin that it meets, so that every one is a straight M5 wire
  through the strip. ``drn_*`` on the north edge over the centre region, on M5. ``reg_*`` on the
  east edge on M4, from the core top down, with ``test_mode``, ``scan_en`` and chains 16 to 19 2 um
  below them. ``clk_core``, ``clk_ctl``, ``scan_clk``, ``rst_core_n`` and ``rst_ctl_n`` on the north
  edge over the register strip, at the northeast corner.
- Partition, all on M5: ``fv_fail`` across the south edge in bit order, with ``fv_valid``,
  ``fv_pstart``, ``fv_pend``, ``clk_vec`` and ``rst_vec_n`` in its middle and the chain ends at its
  corners (chains 0 and 1 at the west, 2 and 3 at the east). The north pins are packed at the
  middle of the edge, ``lw_*`` first from the west, then ``clk_core``, ``rst_core_n``,
  ``scan_clk``, ``test_mode`` and ``scan_en``, then ``cfg_*``.

Signals route on M2 to M5 in the partitions and on M2 to M7 at the top, and M1 holds the cell
pins and rails. Clock nets use M4 and M5 in the partitions and M5 to M7 at the top, the layers on
which the tree's wires are estimated. On M4 and below the top's routed ``clk_core`` came out up to
370 ps later than its tree. The top routes over the partitions and
the SRAMs (whose obstructions stop at M4) on M6 and M7. M8 and M9 carry power only.

Power grid
==========

The partition grid has M1 and M2 rails, with M3 and M5 straps. Its M5 straps are its power pins.
The top has rails and M5 straps in its own rows, M6 and M7 straps over the whole die that land on
the partitions' M5 pins and on the SRAMs' M4 supply stripes, and wide M8 and M9 straps. The band
gap (2.010 um) and the south strip (4.05 um) are too low for an M6 strap of their own, so the top's
M5 straps must cross them unbroken. The grid keeps 0.3 um from the partitions' north and south
edges and none below the SRAMs. With the 1.2 um halo of the first layout, the band's rows were
joined to the grid through their rails only and dropped 14%. The top's M5 strap pairs stand at
least 1 um clear of every SRAM pin edge (the left edge of an R0 bank, the right edge of an MY one),
which at the 5.4 um pitch and the banks' places leaves one offset. VDD and
VSS bumps on M9 on a 40 um grid (7 columns by 4 rows over the 272.2 × 173.9 um die, in a
checkerboard with VDD at the south-west bump) are the sources for the drop analysis. The columns
are centred on the die (x = 16.08 + 40k um) and the rows stand 14 um north of centre
(y = 40.94 + 40k um), so that the two northern rows feed the SRAM band at its south and north
straps; centred rows read 4.84% against 3.97% on VDD. A bump's pad is taken as a square of half
the pitch (20 um), and the bump feeds its net at every crossing of the net's M9 and M8 straps
under the pad, two to four for each bump. A single feed point at the crossing nearest the bump's
centre reads the drop of a pad far smaller than the pitch allows. On run E's layout one point a
bump read 3.01% on VDD and 2.30% on VSS, the 20 um pad 1.95% and 1.66%, and a 16 um pad 1.95%
and 2.01%. M8 and M9 have 2 um straps at a 7.2 um pitch for each net: with 1.6 um at 20 um the
bump-fed drop was 3.97%, nearly all of it spreading from the bumps through M9 and M8 in the band,
and at a 10 um pitch the north-east SRAM, farthest from the VDD bumps, still read 2.14% on VDD.

The static drop of the two levels adds up, so we share the 3% out by level. The top carries the
SRAM current and the current of all four partitions from the bumps down to their pins, while a
partition's current reaches its cells from M5 straps a few microns away. The top therefore gets two
thirds.

.. list-table:: Static IR drop budget
   :header-rows: 1

   * - Level
     - Share
     - At 0.63 V
   * - partition
     - 1.0%
     - 6.3 mV
   * - top
     - 2.0%
     - 12.6 mV
   * - total
     - 3.0%
     - 18.9 mV

Each ``fakeram_256x64`` counts as 3 mW (4.8 mA at 0.63 V) and each ``fakeram7_256x32`` as 1.5 mW
(2.4 mA), 27 mW (43 mA) for the band. The band is served by the northern bump row, and its
M8 and M9 straps run along the row of macros.

Clock trees
===========

Insertion delay and skew are taken on the nominal clock arrivals at the slow corner, at the
clock pins of registers, latches and SRAMs, across the hierarchy. The 5% OCV derates belong to
the timing checks, and the derated figures are reported beside the nominal ones.

clk_core
--------

The drain port sets the ``clk_core`` budget. The memory controller's 0.36 ns is given against
``clk_core`` as it reaches our pin, so we time ``drn_data`` against the edge at the die pin.
With 0.36 ns of output delay, a 0.8 ns period and 24 ps of setup uncertainty, data must reach the
pin within 800 − 360 − 24 = 416 ps of that edge. From the output register on, the path takes about
75 ps of clock to output and 35 ps in the port buffer at the slow corner (library tables, 20 ps
input slew, 6 fF at the pin), 116 ps after the 5% derate. That leaves 300 ps of derated insertion
delay at the latest drain output register, since the setup check derates the launching clock too,
which is 286 ps nominal.

The skew target of 100 ps across the hierarchy then places every other sink no later than 386 ps,
well inside the 600 ps target. We plan one window of 100 ps, 250 to 350 ps nominal, and keep
every register and latch 10 ps inside it at each end, so that a rebuild or the step from the
estimate to extracted parasitics has room. The drain output registers take the early end, on a
tap of their own. The tree stage aims their latest arrival at 262 ps: once routed they read 1 to
16 ps later than there (runs I and J of the top's clock-window record), which keeps them under
286 ps nominal, 300 ps derated. Every other group lies between 300 and 340 ps. A partition's registers count as the
arrival at its pin plus its own tree, which is planned at 20 ps or less of spread. That tree (a
root buffer beside the partition's mux, the output gate as ICGx8DC, leaves of BUFx8) takes 121 to
137 ps from the pin on global routes, 15.4 ps of spread (partition clock-tree run), and the trunk
reaches the partition pins at about 180 ps, so the partitions' registers take whole delay steps
ahead of their pins up to the top's mean, and stay inside their row only with 10 to 20 ps of it. The SRAM clock
pins are not registers and stand outside the skew, 20 ps ahead of the registers that drive their
inputs. Every cell of the tree is LVT, and at the slower RVT the drain registers would miss their
budget.

.. table:: clk_core window, nominal arrivals at SS (ps)

   ==========  ========  ========  ==========================================================
   Group       Earliest  Latest    Sinks and structure
   ==========  ========  ========  ==========================================================
   window      250       350       every register and latch of the hierarchy, 10 ps spare
   drain       260       275       65 drain output registers on their own tap, one leaf level
   root        300       335       registers between the SRAM halves, tree below the root
   gate        300       335       each channel buffer's gated registers between the SRAMs
   copy        300       335       each outer copy of a gate, one leaf level
   tap         300       335       each outer SRAM channel's registers, one leaf level
   partition   305       340       pin arrival plus the partition's own tree (103 registers)
   sram        280       320       SRAM clock pins, 20 ps ahead of their input registers
   ==========  ========  ========  ==========================================================

``make clock-window`` measures each group against its row at the tree stage and on global
routes, from the stage's own nominal walk, and on the final layout with extracted parasitics
(``WINDOW_STAGE`` = ``cts``, ``global_route``, ``routed`` or ``final``). A partition's registers
there count from its slow timing view; flat timing gives the final figure across the hierarchy.
Below the groups it lists each SRAM's lead, the mean arrival of the registers that drive the
macro's inputs less the arrival at its clock pin. We plan 20 ps and count a macro short under
10 ps.

The first layout followed the band with a trunk of seven BUFx12 stages and a split into a branch
buffer at each partition pin. Once routed, it reached the partition pins at 418 to 446 ps and the
top's registers at 558 to 707 ps (third pass's top rebuild, nominal, SS). Two things made it slow.
Each stage cost about 30 ps, 25 of them in the buffer, and the band and the SRAM row are so
crowded on M6 that the routed trunk and the top tree's long branches detoured, one trunk net
by 100 um over the partitions and back. The structure below keeps every long clock wire off the
band.

- ``clk_core`` and ``scan_clk`` each have a placed trunk of four BUFx16f stages, 1.5 um apart.
  An entry buffer stands under the corner pins. A repeater in the channel between partitions 2
  and 3 follows it, 8 um below the partitions' north edges, then the centre buffer in the channel
  between partitions 1 and 2, and one splitter in each outer channel. Each splitter drives its
  two partition pins directly, so the four pins are reached over wires of equal length (an H of
  68 um arms and 42 um legs).
- Trunk wires run over the partitions on M6 and M7, where only the top's crossing nets compete,
  under a rule of double spacing on M5 to M7. The rule is built with double width as well, but its
  wires take each layer's own width for detailed routing: on M5 a wider wire broke the layer's
  rectangles-only rule at every jog, and on M6 and M7 a width of exactly twice the minimum is
  barred (M6.W.3 and M7.W.3). BUFx16f drives 25 to 50 fF in 27 to 36 ps at SS, so a stage of 70 to
  120 um of such wire costs about 35 to 45 ps.
- The top's ``clk_core`` mux stands in the band above the middle channel, beside the centre
  buffer, and takes both clocks from the repeaters' nets there, a stage ahead of the partition
  pins. Behind the centre buffer the top's registers came about 50 ps after the window that the
  partitions and the drain budget leave them. The mux is an AO22x2, so two BUFx24 beside it drive
  the top's root nets under the trunk rule: a near one for the root tree and the middle clock
  gates, and a far one for the gates more than 50 um away. The drain tap hangs on the mux's own
  net, a stage ahead of every other group.
- Every register group below the muxes has a tree of our own design rather than the tree
  builder's, which gave groups of 30 to 120 registers two or three levels, with the latest
  register up to 90 ps after the earliest. A group ends in leaves (BUFx12) of up to 18
  registers, cut in order along the group's longer side. Where a group has more than ten leaves,
  branches (BUFx16f) over strips of the group drive them. The root tree's 1,370 registers
  between the SRAM halves take eight branches and 80 leaves. The register port's ``clk_ctl``
  registers get a root buffer at their centroid and the same kind of tree: the tree builder's
  clusters there ran to 58 um, and one leaf read 246 ps of slew on global routes. A BUFx12 leaf
  of 18 registers over a few microns is what holds the clock-pin slew under its 60 ps at TT.
- The bank and directory registers in the four outer SRAM channels (about 300) stand up to
  135 um from the mux. Each channel's group gets a tap at its centroid, driving its leaves. The
  taps hang on a splitter in each outer channel, which takes its clock from a copy of the core
  mux in that channel: the copy switches the two trunks where they pass nearest, the entry net
  on the east side and the centre net on the west side. Behind the central mux the outer groups
  and the SRAM clocks came last, with no later net to balance them against.
- The four clock gates of the channel buffers (300 registers each) are ICGx4, which drive their
  leaves directly, and stand at the centroid of their registers. A gate keeps at most 180 of the
  registers between the SRAM halves, and a copy of the gate (same enable and test enable) on the
  same net takes the rest. The outer channel buffers' registers also lie in the outer SRAM
  channels and the strips at the die's ends, and each such region gets a copy of the gate,
  clocked from that side's outer splitter.
- The drain output registers (``drn_data`` and ``drn_valid``, 65 flops) get a tap of their own
  with one level of leaves. Sign-off's port-register check lists them as clocked apart for pin
  timing.
- Balance delays (BUFx4, 15 to 25 ps each) bring every group to the latest group's mean
  arrival, ahead of its tap, gate or branches. Each group takes one delay first and then as
  many as its own measured step fits into the gap, and a group that overshoots by more than
  half a step gives back its last delays, round by round. The drain output registers come up
  to their aim behind delays ahead of their tap, whose size is the fine step, and a drain delay
  goes in only where the gap holds a whole step, since their budget is a late limit. The partitions' registers are then brought to the top's,
  in front of the partition pins. An early top is left as it is, since a delay ahead of the
  core mux would move the drain output registers too. Arrivals are measured as sign-off
  measures them, in one mode at a time with the other mode's clocks held still: with both
  modes live through the muxes, scan_clk's slews set the delays below them.
- Each SRAM side has an SRAM tap in the SRAM row, beside the splitter on the mux copy's net,
  and each SRAM clock pin its own BUFx12 beside the pin. The buffer hangs on the net, on the
  tree path of the input register nearest the pin and driven within 40 um of it, that brings
  the edge nearest 20 ps ahead of the macro's input registers, so that the two share their path
  down to that net (review finding W6); its single load leads the registers' leaves. Where no
  such net leads by 12.5 ps or more, the buffer hangs on its side's SRAM tap behind as many
  delays as bring the lead to 20 ps. The lead buys
  SRAM input hold at the fast corner, where the typical-only model keeps its 50 ps hold time,
  and read-path setup. The input setup paths have over 500 ps to spare.
- The registers of one port interface stay within 30 ps of their mean arrival.

clk_vec
-------

Each ``clk_vecN`` goes from its south pin through the 4.05 um strip straight into its partition. The
limit is 350 ps of insertion and 80 ps of skew. The top's share is the strip wire, at most 10 ps,
so the partition gets 340 ps from its pin and all of the 80 ps skew. The estimated tree reaches
about 320 ps.

clk_ctl and scan_clk
--------------------

``clk_ctl`` has no insertion target. Its tree serves only ``fbc_regs``. ``scan_clk`` follows the
``clk_core`` trunk to the top's muxes and to each partition's ``scan_clk`` pin, where it feeds
both partition muxes.

In shift every flop of the hierarchy is clocked by ``scan_clk``, and a hold fix pays for any
difference in its arrival between the launching and the capturing group. We therefore plan one
shift arrival for every group, the one at which the partitions' ``clk_vec`` registers see it,
and balance on the scan side of the muxes only, which leaves the functional clocks alone:

- Inside the partition, delays ahead of the scan input of its ``clk_core`` mux bring its
  ``clk_core`` registers to the mean ``scan_clk`` arrival of all its registers, which its
  ``clk_vec`` registers set.
- At the top, delays ahead of the scan inputs of the core mux and its two outer copies bring the
  top's ``clk_core`` groups to the partitions' registers, from the ``scan_clk`` pin's insertion in
  the partition's timing view. The drain budget holds in ``func`` only, so these delays cost it
  nothing.
- Delays ahead of the scan input of the ``clk_ctl`` mux bring the register port's registers to
  the same arrival.
- Inputs timed against ``scan_clk`` (the resets, ``scan_in``) count from the mean arrival at their
  port registers, which then stands at that common arrival too.

The remaining shift-mode hold between top and partition flops is repaired on the flat design and
reported apart.

Port budgets
============

The top's budgets are the requirements' (Siracusa-FBC requirements, section Interfaces). A
partition's budgets follow from them, and all of them are listed in Siracusa-FBC Interface,
sections Top ports and Partition ports. In the constraints a budget counts from the mean clock
arrival at its port registers, as the sign-off timing does. The top's ``fvN_*`` inputs and its
``drn_data`` and ``drn_valid`` outputs count from the clock edge at the die pin instead, and the
drain outputs are timed that way at sign-off too. Their registers get their insertion from the
``clk_core`` budget (section Clock trees). Minimum input and output delays are 0 ns.

- ``fv_*``. The top gives 0.40 ns at its pin. Its port buffer in the strip (about 30 ps) and the
  4.05 um of wire to the partition pin, with the derate, add under 50 ps, so the partition sees
  0.40 + 0.05 = 0.45 ns and has 1.0 − 0.45 − 0.03 = 0.52 ns to its port register. At the top the
  ``fvN_*`` budgets count from the clock edge at the die pin, because their registers sit in the
  partitions. The front end holds them to that edge only, and the top's hold repair covers the
  partitions' insertion.
- ``lw_word``, ``lw_fails``, ``lw_valid`` and ``lw_credit``. One ``clk_core`` cycle, less the
  24 ps of uncertainty, is 776 ps from flop to flop. The top gets 500 ps because its part holds
  the route of up to 100 um between the channel 0 or 3 pins and the channel buffers, the setup of
  the receiving flop and the clock skew between the levels. The partition gets the remaining
  276 ps for clock to output and the wire to its pin, or for the wire from its pin to its input
  register. In the partition this is 0.50 ns of output delay on ``lw_*`` and 0.50 ns of input
  delay on ``lw_credit``.
- ``cfg_*``. These are asynchronous crossings bounded by ``set_max_delay``, 1.0 ns from the
  launching flop to the capturing flop. The route from ``fbc_regs`` at the east end to channel 0 is
  about 240 um, so the top gets 0.70 ns and the partition 0.30 ns, from its pin to its first flop
  for inputs and from its last flop to its pin for outputs.
- ``rst_vec_n`` and ``rst_core_n``. Bounded at one period of their domain, which the reset lengths
  above assume. The partition gets 0.30 ns from its pin to its reset synchronizer.
- Shift mode. The top gives 1.0 ns in and out against ``scan_clk``. South-edge partition ports
  (``fv_*``, ``scan_in``, ``scan_out``) get 1.0 + 0.05 = 1.05 ns. North-edge ports, which reach the
  east edge or the band over up to 270 um, get 1.5 ns, leaving 4.0 − 1.5 − 0.12 = 2.38 ns for the
  ``scan_en`` tree inside the partition.

External drivers are ``BUFx4f_ASAP7_75t_R`` with a 4 fF load at every port, at both levels.

Timing repair
=============

The flow's repairs work to tighter rules than sign-off, so that the layout arrives with margin.

- Every slew is held to 150 ps, against the library's 320 ps, because a slow edge costs the next
  stage more than the buffer that sharpens it. The timing views of the partition are written
  without this rule.
- Repair on global routes keeps 15% of the slew limit and 10% of the capacitance limit in hand,
  since extraction after detailed routing reads the top's long nets slower than global routing.
- The partition's timing view checks ``rst_core_n`` against the partition's ``clk_core`` with a
  setup of about -117 ps at SS, which hands the partition's own clock insertion to the top, so
  the top's timing read the reset inside its 800 ps bound while flat timing read it 55.3 ps over
  (run E). The flow's constraints bound the top's part, from the port to each partition pin, at
  500 ps against ``clk_core`` (about 620 ps with that setup). Sign-off keeps the 800 ps bound.
- Hold is repaired at both corners with a 5 ps margin, using the kit's delay cells, which no other
  repair may use. HB1xp67 gives the delay of a BUFx2 in four fifths of its area. The top's
  fail-vector inputs miss hold by up to about 150 ps at FF, since the partition's timing view adds
  its ``clk_vec`` insertion to every ``fv`` arc, so the top first brings each miss to within
  30 ps with HB4xp67, which gives about 1.7 times a BUFx2's delay for its area, and closes the rest
  with HB1xp67. The plan allowed delay cells on SRAM input nets only. With BUFx2 alone the top's
  hold fixes took 15.5% of its cell area against 8%.
- Detailed routing moves timing by a few ps to tens of ps from the global routes, so each level
  ends with a routed ECO stage: two rounds at the partition, four at the top. A round reads the
  parasitics extracted from the routed database and repairs what is left: hold to a 5 ps margin
  with HB1xp67, slew and capacitance as above, setup to a 10 ps margin at the top, and every clock
  pin whose slew at the slow corner is over 70 ps gets a ``BUFx4`` of its own. The cells that the
  repairs leave alone are locked while the new ones are legalized, and the nets whose pins
  changed or moved get new global routes. The partition's rounds then route every signal net
  again in detail on its global route: where the other nets kept their wires, the detailed router
  stopped on pins whose access points those wires blocked (DRT-1231). At the top that whole new
  route moved the slack of paths that no repair touched by up to 17 ps, with hundreds of hold
  endpoints within 10 ps, so only its first round routes every net again, and the later rounds
  lay only the changed nets again, falling back to every net should the router stop. A new net
  counts no wire until it is routed, so those later rounds repair setup by cell size and
  threshold voltage alone and buffer for slew only where a pin is over the library's limits. A
  round with nothing to repair passes its database on unchanged.
- In the ``shift`` mode, ``scan_clk`` also starts at the partitions' ``clk_vec`` and ``clk_core``
  pins, and the mean arrival that the shift budgets of the inputs count from comes 35 to 36 ps
  earlier than in the flow's constraints, where the functional clocks are free (run H, SS and FF).
  The flow read the shift hold of ``reg_addr[2]`` into ``u_regs`` and of ``rst_core_n`` into
  ``u_channel3`` that much better than sign-off, so it counts the inputs' shift minimum from
  40 ps before its mean. Sign-off keeps the budget as it is.

Modes and test
==============

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Used for
   * - ``func``
     - 0
     - 0
     - functional sign-off
   * - ``shift``
     - 1
     - free
     - scan sign-off, shift and capture cycles
   * - implementation
     - free
     - free
     - the flow's one SDC for repair

In ``shift`` one ``scan_clk`` replaces all six functional clocks through a clock mux in front of
each domain (``select`` = ``test_mode``). The partition has two muxes (``clk_vec``, ``clk_core``)
and the top two (``clk_core``, ``clk_ctl``). The shift sign-off constraints fix only
``test_mode`` = 1 and leave ``scan_en`` free, so that the timer checks the capture cycle
(``scan_en`` = 0) as well as the shift cycles. The flow repairs with one SDC that leaves both free,
so that shift paths get hold repair and no clock gate is treated as blocking.

- Full scan. Every flop is a scan flop (``SDFH``) except those of ``fbc_sync`` and
  ``fbc_reset_sync``. At the placement at the partition aspect 2.035 the partition has 6,051 scan
  flops and leaves out the 32 flops of its ``fbc_sync`` instances, and the top has 3,032 and leaves
  out 12.
- Clock gates are placed per window slot group, FIFO entry, counter group, register group and
  channel buffer. Each is an ``fbc_clock_gate`` (``ICGx1_ASAP7_75t_R``) with its test enable on
  ``scan_en``.
- ``scan_out`` is tied low in the RTL. The flow removes the tie cell when it stitches the chains.

We stitch the chains by location after global placement, four in each partition and four at the
top. Chain k of partition N is the top's chain 4N + k, wired straight from the top's ports to the
partition pins, and chains 16 to 19 are the top's own. The chain lengths of a level differ by one
flop at most. Each chain takes a vertical strip of its core, west to east in chain order, and the
largest clock domain of the level fills the strips. Every other domain goes whole into the chain
whose strip holds most of its flops. Each level has two domains among its scan flops, so it
changes domain once, behind one lockup latch. Each chain has a buffer at its ``scan_in`` and
``scan_out`` ports.

.. list-table:: Scan chains (placement at the partition aspect 2.035)
   :header-rows: 1

   * - Level
     - Chains
     - Flops per chain
     - Clock domains in shift order
     - Lockup latch
   * - ``fbc_channel``
     - 0, 1, 3
     - 1,513, 1,513, 1,512
     - ``clk_vec``
     - none
   * - ``fbc_channel``
     - 2
     - 1,513
     - ``clk_core`` (86 flops), then ``clk_vec`` (1,427)
     - ``scan_lockup_2``
   * - ``fbc_top``
     - 16, 17, 18
     - 758 each
     - ``clk_core``
     - none
   * - ``fbc_top``
     - 19
     - 758
     - ``clk_core`` (599 flops), then ``clk_ctl`` (159)
     - ``scan_lockup_19``

The lockup latch is a ``DLLx1_ASAP7_75t_L``, named after its chain and clocked from the leaf clock
of the flop before it. It is open while its clock is low, so it holds the data for half a cycle
across the skew between the two ``scan_clk`` trees. The faster clock's flops come first in the
chain. ``SDFH`` keeps its scan input timing arc with ``scan_en`` low, so in ``func`` the hop after
the latch is timed between the functional clocks, and launched from the faster clock it gets the
longer setup relation (200 ps from ``clk_core`` to ``clk_vec``, 400 ps from ``clk_core`` to
``clk_ctl``).

Each flop passes the scan data on inverted, because ``SDFH`` has only QN. The latch and the port
buffers do not invert, and the latch adds no shift cycle. A chain of L flops therefore shows at
``scan_out`` the ``scan_in`` value of L shifts before, inverted when L is odd. A full load takes
1,513 shifts, 6.05 us at 250 MHz.

Verification
============

One self-checking testbench ``fbc_tb`` drives the top's ports and decodes the drain stream. It
compares every logged fail, flag and tag with what it drove, per channel and per pattern
(Siracusa-FBC Interface, section Concurrent requests).

.. list-table:: Testbench runs
   :header-rows: 1

   * - Run
     - Covers
   * - ``workload``
     - register reset values, the first-word latency at the drain port, sustained sparse and dense
       traffic with the two throughput figures, each channel's share of a dense pattern's words
       (at least 0.20, 0.25 measured), the flush after three idle cycles, one channel at 9 of 16
       groups on every vector while the others send patterns without fails, activity for power
   * - ``cap``
     - caps from 0 to 100 and the maximum, the cap tag's contents, a word count of 4,096, a
       disabled channel's words counted nowhere
   * - ``overflow``
     - back-to-back patterns of 64 vectors on channel 0 with every vector failing in 9, then in 10
       of 16 groups, with no drop, then drops inside and at the end of a pattern, escapes decoded
       at the true vectors, flags in the right pattern, dropped-window counts in ``STATUS``, one
       channel at 9 of 16 groups with no drop
   * - ``registers``
     - - every register's reset value and access, reserved addresses, mask, snapshot
       - counters with ``CLEAR_COUNTERS`` and saturation, and after every pin group is clocked
         with one of its pins never failing, all 64 counters of one channel read
       - counters read while they count, each value between the count at ``reg_req`` and the
         count 10 ns before ``reg_ack``
       - ``RESTART`` of one channel while armed, arm while armed, disarm in mid-traffic, enables
         changed mid-run
       - an arm while one channel starts patterns, after which ``CONTROL`` keeps reading arming
         and nothing is logged, and a disarm goes straight to disarmed
       - an arm while armed with ``drn_ready`` held low until the log memory is full, whose
         ``reg_ack`` comes only after ``drn_ready`` is released, after which logging is armed and
         later patterns are logged whole
       - accesses that meet a reset of their slave's domain, an arm while a channel is in reset
   * - ``reset_each``
     - - each reset alone in mid-traffic, then re-arm, an access in the first cycle after each
         reset
       - vectors from the first ``clk_vec`` edge after ``rst_vecN_n``, ``rst_core_n`` with a
         channel disabled
       - test mode (``test_mode`` = 1, ``scan_en`` = 0, ``scan_clk`` at 4 ns) with every reset pin
         held low, in which register accesses complete and written values stay
       - leaving test mode with the resets still low, which resets the block
   * - ``reset_all``
     - all resets together at their minimum length, from random traffic
   * - ``reset_min``
     - ``rst_core_n`` and ``rst_vec1_n`` at their minimum length in each cycle of a word's way to
       the drain and of a register write, ``rst_ctl_n`` in each cycle of a register write
   * - ``random``
     - random traffic, masks, enables and caps, with random reset points
   * - ``review_r1``
     - one dense pattern longer than 4,096 words at the maximum cap
   * - ``review_r3``
     - a stuck pin with pattern lengths 8k+1 to 8k+7
   * - ``review_r6``
     - overflow at a pattern end, an empty last window, about 200 pattern ends folded into one
       descriptor queue entry behind a stalled FIFO with the directory full, wholly dropped
       patterns and ``order_lost``
   * - ``review_drain_hold``
     - ``drn_ready`` held low across 300 short patterns, the fill page full

A second bench, ``fbc_channel_tb``, drives one partition on its own, since the channel's
``lw_*`` side is no top port. Its seven runs check the first-word latency where the word leaves
the channel (within 24 ``clk_vec`` cycles of the window's first capture, over stepped phases of
``clk_core`` against ``clk_vec``), the seven-edge park of the FIFO after ``rst_vec_n``, resets
across the FIFO's flush rounds and word transfers, and 30 back-to-back patterns of 64 vectors
that fail on every vector in 9 or in 10 groups (``back_to_back``). These must drop no window:
the stream holds no escape, no end marker carries overflow, and ``STATUS`` shows no dropped
window. The sign-off runs use the default ``FIFO_DEPTH``, and ``make bench-depth`` repeats all
seven on a copy of the partition at depth 8. The top's ``reset_min`` also sweeps ``rst_core_n``
across top register reads.

The bench applies every reset at its minimum length, except where a run holds one longer on
purpose (an access or an arm that waits for a reset to end, and test mode). On every read, in
every run, it also checks that ``reg_rdata`` holds while ``reg_ack`` is high. Besides the bench,
the project's own scripts run a scan shift simulation through every chain and a four-state
simulation in which no control output is unknown after reset.
