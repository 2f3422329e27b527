Partition clock tree and global routing, first trial
====================================================

A first trial of the clock tree and global routing stages on ``fbc_channel`` (``flow/cts.tcl``,
``flow/global_route.tcl``), 6 threads, on the placement of ``runs/placement_stitched.rst``. The
stages load the slow and fast corners together and repair setup and hold after the tree with the
implementation SDC read again with ``clock_tree_built`` set. These stages are not part of CI, and
detailed routing (``flow/route.tcl``) was stopped after 32 minutes with 5,402 violations left at
60% of its second pass, so it has not been judged. Runtimes: tree 326 s, global route 410 s.

The clock gates and the two clock muxes are moved from RVT to LVT before the tree. In RVT the
gated branches arrived about 40 ps early at FF, and hold repair with a 10 ps margin stopped with
RSZ-0060 after more than 4,900 buffers.

.. list-table:: Insertion delay and skew at SS, derated (nominal in parentheses)
   :header-rows: 1

   * - Clock
     - After the tree: insertion
     - Skew
     - After global route: insertion
     - Skew
     - Budget
   * - clk_vec
     - 228 to 303 ps (240 to 289)
     - 75 ps (49)
     - 236 to 327 ps (249 to 312)
     - 91 ps (63)
     - 340 ps, 80 ps
   * - clk_core, partition share
     - 153 to 189 ps
     - 37 ps (20)
     - 156 to 198 ps
     - 42 ps (24)
     - 80 ps, 30 ps

.. list-table:: WNS / TNS (ps)
   :header-rows: 1

   * - Stage
     - Setup SS clk_vec
     - Setup SS clk_core
     - Hold FF clk_vec
     - Hold FF clk_core
     - Hold FF scan_clk
   * - After the tree
     - +10.0 / 0
     - +91.1 / 0
     - -15.4 / -15.4
     - +4.5
     - +1.5
   * - After global route
     - -3.3 / -3.3
     - +58.8
     - -17.9 / -380
     - +7.1
     - -17.9 / -363

Global routing has no overflow on M2 to M5 (usage M2 42%, M3 41%, M4 12%, M5 7%). Hold
buffers after the tree: 3,437, 250.6 um2 of 4,246 um2 of standard cells, 5.9% against 8%.

What this decides for the next runs:

- The partition's clk_core tree adds 150 to 190 ps against its share of at most 80 ps. The
  stock tree builder buffers through the clock gates; a hand-built tree (mux straight to the
  gates, one buffer level) is needed.
- The hold fixed after the tree is partly undone by the incremental reroute, so a second hold
  pass after global routing, or repair on extracted parasitics, is needed.
- clk_vec skew grows from 75 to 91 ps derated once global-route parasitics replace the
  placement estimates; the tree must be balanced with margin.
- The hop from the partition's lockup latch into its first clk_vec flop fails hold at FF by
  about 16 ps in the implementation SDC, which times the two clocks as synchronous although
  the hop exists only in shift mode. It needs a written exception or a different chain order.
- The FF Liberty of the SIMPLE RVT group is a later release than its SS counterpart, and
  OpenSTA warns (STA-1111) that some XOR, XNOR and HAxp5 arcs have no SS twin.
