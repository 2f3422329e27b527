==========================
Siracusa-FBC Design Review
==========================

The plan was reviewed before design work from the requirements and the plan alone, in three
readings: ordinary operation, then limits, errors and mode changes, then budgets. Each finding
below was shown with a concrete case, worked step by step or by arithmetic, and the plan was
corrected for each. The refined design (descriptor queue, FIFO reset handshake, clock budgets,
directory entry) was then reviewed again in the same way, which gave findings S1 to S6. Three
more faults, D1 to D3, were found while the RTL was written, by working cases through the refined
rules, and the architecture was corrected for each. The ``clk_core`` distribution was later
redesigned from a stage-by-stage breakdown of the first layouts, and the new structure was reviewed
in the same way from the requirements and the specification's floorplan, clocking and port budget
sections alone, which gave findings C1 to C8. The ``clk_core`` window and the shift-mode balance
were reviewed the same way before they were built, from the requirements and the specification's
Clock trees, Port budgets, and Modes and test sections alone, which gave findings W1 to W6.

Bench runs are named by their ``+test`` argument of ``fbc_tb``.

Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - The drain sent a pattern only once its directory entry existed, so no word of an open
       pattern could leave. Four dense channels filled the 2,048-word log within 1,023 cycles of
       one pattern, and with the cap above 2,045 that pattern could never close, so merge and
       drain deadlocked.
     - serious
     - The drain follows the write pointer inside the open pattern and sends a trailer after the
       pattern's last word. The log fills from empty in about 1,800 cycles, and the dense figure is
       taken over 512 cycles starting 64 cycles after the first write.
     - ``fbc_tb +test=review_r1`` (dense pattern over 4,096 words at the maximum cap),
       ``fbc_tb +test=workload`` (``dense_word_rate`` = 2.0)
   * - R2
     - With every partition port registered and two buffer entries at the top, the ready loop took
       three cycles and a channel delivered at most 0.67 word per core cycle. A channel failing in
       9 of 16 groups on every vector (0.88 word per vector cycle) overflowed after about 360
       cycles while the merge was half idle.
     - serious
     - Credit link. ``lw_credit`` comes from a top flop, and a 4-entry buffer per channel covers
       the 4-cycle credit loop.
     - ``fbc_tb +test=workload`` (single channel at 9 of 16 groups, no overflow flag)
   * - R3
     - The ping-pong window store freed a half only after the encoder had read all of its failing
       vectors. A pattern of 8k+1 vectors with a stuck pin lost its last window although the FIFO
       and the merge were idle.
     - serious
     - A ring of 16 vector slots, each freed as soon as the encoder has read it. A window is
       dropped only when the slot for one of its failing vectors is still held.
     - ``fbc_tb +test=review_r3`` (stuck pin, lengths 8k+1 to 8k+7, no overflow flag)
   * - R4
     - A dropped window left no mark in the record, so every later fail of that channel and
       pattern decoded eight vectors early for each dropped window.
     - minor
     - Escape code in the record (``8'h01``, ``16'h0000``, 16-bit count) in front of the next kept
       window, or before the pattern's end.
     - ``fbc_tb +test=overflow``
   * - R5
     - A reset of one ``rst_vecN_n`` or of ``rst_core_n`` emptied a FIFO together with its
       end-of-pattern markers, and the merge then paired one channel's pattern k+1 with the
       others' pattern k from then on.
     - serious
     - Logging is armed by a register write between patterns. A reset of one domain disarms it,
       and the merge closes the open pattern with the affected overflow flags and the reset flag.
       Arming empties all four FIFOs, and each channel starts at its next pattern start.
     - ``fbc_tb +test=reset_each``, ``fbc_tb +test=reset_all``, ``fbc_tb +test=reset_min``
   * - R6
     - A dropped window took its pattern end with it, and during a long stall pattern ends had
       nowhere to wait. The merge then stayed one pattern off, or waited for ever after the last
       pattern.
     - serious
     - Pattern ends are never dropped. The channel keeps them in order until there is room, and a
       lost order is flagged in the directory entry. The pending-end count of the plan was later
       replaced by the descriptor queue (S2).
     - ``fbc_tb +test=review_r6``, ``fbc_tb +test=review_drain_hold``
   * - R7
     - The channel enable was held in two domains. A reset of one of them, or an enable write in
       mid-run, left the merge waiting for a channel that had stopped, or took a channel's stream
       in the middle of a record.
     - serious
     - One enable, in the merge, applied at a pattern close. Channels always write end markers
       and the merge discards a disabled channel's data words. Every configuration field lives
       only in the domain that uses it.
     - ``fbc_tb +test=registers`` (enables changed mid-run), ``fbc_tb +test=reset_each``
       (``rst_core_n`` alone with a channel disabled)
   * - R8
     - In shift mode every clock gate had its test enable at 1, which the timer treats as passing
       no edge, so about 2,900 flops per partition got no shift-mode hold repair. Crossing hold
       false paths in every mode would also have hidden shift-mode hold.
     - minor
     - The flow repairs with one SDC that leaves ``scan_en`` and ``test_mode`` free. Crossing
       exceptions are in ``func`` only.
     - signoff run (timing, both modes), hold-buffer report (cross-domain column)
   * - R9
     - The top's hold-buffer budget (8% of about 1,900 um² of cells) was overspent. Each of 676
       SRAM inputs needed two or three ``BUFx2`` at the fast corner, because the typical-only model
       keeps its 50 ps hold time. Each of 164 configuration inputs needed about eight in shift
       mode, because the top's ``clk_ctl`` mux saw ``scan_clk`` about 155 ps before the
       partitions' ``clk_vec`` flops. The total came to 10 to 13% of the top's cell area.
     - serious
     - SRAM clock pins are driven from their own buffers one level above the bank-register leaves,
       about 20 ps early. Delay cells are allowed on SRAM input nets only. The scan input of the
       top's ``clk_ctl`` mux is delayed to match the partitions' ``clk_vec`` arrival. The first
       routed top still spent 15.5% on hold fixes, most of them on the fail-vector inputs, so hold
       repair at both levels now uses delay cells everywhere (specification, Timing repair).
     - hold-buffer report, each level under 8%, split into cross-domain, SRAM and scan-chain fixes
   * - R10
     - The Gray read pointer moves every 0.8 ns but was bounded at 1.0 ns, so a fast second step
       could overtake a slow first one and show the write side a free entry that was not free.
     - minor
     - Both Gray pointers are bounded at 0.8 ns, the smaller period, with the reason beside the
       exception.
     - signoff run (timing, both modes)

