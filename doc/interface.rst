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
Formats, Resets and Arming. Budgets count from the mean clock arrival at the port registers, and
their derivation is in Siracusa-FBC Specification, section Port budgets. Minimum delays are 0 ns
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
     - [11:0] data words kept per pattern, applied at the next pattern close, or at once while
       the merge is not armed
   * - 0x003
     - ``ENABLE``
     - RW
     - 0x0000_000F
     - [3:0] channel enables as written, applied at the next pattern close, or at once while
       the merge is not armed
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

.. list-table:: Requests that meet on one address or resource
   :header-rows: 1

   * - Requests
     - Outcome
   * - a host request and a configuration handshake in progress
     - Serialized by the 4-phase protocol. ``fbc_regs`` acknowledges a host request only after its
       own handshakes have completed, and the host waits for ``reg_ack`` low before the next
       request. Two handshakes never meet on one channel or on the core slave. The arm's four
       ``RESTART`` writes run at once on four different channels.
   * - a merge write and a drain read on one bank
     - The write goes ahead. The read waits one cycle and then goes ahead, because the next
       cycle's writes go to other banks. No word is lost or repeated.
   * - a directory page swap and a pattern close
     - The close goes ahead and its entry is written into the fill page. The swap waits until
       the entry has been written.
   * - arming and channel traffic
     - Words that reach the merge from a channel before its restart marker are discarded. The
       channel's pattern that is open at its ``RESTART`` is lost, and the channel starts with its
       next ``fv_pstart``.
   * - an arm and an armed merge
     - The open pattern is closed with the reset flag, as for a disarm, and then the arm runs.
       With no pattern started during the arm, ``CONTROL`` reads armed after ``reg_ack``, also
       when that close had to wait for directory or log room.
   * - an ``ENABLE`` write and an open pattern
     - The write applies at the first close after the core performs it, and the open pattern
       finishes with the old enables. While the merge is not armed it applies at once. ``ENABLE``
       reads back the written value at once, and ``STATUS[3:0]`` shows the enables in effect.
   * - a ``CAP`` write and an open pattern
     - As for ``ENABLE``. The open pattern finishes under the old cap, and ``CAP`` reads back the
       written value at once.
   * - a mask write and vectors
     - The new mask applies from the first vector captured after the channel performs the write.
       A vector captured between ``reg_req`` rising and ``reg_ack`` rising may see either mask.
   * - ``CLEAR_COUNTERS`` and counting vectors
     - A vector captured between ``reg_req`` rising and ``reg_ack`` rising may be counted or not.
       Later vectors are counted from 0.
   * - ``SNAPSHOT`` and the live counters
     - Both counters are copied in the same ``clk_core`` cycle. ``PERF_WORDS`` then holds the
       words granted up to two cycles before that cycle, because its count trails the grants.
   * - a register access and a reset of the register's domain
     - No acknowledge while the reset is asserted. The access completes after the reset ends and
       acts on the state after the reset. An access already acknowledged by the slave but not yet
       seen by the master can be performed a second time. For every register but ``RESTART``,
       ``CONTROL`` arm and ``SNAPSHOT`` this gives the same result as one access, and a repeated
       one of those three restarts, arms or snapshots again.
   * - a configuration handshake and ``rst_ctl_n``
     - The access is performed once as issued or not at all. The master waits for its
       acknowledge to be low before its next request.
   * - words of different channels in one pattern
     - The order between channels is free. The order within one channel is the order in which
       the channel wrote them.
   * - the cap and words of several channels
     - Words are counted against ``CAP`` in grant order, so which channel's words are suppressed
       is free. Fixed are the number of data words written, the smaller of ``CAP`` and the words
       offered by enabled channels, each channel's written words forming the start of its stream
       for the pattern, and the cap tag's count, fail sum and channel mask covering exactly the
       rest.
   * - a ``RESTART`` or ``rst_vecN_n`` and an open pattern on that channel
     - The channel's part of the pattern ends where the FIFO was emptied. If logging is armed the
       merge closes the pattern with the channel's overflow flag and the reset flag, and disarms.
