======================
Siracusa-FBC Interface
======================

``fbc_top`` has four vector ports, one per channel, on its south edge, a drain port toward the
memory controller on its north edge, and a register port on its east edge. Clocks and the
core and control resets enter at the northeast corner. Inside, each ``fbc_channel`` partition
takes its vector port straight from the south pins under it and talks to the top over two links
on its north edge, the log-word link into ``clk_core`` and the configuration link from
``clk_ctl``.

Word formats, reset lengths and the arm sequence are given in Siracusa-FBC Specification, sections
Formats, Resets and Arming. Budgets count from the mean clock arrival at the port registers,
except the top's ``fvN_*``, ``drn_data`` and ``drn_valid`` budgets, which count from the clock
edge at the die pin. Their
derivation is in Siracusa-FBC Specification, section Port budgets. Minimum delays are 0 ns
everywhere. External drivers are ``BUFx4f_ASAP7_75t_R`` with a 4 fF load.

Top ports
=========

N runs from 0 to 3. In ``shift`` every top port other than a clock or ``test_mode`` has 1.0 ns in
or out against ``scan_clk``.

.. list-table:: ``fbc_top`` ports
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Budget in ``func``
   * - ``fvN_fail``
     - 64
     - in
     - ``clk_vecN``
     - south, under partition N
     - input 0.40 ns
   * - ``fvN_valid``, ``fvN_pstart``, ``fvN_pend``
     - 1 each
     - in
     - ``clk_vecN``
     - south, under partition N
     - input 0.40 ns
   * - ``clk_vecN``
     - 1
     - in
     - clock
     - south, under partition N
     -
   * - ``rst_vecN_n``
     - 1
     - in
     - asynchronous
     - south, under partition N
     - 1.0 ns to the synchronizer
   * - ``scan_in[4N+3:4N]``
     - 4
     - in
     - ``scan_clk``
     - south, under partition N
     - scan data only
   * - ``scan_out[4N+3:4N]``
     - 4
     - out
     - ``scan_clk``
     - south, under partition N
     - scan data only
   * - ``drn_data``
     - 64
     - out
     - ``clk_core``
     - north, centre
     - output 0.36 ns
   * - ``drn_valid``
     - 1
     - out
     - ``clk_core``
     - north, centre
     - output 0.36 ns
   * - ``drn_ready``
     - 1
     - in
     - ``clk_core``
     - north, centre
     - input 0.36 ns
   * - ``reg_req``, ``reg_we``
     - 1 each
     - in
     - ``clk_ctl``
     - east, upper part
     - input 5.0 ns
   * - ``reg_addr``
     - 10
     - in
     - ``clk_ctl``
     - east, upper part
     - input 5.0 ns
   * - ``reg_wdata``
     - 32
     - in
     - ``clk_ctl``
     - east, upper part
     - input 5.0 ns
   * - ``reg_ack``
     - 1
     - out
     - ``clk_ctl``
     - east, upper part
     - output 5.0 ns
   * - ``reg_rdata``
     - 32
     - out
     - ``clk_ctl``
     - east, upper part
     - output 5.0 ns
   * - ``test_mode``
     - 1
     - in
     - constant
     - east, lower part
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_en``
     - 1
     - in
     - ``scan_clk``
     - east, lower part
     - 0 in ``func``
   * - ``scan_in[19:16]``
     - 4
     - in
     - ``scan_clk``
     - east, lower part
     - scan data only
   * - ``scan_out[19:16]``
     - 4
     - out
     - ``scan_clk``
     - east, lower part
     - scan data only
   * - ``clk_core``
     - 1
     - in
     - clock
     - northeast corner
     -
   * - ``clk_ctl``
     - 1
     - in
     - clock
     - northeast corner
     -
   * - ``scan_clk``
     - 1
     - in
     - clock
     - northeast corner
     -
   * - ``rst_core_n``
     - 1
     - in
     - asynchronous
     - northeast corner
     - 0.8 ns to the synchronizers
   * - ``rst_ctl_n``
     - 1
     - in
     - asynchronous
     - northeast corner
     - 10 ns to the synchronizer

