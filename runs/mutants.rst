Mutants
=======

``signoff run --only mutants`` draws 30 mutants over all modules and 20 in control logic at
each level, with the default seed, and CI runs it at every landing. The bars are 26 of 30 and
14 of 20. The figures below are from the CI run on commit 8628617, whose RTL is the frozen one
(``runs/rtl_freeze.rst``). The draw follows the netlist, so the FIFO's reset change brought a new
mutant into the top's draw.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
     - Survivors
   * - ``fbc_top``
     - 28 of 30 caught (six more set aside by the tool's rule and redrawn)
     - 20 of 20
     - two, below
   * - ``fbc_channel``
     - 29 of 30 caught (one replaced as proved equivalent)
     - 20 of 20
     - one, below

The first draws after the bench passed left six survivors at the top and two in the partition.
Each got a check in the bench, inside the existing runs:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Check
     - Run
   * - ``fbc_reset_sync``: ``~test_mode`` stuck
     - test mode with scan_clk at 4 ns and every reset pin low: register accesses complete and
       the written values stay
     - ``reset_each``
   * - ``fbc_ch_cfg``: read-data enable stuck at 1
     - counter reads while the pin fails on every vector must lie between the counts at
       ``reg_req`` and 10 ns before ``reg_ack``
     - ``registers``
   * - ``fbc_ch_window``: an entry's window flag stuck at 1
     - end-only queue entries behind a stalled FIFO, then about 200 ends folded into one entry
     - ``review_r6``
   * - ``fbc_merge``: ``&synced`` stuck at 1
     - pattern starts on one channel during an arm: CONTROL keeps reading arming, nothing is logged
     - ``registers``
   * - ``fbc_ch_counters``: a high counter bit
     - every pin group clocked with one pin never failing, then all 64 counters read
     - ``registers``
   * - ``fbc_ch_packer``: the idle count stuck
     - caught by ``workload`` once the bench checked the flush after three idle cycles
     - ``workload``

Three survivors have no port-level test:

- ``fbc_merge``, bit 1 of ``chan_a + 1`` inverted in the round-robin update after a cycle with
  a single grant. The next cycle with two eligible channels sets the pointer again, so no
  channel is held back by more than that one cycle. What changes at the ports is the order of
  different channels' words and, under a cap, which channel loses words, and the interface
  leaves both free. The ``workload`` run measures each channel's share of a dense pattern at
  0.250 with and without this mutant.
- ``fbc_ch_window``, ``new_dropped[6]`` stuck at 0 on the load of queue entry 5. It is
  equivalent: a fold writes only the last queue entry (15, or 14 with a pop), because the
  occupancy is a thermometer code, and a push always loads zero. The tool's proof from a start
  of zeros needs that invariant and does not close in its time limit.
- ``fbc_ch_fifo``, bit 0 of ``park_count`` stuck at 0 where the park is decoded. The park then
  ends one ``clk_vec`` edge early, six edges beyond the reset instead of seven, which still covers
  the acknowledge round trip at the specified clocks: the FIFO handshake's bounded proof passes
  on a copy with this mutant (257 s). Only the time until the FIFO runs again changes, by one
  vector cycle, and no port check of the bench tells it from the jitter of the synchronizers. A
  directed check of the ``STATUS`` bit 2 rise after a vector reset could catch it and is not
  written.