Two budgets were noted as tight rather than faulty. The first-word latency reaches 23 of its 24
vector cycles, and its stage counts are fixed in Siracusa-FBC Specification, section Throughput
and latency. ``lw_valid`` is not a top port, so ``fbc_tb +test=workload`` checks the latency at
the drain port against 24 vector cycles plus 10 ``clk_core`` cycles. The estimated ``clk_vec``
insertion is about 320 ps against 350 ps, and the signoff run's clock figures check it.

Review of the refined design
============================

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - The merge stopped closing patterns only when both directory pages were full. With
       ``drn_ready`` low, 258 short patterns overfilled the fill page while the drain page was
       still waiting, and their entries were lost.
     - serious
     - A close waits whenever the fill page is full, whatever the drain page holds.
     - ``fbc_tb +test=review_drain_hold`` (``drn_ready`` low across 300 short patterns)
   * - S2
     - Pattern ends waited in a plain count, apart from the stored windows. After an overflow,
       windows of the next pattern could be encoded before the pending end marker was written, so
       their fails were logged in the earlier pattern, and overflow flags went with the wrong
       ends.
     - serious
     - Windows and ends share one descriptor queue in order. Each end has its own overflow flag,
       ends of wholly dropped patterns are kept with the end in front of them, and drop counts are
       tied to their position and cleared at the pattern end.
     - ``fbc_tb +test=overflow``, ``fbc_tb +test=review_r6``
   * - S3
     - A reset of one vector domain cleared the write pointer with the reset itself. The cleared
       pointer could reach the read side one core cycle before the reset state did, and the FIFO
       then delivered stale words.
     - serious
     - Pointers are cleared only inside the two-sided flush handshake, never by a reset directly.
       The handshake itself was later reworked (D1).
     - ``fbc_tb +test=reset_min`` (resets swept across every cycle of a word's way to the drain),
       ``fbc_tb +test=reset_each``, ``fbc_tb +test=random``
   * - S4
     - The shift sign-off constraints set ``scan_en`` to 1, so the capture cycle of scan test was
       never timed.
     - minor
     - The shift sign-off constraints fix only ``test_mode`` = 1 and leave ``scan_en`` free.
     - signoff run (timing, both modes)
   * - S5
     - The 600 ps ``clk_core`` insertion budget could not meet the drain output. With 0.36 ns of
       output delay, a 0.8 ns period and 24 ps of uncertainty, data must reach the pin within
       416 ps of the clock edge at the die pin, which 600 ps of insertion alone exceeds.
     - serious
     - The ``clk_core`` budget is derived from the drain port. About 300 ps at the drain output
       registers, and with the 100 ps skew target at most about 400 ps at the latest sink,
       partitions included.
     - signoff run (timing, both modes), with its clock latency and skew figures
   * - S6
     - The 12-bit word count of a directory entry wrapped to 0 for a pattern at the maximum cap
       with a cap tag (4,096 words), and the drain then placed that pattern's trailer wrongly.
     - serious
     - The word count takes 13 bits, using one of the reserved bits. The cap register stays at
       12 bits, and the count includes the cap tag.
     - ``fbc_tb +test=cap``, ``fbc_tb +test=review_r1``

Faults found during design
==========================

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - D1
     - The FIFO handshake had one hold flag each way, entered on a rising edge of the peer's hold
       and released once both pointers read 0. With both pointers already 0 a side released one
       cycle after it held, the peer saw a new rising edge each time, and the pair livelocked,
       writing a restart marker per round. A hold of one ``clk_core`` cycle could pass unseen by
       ``clk_vec``. A core reset just after the core side had released deadlocked the pair, since
       the vector side waited for ``hold_core`` to fall and the core side for ``hold_vec`` to
       rise.
     - serious
     - A third crossing flag, ``ack_core``, acknowledges each hold. The vector side enters the
       hold on the level of ``hold_core``, and a request that arrives while it waits for
       ``ack_core`` to fall starts a new round afterwards. The handshake then needs no minimum
       reset length.
     - ``fbc_tb +test=reset_min``, ``fbc_tb +test=reset_all``, ``fbc_tb +test=random``
   * - D2
     - With the arm as first planned (core request, ``RESTART`` to every channel, acknowledge), a
       restart marker from an earlier handshake (after ``rst_core_n`` or an ``rst_vecN_n``)
       could reach the merge after it entered ARMING and before the arm's own ``RESTART``. It
       synced its channel, the marker of the ``RESTART`` then arrived while ARMED and was taken
       as a channel reset, and the merge disarmed. In simulation an arm written while
       ``rst_core_n`` was low ended disarmed in 4 of 4 tries.
     - serious
     - Five-step arm: the merge discards every word until a final sync request, which follows
       the channels' ``RESTART`` and a poll of their FIFO status, and a channel counts as synced
       only while its last word was a restart marker.
     - ``fbc_tb +test=reset_each`` (an arm written while ``rst_core_n`` is low, six reset
       lengths from 16 to 37 ns), ``fbc_tb +test=registers`` (an arm while a channel is in reset)
   * - D3
     - The FIFO read side spent a returned credit only in the cycle after it had counted it, so
       the credit loop took five ``clk_core`` cycles and a lone channel got 0.8 word per core
       cycle. That equals its own peak of one word per vector cycle, so a backlog left by a merge
       stall never drained while the channel stayed at its peak.
     - minor
     - A credit may be spent in the cycle in which it returns. The loop is four cycles, and a
       lone channel with a backlog gets one word per core cycle.
     - ``fbc_tb +test=workload`` (one busy channel, no overflow). The rate of one word per core
       cycle is not measured at the ports.

Review of the clock structure
=============================

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - The drain budget derated the data path but not the launching clock. With 300 ps of nominal
       insertion the setup check reads 300 × 1.05 + 115.5 = 430.5 ps against 416 ps, 14.5 ps short.
     - serious
     - The budget is 300 ps with the late derate at the latest drain output register, 286 ps
       nominal.
     - own clock-tree check, item ``drain budget clk_core``
   * - C2
     - A balance delay ahead of the top's mux also moves the drain tap, which hangs below the mux.
       With the top 40 ps early against the partitions, the drain registers would move from 273 to
       313 ps.
     - serious
     - ``clk_core`` and its scan clock take balance delays only at the partition pins, and an
       early top is left as it is.
     - flow clock-tree stage log (``clk_core_delay``), own clock-tree check
   * - C3
     - ``drn_ready`` is timed from the mean clock arrival, as sign-off times every port, while
       ``drn_data`` is also held against the die pin. Against the die pin, with 0 ns of minimum
       input delay, the register that captures ``drn_ready`` at about 175 ps (FF) would miss hold
       by about 180 ps, and it does not sit on the drain tap.
     - moderate
     - None in the layout. The requirements give no hold figure for ``drn_ready``, and the
       specification times every input from the mean arrival, as sign-off does. The integration
       notes name the reference of each port so that the controller's hold can be checked
       against it.
     - none; listed in the integration notes, section Known limits
   * - C4
     - In shift mode the ``clk_ctl`` registers see ``scan_clk`` at the partitions' ``clk_vec``
       arrival (470 to 500 ps at SS), while ``clk_core`` sinks see it at 300 to 390 ps. The
       crossings between ``clk_core`` and ``clk_ctl`` then need about 100 ps of hold repair per
       bit at FF, which the specification called small.
     - moderate
     - The flow repairs hold in both modes (``scan_clk`` reaches every register through the
       muxes in the implementation constraints), and the hold buffers are counted against the
       8% budget. The specification no longer calls that repair small.
     - top sign-off, shift hold at SS, TT and FF; own hold-buffer report
   * - C5
     - Top to partition hold at FF: the non-shared clock paths are about 200 ps each at SS, which
       gives about 12 ps of OCV at FF besides skew and uncertainty, and the short ``lw_*`` paths
       of channels 1 and 2 miss hold by 20 to 30 ps a bit.
     - moderate
     - Hold repair at both corners with a 5 ps margin, and the routed ECO stage. ``scan_clk`` has
       a balance of its own at the partition pins, so shift mode is balanced too.
     - top sign-off, func and shift hold at FF; own flat timing
   * - C6
     - The SRAM clock lead, set at 20 ps at SS, shrinks to about 11 ps at FF, where the
       typical-only SRAM model keeps its 50 ps hold time, so every SRAM input still needs hold
       repair at FF.
     - moderate
     - None in the tree: the lead buys read-path setup, and the SRAM input hold is repaired with
       delay cells and reported as a class of its own in the hold-buffer report.
     - own hold-buffer report, SRAM class
   * - C7
     - The floorplan placed "the top clock muxes" in the east strip, while the clock tree puts
       the ``clk_core`` mux above the middle channel, where the trunk's centre is.
     - minor
     - The floorplan places only the ``clk_ctl`` mux in the east strip.
     - flow clock-tree stage (the mux is placed by the tree script)
   * - C8
     - The plan did not state the threshold voltage of the tree's cells. At RVT the drain
       registers would land at about 312 ps against 286.
     - minor
     - Every cell of the tree is LVT, which the specification now states.
     - own clock-tree check, item ``drain budget clk_core``

Review of the clock window and shift balance
============================================

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - W1
     - Inputs count from the mean arrival at their port registers with a minimum delay of 0 ns,
       so no check compares their hold with the clock edge at the die pin, as the drain outputs
       are compared. ``drn_ready``, valid 360 ps after the edge at the pin, meets a capturing
       register at up to 346 ps nominal, 1.05 x 346 + 10 = 373 ps with derate and hold
       uncertainty, and misses by 13 ps before the register's own hold time. In shift the
       tester's inputs meet port registers at the common ``scan_clk`` arrival of about 500 ps.
     - serious
     - Siracusa-FBC Integration Notes, section Clock arrival for port budgets, already require
       the memory controller to hold ``drn_ready`` for the port registers' insertion past the edge
       at our pin (the ``fvN_*`` budgets count from that edge, and the top repairs their hold),
       give the insertion figures, and leave the check to the chip's timing. The block adds
       no hold delay at its inputs, since the requirements give the sources' valid times only.
       Open: the section is to name the shift inputs at their common ``scan_clk`` arrival, and
       its insertion table is to be restated from the release 1.1 build.
     - the chip's timing with the integration notes' figures; not checked inside the block
   * - W2
     - The shift balance is set at SS nominal, while shift hold binds at FF, and it lengthens the
       branches that top and partition flops do not share. Top ``clk_core`` to partition
       ``clk_core`` hold needs about 0.10 x 410 + 10 = 51 ps of data delay with the balance,
       against 33 ps without, on the ``lw_*`` crossing, the most numerous one. A chain of BUFx4
       shrinks about 8% more from SS to FF than the trunk stage it was matched to.
     - moderate
     - The balance stays as planned and is judged by the hold-buffer report split by clock pair
       and by ``scan_clk`` arrival at the tree stage and on global routes, against the same
       report without it. The shift rows of the window report are to be taken at FF as well.
     - own hold-buffer report by class and clock pair, tree stage and global routes
   * - W3
     - The drain output registers sit a stage ahead of the root tree in both modes, so a scan hop
       from a drain register into a root-tree flop needs about 75 + 0.05 x 340 + 10 = 100 ps of
       hold delay in shift.
     - minor
     - None in the tree. The chains are stitched in placement order, which keeps the 65 drain
       registers, in one row under their pins, together, so only the hops into and out of that
       row cross.
     - own hold-buffer report, scan-chain class
   * - W4
     - The drain row (260 to 275 ps), a mean target of 266 ps and delay steps of 15 to 25 ps
       disagree: with a 15 ps spread the mean must be 267.5 ps exactly, and a natural mean of
       252 ps gets no whole step, which leaves its earliest register at 244.5 ps, outside the
       row and the window.
     - minor
     - The tap's size is the fine step: after whole delays, the tap takes the largest of BUFx16f
       to BUFx4 whose mean stays at or under the target. The drain is judged against its real
       limits, its latest arrival derated against 300 ps and its earliest against the window.
     - window report at the tree stage, global routes and final; own clock-tree check, drain
       budget
   * - W5
     - 30 ps of delay ahead of the partition pins puts the partitions' registers at 326 to 347 ps,
       past their 340 ps row, and the partition tree's figures quoted (116 to 137 ps) span
       21 ps, not the 15 ps stated.
     - minor
     - The partition tree is quoted from its global routes, 121 to 137 ps (15.4 ps), and the
       partition balance takes whole steps only up to the top's mean.
     - window report, partition rows; own clock-tree check
   * - W6
     - An SRAM clocked from its side's SRAM tap, behind the central mux's copy, shares only the
       entry or repeater net with its input registers under the central mux, so the hold derate
       costs 0.05 x (255 + 275) = 26.5 ps against a 20 ps lead, and the macro's clock is late
       net of derates at every corner.
     - moderate
     - Each SRAM's clock buffer is a BUFx12 that hangs first on the branch net of its own input
       registers, where its light load gives the lead and the path down to that net is shared.
       The SRAM tap remains for a macro whose registers' nets give no lead.
     - SRAM leads per macro in the tree stage's log; own hold-buffer report, SRAM class