The top has 466 port bits and the partition 226.

Partition ports
===============

Every partition port is registered inside the partition. An input goes into a flop first, and an
output comes straight from a flop. ``scan_out`` is tied low in the RTL until the chains are
inserted. After scan insertion each ``scan_out`` bit is driven from the last flop of its chain
through a port buffer. The chains of partition N pass through the top's scan ports as chains 4N to
4N+3, and chains 16 to 19 are the top's own.

.. list-table:: ``fbc_channel`` ports
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Budget in ``func``
     - Budget in ``shift``
   * - ``clk_vec``
     - 1
     - in
     - clock
     - south
     -
     -
   * - ``rst_vec_n``
     - 1
     - in
     - asynchronous
     - south
     - 0.30 ns to the synchronizer
     - input 1.05 ns
   * - ``fv_fail``
     - 64
     - in
     - ``clk_vec``
     - south
     - input 0.45 ns
     - input 1.05 ns
   * - ``fv_valid``, ``fv_pstart``, ``fv_pend``
     - 1 each
     - in
     - ``clk_vec``
     - south
     - input 0.45 ns
     - input 1.05 ns
   * - ``scan_in``
     - 4
     - in
     - ``scan_clk``
     - south
     - scan data only
     - input 1.05 ns
   * - ``scan_out``
     - 4
     - out
     - ``scan_clk``
     - south
     - scan data only
     - output 1.05 ns
   * - ``clk_core``
     - 1
     - in
     - clock
     - north
     -
     -
   * - ``rst_core_n``
     - 1
     - in
     - asynchronous
     - north
     - 0.30 ns to the synchronizer
     - input 1.5 ns
   * - ``lw_word``
     - 62
     - out
     - ``clk_core``
     - north
     - output 0.50 ns
     - output 1.5 ns
   * - ``lw_fails``
     - 6
     - out
     - ``clk_core``
     - north
     - output 0.50 ns
     - output 1.5 ns
   * - ``lw_valid``
     - 1
     - out
     - ``clk_core``
     - north
     - output 0.50 ns
     - output 1.5 ns
   * - ``lw_credit``
     - 1
     - in
     - ``clk_core``
     - north
     - input 0.50 ns
     - input 1.5 ns
   * - ``cfg_req``, ``cfg_we``
     - 1 each
     - in
     - ``clk_ctl`` to ``clk_vec``
     - north
     - 0.30 ns pin to flop
     - input 1.5 ns
   * - ``cfg_addr``
     - 7
     - in
     - ``clk_ctl`` to ``clk_vec``
     - north
     - 0.30 ns pin to flop
     - input 1.5 ns
   * - ``cfg_wdata``
     - 32
     - in
     - ``clk_ctl`` to ``clk_vec``
     - north
     - 0.30 ns pin to flop
     - input 1.5 ns
   * - ``cfg_ack``
     - 1
     - out
     - ``clk_vec`` to ``clk_ctl``
     - north
     - 0.30 ns flop to pin
     - output 1.5 ns
   * - ``cfg_rdata``
     - 32
     - out
     - ``clk_vec`` to ``clk_ctl``
     - north
     - 0.30 ns flop to pin
     - output 1.5 ns
   * - ``scan_clk``
     - 1
     - in
     - clock
     - north
     -
     -
   * - ``test_mode``
     - 1
     - in
     - constant
     - north
     - 0
     - 1
   * - ``scan_en``
     - 1
     - in
     - ``scan_clk``
     - north
     - 0
     - input 1.5 ns

The ``cfg_*`` budgets are ``set_max_delay`` bounds on asynchronous crossings, with hold false
paths in ``func``. In the implementation constraints, where ``test_mode`` is free, it takes the
``scan_en`` budget.

Vector ports
============

Each channel's vector port works on its own ``clk_vecN``. There is no back-pressure, and the
channel takes a vector in every cycle.

- A vector is taken at a rising ``clk_vec`` edge with ``fv_valid`` = 1. ``fv_pstart`` and
  ``fv_pend`` are read only with ``fv_valid`` = 1.
- A pattern is open from the vector with ``fv_pstart`` through the vector with ``fv_pend``, both
  included. One vector may carry both.
- ``fv_pstart`` inside an open pattern is ignored, and the vector counts as an ordinary vector of
  the open pattern.
- Valid vectors outside an open pattern are neither logged nor counted. ``fv_pend`` with no open
  pattern is ignored.
- After ``rst_vecN_n`` or a ``RESTART`` the channel waits for the next ``fv_pstart``.
- Pin n is ignored when mask bit n is 1. The record and the pin counters see ``fv_fail & ~mask``.

Drain port
==========

- A word is transferred at a rising ``clk_core`` edge with ``drn_valid`` = 1 and
  ``drn_ready`` = 1.
- Once raised, ``drn_valid`` stays high with ``drn_data`` unchanged until the word is taken.
  ``drn_ready`` may change in any cycle.
- ``drn_valid`` is low from the first ``clk_core`` edge after ``rst_core_n`` is asserted, and
  whenever nothing is ready to send.
- For each closed pattern, in pattern order, the port sends its log words in address order (data
  words, then the cap tag if one was written), then its trailer. Words of the open pattern may
  leave before it closes, and its trailer follows its last word once it has closed.
- Patterns closed before a disarm or a reset of one channel still drain. ``rst_core_n`` discards
  everything not yet sent.

Register port
=============

The port uses a 4-phase request/acknowledge handshake on ``clk_ctl``:

1. The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable.
2. The block performs the access and raises ``reg_ack``. For a read, ``reg_rdata`` is valid while
   ``reg_ack`` is 1.
3. The host drops ``reg_req``.
4. The block drops ``reg_ack``. The host raises a new request only after ``reg_ack`` is low.

``reg_ack`` is 0 from the first ``clk_ctl`` edge after ``rst_ctl_n`` is asserted, and a request
is taken only after the reset has ended. ``reg_addr[9]`` = 1 selects a channel register,
with the channel in ``reg_addr[8:7]`` and the channel address in ``reg_addr[6:0]``. ``reg_addr[9]``
= 0 selects a top register at ``reg_addr[6:0]``, and then ``reg_addr[8:7]`` must be 0. Reserved
addresses read 0, ignore writes and are acknowledged.

Partition links
===============

Log-word link
-------------

The partition's FIFO read side sends a word by raising ``lw_valid`` for one ``clk_core`` cycle
with ``lw_word`` and ``lw_fails``, one word per cycle at most and only while it holds a credit. It
holds 4 credits after ``rst_core_n``, spends one per word sent and regains one for each cycle in
which ``lw_credit`` is 1. ``lw_credit`` is registered in the partition, and a credit may be spent
in the cycle in which it leaves that register, so ``lw_valid`` can rise two cycles after
``lw_credit``. The top pulses ``lw_credit`` for one cycle for each word that the merge pops from
the channel's 4-entry buffer, so the buffer always has room for a word that arrives.

Configuration link
------------------

The top's ``clk_ctl`` master raises ``cfg_req`` and keeps ``cfg_we``, ``cfg_addr`` and
``cfg_wdata`` stable while it is 1. The channel synchronizes ``cfg_req`` into ``clk_vec``,
performs the access once, holds ``cfg_rdata`` and raises ``cfg_ack``. It drops ``cfg_ack`` after
``cfg_req`` has fallen. The master raises a new request only after it has seen ``cfg_ack`` low.
From the first ``clk_vec`` edge after ``rst_vec_n`` is asserted until the reset ends the channel
gives no acknowledge.

Registers
=========

Top registers
-------------

Every top register except ``ID`` lives in ``clk_core`` and takes its reset value from
``rst_core_n``. Bits not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4642_4301
     - [31:0] identification, a constant in ``clk_ctl``
   * - 0x001
     - ``CONTROL``
     - RW
     - 0x0000_0000
     - write [0] = 1 runs the arm sequence, write [0] = 0 disarms. Read [0] armed, [1] arming
   * - 0x002
     - ``CAP``
     - RW
     - 0x0000_0FFF
     - [11:0] data words kept per pattern, applied at the next pattern close, or as soon as the
       merge is not armed (DISARMED or ARMING), also after a disarm that closes nothing
   * - 0x003
     - ``ENABLE``
     - RW
     - 0x0000_000F
     - [3:0] channel enables as written, applied at the next pattern close, or as soon as the
       merge is not armed (DISARMED or ARMING), also after a disarm that closes nothing
   * - 0x004
     - ``STATUS``
     - RO
     - 0x0000_000F
     - [3:0] enables in effect, [4] armed, [5] arming, [6] fill page full, [31:16] pattern
       number, low 16 bits
   * - 0x005
     - ``PATTERNS``
     - RO
     - 0x0000_0000
     - [31:0] patterns closed since arming
   * - 0x006
     - ``PERF_WORDS``
     - RO
     - 0x0000_0000
     - [31:0] snapshot of the log words written since ``rst_core_n``, cap tags included
       (wrapping)
   * - 0x007
     - ``PERF_CYCLES``
     - RO
     - 0x0000_0000
     - [31:0] snapshot of the ``clk_core`` cycles since ``rst_core_n`` (wrapping)
   * - 0x008
     - ``SNAPSHOT``
     - W, reads 0
     -
     - any write copies both live counters into ``PERF_WORDS`` and ``PERF_CYCLES`` in one
       ``clk_core`` cycle
   * - 0x009 to 0x07F
     - reserved
     -
     -
     -
   * - 0x080 to 0x1FF
     - reserved
     -
     -
     - ``reg_addr[8:7]`` not 0

Arming clears the pattern number and ``PATTERNS``. An arm's ``reg_ack`` comes after all four
channels have acknowledged their ``RESTART`` and reported their FIFO running, and after the merge
has opened its sync, so an arm waits for any channel that is in reset. From a disarm's ``reg_ack``
on no word is merged, and the close that the disarm starts may still wait for directory or log
room like any close.

Channel registers
-----------------

Channel N's register at channel address A is at ``reg_addr`` = 0x200 + 0x80 × N + A (channel 0 at
0x200 to 0x27F, channel 3 at 0x380 to 0x3FF). The registers live in ``clk_vecN`` and take their
reset values from ``rst_vecN_n``. Bits not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``MASK_LO``
     - RW
     - 0x0000_0000
     - [31:0] mask of pins 31 to 0, 1 = ignored
   * - 0x01
     - ``MASK_HI``
     - RW
     - 0x0000_0000
     - [31:0] mask of pins 63 to 32
   * - 0x02
     - ``CONTROL``
     - W, reads 0
     -
     - [0] ``RESTART``, [1] ``CLEAR_COUNTERS``, each acting when written as 1
   * - 0x03
     - ``STATUS``
     - RO
     - 0x0000_0000
     - [0] pattern open, [1] ``order_lost`` (sticky), [2] FIFO running, [3] ``overflow_seen``
       (sticky), [31:16] windows dropped since ``RESTART`` or reset (saturating)
   * - 0x04 to 0x3F
     - reserved
     -
     -
     -
   * - 0x40 to 0x7F
     - ``COUNTER[n]``
     - RO
     - 0x0000_0000
     - [11:0] fails of pin n = A − 0x40, saturating at 4,095

``RESTART`` empties the channel's FIFO through the flush handshake, clears the window, encoder,
packer and pending state, clears ``order_lost``, ``overflow_seen`` and the dropped-window count,
and makes the channel wait for its next ``fv_pstart``. It keeps the mask and the counters.
``STATUS`` bit 2 is 0 from a reset or ``RESTART`` until the handshake has completed, so the
register reads 0x0000_0004 once a channel is idle after reset.

Concurrent requests
===================

This section goes through every place where two requests can meet on one address, register or
resource, and gives the outcome, or says that the order is free. Bench runs are named by their
``+test`` argument of ``fbc_tb``, with the bench phase that covers the case. Where no run aims at
a case, the table says so.

Register port and configuration links
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - Requests
     - Outcome
     - Bench
   * - a host request and a configuration handshake in progress
     - Serialized by the 4-phase protocol. ``fbc_regs`` acknowledges a host request only after its
       own handshakes have completed, and the host waits for ``reg_ack`` low before the next
       request. Two handshakes never meet on one channel or on the core slave. The arm's four
       ``RESTART`` writes and its ``STATUS`` reads run at once on four different channels, with
       one shared address and write data.
     - every run; on every read the bench checks that ``reg_rdata`` holds while ``reg_ack`` is high
   * - a register access and a reset of the register's domain
     - No acknowledge while the reset is asserted. An access that the slave has not acknowledged
       completes after the reset ends and acts on the state after the reset. An access that the
       slave acknowledged before its reset can be performed a second time, when the master has
       not yet seen that acknowledge. For every register but ``RESTART``, ``CONTROL`` arm and
       ``SNAPSHOT`` this gives the same result as one access, and a repeated one of those three
       restarts, arms or snapshots again. When the master takes an acknowledge that is still in
       its synchronizer as the reset clears the slave, the access is not repeated. A write is then
       undone by the reset, and a read returns the slave's reset value of its read data (0). If the
       read data is cleared just at the ``clk_ctl`` edge that captures it, each bit may come from
       either value.
     - ``registers``: ``phase_meeting`` (writes issued during ``rst_vec2_n`` and
       ``rst_core_n``); ``reset_min``: ``phase_handshake_sweep`` (a write in each cycle of a
       channel and a top handshake); ``reset_each``: an access in the first cycle after each
       reset. No run cuts a read.
   * - a configuration handshake and ``rst_ctl_n``
     - The access is performed once as issued or not at all. The master waits for its
       acknowledge to be low before its next request.
     - ``reset_min``: ``phase_ctl_reset_sweep``
   * - a host request held across ``rst_ctl_n``
     - ``reg_ack`` falls at the first ``clk_ctl`` edge of the reset, and a request still high when
       the reset ends is taken again. An access that ``fbc_regs`` had performed before the reset is
       then performed a second time. The host should drop ``reg_req`` when it resets the port.
     - none; the bench drops its request when it asserts ``rst_ctl_n``
   * - an arm and ``rst_ctl_n``
     - The arm stops at the step it had reached. If the merge had entered ARMING, it stays there,
       discarding words, until software arms again or disarms.
     - none
   * - an arm and ``rst_core_n``
     - A reset before ``fbc_regs`` has taken the acknowledge of step 1 only delays the arm, which
       then completes. A reset after that returns the merge to DISARMED. Steps 2 and 3 go on, the
       sync request of step 4 is acknowledged and ignored, and ``reg_ack`` comes with logging
       disarmed (``CONTROL`` reads 0). Software must read ``CONTROL`` after an arm that may have
       met a reset, and arm again.
     - none
   * - an arm and a reset of one channel
     - The ``RESTART`` of step 2 and the ``STATUS`` reads of step 3 wait for the channel's reset to
       end, so the arm waits too. A channel reset after step 3 sends a further restart marker. If
       it reaches the merge in ARMING it syncs the channel like the first, and once ARMED it closes
       the pattern and disarms as any restart marker does.
     - ``registers``: ``phase_meeting`` (arm while ``rst_vec0_n`` is held); a reset after step 3:
       none

Channel
-------

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - Requests
     - Outcome
     - Bench
   * - a mask write and vectors
     - The new mask applies from the first vector captured after the channel performs the write.
       A vector captured between ``reg_req`` rising and ``reg_ack`` rising may see either mask.
       The record and the pin counters of one vector always see the same mask. ``MASK_LO`` and
       ``MASK_HI`` are two accesses, so vectors between them see one half changed, and a mask
       should change between patterns.
     - none in traffic; masks are written at quiet points (``registers``, ``random``)
   * - ``CLEAR_COUNTERS`` and counting vectors
     - The clear wins over an increment in the same ``clk_vec`` cycle. A vector captured between
       ``reg_req`` rising and ``reg_ack`` rising may be counted or not. Later vectors are counted
       from 0.
     - ``registers``: ``phase_counters`` clears at a quiet point; no run clears while counting
   * - a ``COUNTER`` read and counting vectors
     - The channel reads the counter once and holds the value. It lies between the count at
       ``reg_req`` rising and the count at ``reg_ack`` rising.
     - ``registers``: ``phase_counter_reads`` (pin failing on every vector, bound 10 ns before
       ``reg_ack``)
   * - ``RESTART`` and vectors of the open pattern
     - ``RESTART`` acts at the first ``clk_vec`` edge after the channel raises ``cfg_ack`` for the
       write. Every vector of the open pattern taken two or more edges before that edge is counted,
       whether or not its words reach the log. The vector taken at the edge before, which is in
       the port register at that edge, is neither counted nor logged. From the vector taken at
       that edge on, vectors are counted and logged again from the next ``fv_pstart``.
     - none checks the counters across a ``RESTART``
   * - ``RESTART`` and ``CLEAR_COUNTERS`` in one ``CONTROL`` write
     - Both act in the same ``clk_vec`` cycle.
     - none
   * - a ``RESTART`` or ``rst_vecN_n`` and an open pattern on that channel
     - The channel's part of the pattern ends where the FIFO was emptied. If logging is armed the
       merge closes the pattern with the channel's overflow flag and the reset flag, and disarms.
       If the channel had already ended the open pattern, its restart marker waits and closes the
       next pattern, which is the one whose words the channel lost. Words from that channel
       that reach the merge before the marker are merged as usual.
     - ``reset_each``: ``phase_vec_reset_alone``; ``reset_min``: ``phase_transfer_sweep``
       (``rst_vec1_n`` in each cycle of a word's way); ``registers``: ``phase_channel_restart``
       at a quiet point. No run aims at a channel that has already ended the pattern.
   * - a ring slot freed by the encoder and a failing vector written to the same slot
     - A slot counts as held through the cycle in which the encoder reads it, so a failing vector
       that reaches the slot in that same cycle finds it held and its window is dropped.
     - none aims at it
   * - a window or end and the descriptor queue, with a pop in the same cycle
     - Room is judged on the queue as it stands at the start of the cycle. A pop in that cycle does
       not make room for the new entry, and an end that finds the queue full is folded into the
       last entry even when the head leaves in the same cycle.
     - ``review_r6``: ``phase_deep_folds``, ``phase_order_lost``; the pop in the same cycle:
       none aims at it
   * - a pattern end and the end markers of the previous pattern in the packer
     - The tail of the ended pattern, its end markers and then the next pattern's words leave in
       this order. The tail is padded to a whole word, and fragments of the next pattern are
       appended above it meanwhile, so the encoder loses no cycle. The next end waits while words
       or markers of the previous end are still owed, except that it may be taken as the last
       marker leaves.
     - ``workload``: ``phase_sparse`` (patterns back to back); ``review_r3``; ``overflow``:
       ``phase_back_to_back`` and the partition bench's ``back_to_back`` (9 and 10 failing groups
       on every vector)
   * - the idle flush and a fragment arriving
     - The flush leaves only in a cycle in which no fragment is offered. A fragment in the third
       idle cycle is appended, and the count of idle cycles starts again.
     - ``workload``: ``phase_flush_rule``
   * - a reset or ``RESTART`` and a FIFO flush round in progress
     - A ``RESTART`` that arrives while ``hold_vec`` is high is served by that round. A
       ``RESTART`` that arrives while the vector side waits for ``ack_core`` to fall, and any
       vector reset, start a new round once ``ack_core`` has fallen, and ``hold_core`` starts
       rounds until it falls. Requests served by one round share its single restart marker, and
       no data word is written from the first request to the marker.
     - ``reset_all``, ``reset_min``; the FIFO handshake's proof and randomized simulation
       (``make fifo``)
   * - ``rst_core_n`` and the vector side
     - Each vector side holds its packer during the flush, so windows closing meanwhile may be
       dropped and set ``overflow_seen``. The restart markers that follow are discarded by the
       disarmed merge.
     - ``reset_each``: ``phase_core_reset_alone``; channel ``STATUS`` after it is not checked

Merge
-----

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - Requests
     - Outcome
     - Bench
   * - words of different channels in one pattern
     - The order between channels is free. The order within one channel is the order in which
       the channel wrote them. Each cycle grants at most one word per channel.
     - every run; ``workload``: ``check_shares`` (each channel's share of a dense pattern)
   * - the cap and words of several channels
     - Words are counted against ``CAP`` in grant order, so which channel's words are suppressed
       is free. Fixed are the number of data words written, the smaller of ``CAP`` and the words
       offered by enabled channels, each channel's written words forming the start of its stream
       for the pattern, and the cap tag's count, fail sum and channel mask covering exactly the
       rest.
     - ``cap``, ``review_r1``
   * - an ``ENABLE`` write and an open pattern
     - The write applies at the first close after the core performs it, and the open pattern
       finishes with the old enables. A close in the same ``clk_core`` cycle as the write still
       takes the old value, and the new one applies at the close after it. If no close comes
       first, it applies as soon as the merge is not armed (DISARMED or ARMING), also after a
       disarm that closes nothing. ``ENABLE`` reads back the written value at once, and
       ``STATUS[3:0]`` shows the enables in effect.
     - ``registers``: ``phase_enable_toggle``; ``random``
   * - a ``CAP`` write and an open pattern
     - As for ``ENABLE``. The open pattern finishes under the old cap, and ``CAP`` reads back the
       written value at once.
     - ``random`` (``CAP`` written while logging is armed)
   * - ``SNAPSHOT`` and the live counters
     - Both counters are copied in the same ``clk_core`` cycle. ``PERF_WORDS`` then holds the
       words written up to two cycles before that cycle, because its count trails the writes.
     - ``workload``: ``phase_dense_rate`` (snapshots in traffic, rate only); ``check_perf`` at
       quiet points in most runs
   * - a ``STATUS``, ``CONTROL`` or ``PATTERNS`` read and a close or an arm state change
     - The core reads the register in one cycle, before or after the change. The order is free.
     - ``registers``: ``check_top_status`` at quiet points; none in traffic
   * - restart markers and other words granted in one cycle
     - Words of other channels granted beside a restart marker belong to the pattern that the
       marker closes. Markers of several channels in one cycle close the pattern once, with each
       of their overflow flags set.
     - ``reset_each``: ``phase_vec_reset_alone`` (one channel, at no chosen cycle); markers of
       several channels at once: none
   * - a disarm or an arm and a restart marker in one ``clk_core`` cycle
     - They make one close, with the reset flag and the marker's channel overflow flag, or none
       when the pattern has consumed no word or end marker. The merge then goes to DISARMED for a
       disarm and to ARMING for an arm. A disarm that meets the step
       from ARMING to ARMED wins, and the merge goes to DISARMED.
     - none aims at it
   * - a disarm or an arm and a close that waits for room
     - A disarm or an arm that arrives while a close waits for directory or log room joins that
       close. Its entry carries the reset flag, also when every channel had ended the pattern.
     - ``registers``: ``phase_arm_held`` (arm while the close waits for log room); a disarm of a
       pattern that every channel has ended: none
   * - a disarm or an arm and a close in the same ``clk_core`` cycle
     - The close is an ordinary one, without the reset flag. The request then finds no word
       consumed and goes to DISARMED, or for an arm to ARMING, without a further entry.
     - ``registers``: ``phase_arm_states`` (disarm in mid-traffic, at no chosen cycle)
   * - an arm and an armed merge
     - The open pattern is closed with the reset flag, as for a disarm, and then the arm runs.
       With no pattern started during the arm, ``CONTROL`` reads armed after ``reg_ack``, also
       when that close had to wait for directory or log room.
     - ``registers``: ``phase_arm_states``, ``phase_arm_held``
   * - an arm and patterns of an earlier arm still in the log
     - They drain in order with their own pattern numbers. The first pattern closed after the arm
       gets number 0 in its trailer.
     - ``registers``: ``phase_arm_states``, ``phase_arm_held`` (the bench checks every trailer
       number)
   * - ``rst_core_n`` and words on their way from a channel
     - The channel buffers, the merge and every FIFO read side are cleared together, and a word on
       ``lw_*`` during the reset is dropped. Both ends of each credit link restart from 4 credits
       and an empty buffer. No word written into a FIFO before the reset reaches the log.
     - ``reset_min``: ``phase_transfer_sweep``; ``reset_each``: ``phase_core_reset_alone``
   * - arming and channel traffic
     - Words that reach the merge from a channel before its restart marker are discarded. The
       channel's pattern that is open at its ``RESTART`` is lost, and the channel starts with its
       next ``fv_pstart``. A channel that starts a pattern between the ``CONTROL`` write and
       ``reg_ack`` is not allowed (Siracusa-FBC Specification, section Arming).
     - ``registers``: ``phase_arm_unsynced``

Log memory, directory and drain
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - Requests
     - Outcome
     - Bench
   * - a merge write and a drain read on one bank
     - The write goes ahead. The read waits one cycle and then goes ahead, because the next
       cycle's writes go to other banks. No word is lost or repeated.
     - ``workload``: ``phase_dense_rate`` (2 words per cycle with the drain following); every run
       checks every drained word
   * - a trailer and a read waiting at the banks
     - The trailer waits until the read has gone ahead, and the two never return in one cycle.
       The trailer follows the pattern's last word.
     - every run
   * - a merge write and a word that the drain is reading
     - A word is freed for the merge when the drain's read of it is accepted, and the merge keeps
       3 words free, so it never writes a word before its read has reached the bank registers.
     - ``review_r1`` (the log wraps while a pattern drains); ``registers``: ``phase_arm_held``
       (log full)
   * - a close and a log memory with fewer than 3 free words
     - The close and the grants wait. The drain frees words inside the open pattern, so the wait
       ends while ``drn_ready`` is given.
     - ``review_r1``; ``registers``: ``phase_arm_held``
   * - a directory page swap and a pattern close
     - The close goes ahead and its entry is written into the fill page. The swap waits until
       the entry has been written.
     - every run; ``review_drain_hold`` (past both pages)
   * - an entry write and a drain read on the directory
     - They never meet on one page. The fill page takes only writes and the drain page only
       reads, and the pages swap only once every entry of the drain page has had its trailer
       issued and no read is in flight.
     - every run; ``review_drain_hold``
   * - a close and a full fill page
     - The close waits until every entry of the drain page has had its trailer issued and the
       pages have swapped. ``STATUS[6]`` reads 1 meanwhile.
     - ``review_drain_hold``; ``review_r6``: ``phase_deep_folds``, ``phase_order_lost``
   * - ``rst_core_n`` and a word on ``drn_*``
     - ``drn_valid`` falls at the first ``clk_core`` edge of the reset, and the word offered is
       withdrawn without a transfer. Nothing written before the reset is sent.
     - ``reset_each``: ``phase_core_reset_alone``; ``reset_min``: ``phase_transfer_sweep``
       (``rst_core_n`` in each cycle of a word's way to the drain)
