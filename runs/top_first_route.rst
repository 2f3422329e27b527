Top routed to GDS, first pass
=============================

The top ``fbc_top`` went through its own clock tree, global and detailed routing, fill,
extraction and GDS with the routed partition's views (``runs/channel_first_route.rst``), read
one corner a session and each corner's view loaded in the two-corner stages. The placement is
that of ``runs/placement_stitched.rst`` with the routed partition's abstract, which has the
placed one's outline. Threads: tree 10, global route 12, detailed route 12.

Clock tree
----------

``flow/fbc_top_cts.tcl`` builds the trees as the specification's Clock trees section gives:
the clk_core and scan_clk trunks from the northeast entry down the east strip and along the
band to the centre line (four BUFx12 each), one branch buffer at each partition's pin, the
top's registers on trees built below the two clock muxes and the four clock gates, the clock
gates moved up their paths to the net that brings their registers nearest the free ones, and
each SRAM clock on its own buffer, tapped at the net that brings its edge nearest 20 ps ahead
of its input registers. Delay buffers then bring the top's registers to the partitions'
registers, whose arrival is the branch arrival at the pin plus the view's insertion.

Two faults of the script were found on the way and fixed before the run recorded here:

- The first trials measured arrivals without estimating the edited nets again, so every edit
  after the tree was judged on stale parasitics. The top's registers then read 327 ps at the
  balance and 450 ps after it. Each measurement now estimates parasitics first.
- The top's registers came out later than the partitions' (418 against 361 ps), which the
  script could only answer with delay at the top. The delay now goes in front of the
  partitions' pins when the top is later.

.. code-block:: text

   clock gate u_chbuf0/u_entry_gate/u_icg on clknet_0_core_clk, 24.6 ps from the free registers
   SRAM u_logmem/g_bank[0].u_bank/u_macro: clock from clknet_1_0_0_core_clk_regs, 24.8 ps ahead of its 74 input registers
   clk_core_delay: 3 delay buffers, top registers 417.9 ps, partition registers 417.3 ps
   scan_core_delay: 2 delay buffers, top registers 418.6 ps, partition registers 410.5 ps
   scan_ctl_delay: 22 delay buffers, top registers 482.1 ps, partition registers 485.3 ps

After the tree and its repair, setup at SS was +1.9 ps (clk_core) and FF hold met with its
5 ps margin. Hold repair inserted 3,752 buffers, 273.5 um2 or 9.56% of the top's 2,860.3 um2
of standard cells, against 8%. Before repair the worst FF hold was -105.9 ps on 67 inputs of
each partition: the fail-vector ports are timed at the top from the partition's pin, where
clk_vecN arrives after 15 ps, while the partition captures them some 250 ps later, so the top
pays for the partition's insertion with hold buffers on every ``fv`` bit.

Global routing
--------------

With a quarter of every layer held back, global routing still overflowed after 50 iterations,
5,837 on M6 and 1,878 on M4 after five. The overflow sits over and beside the SRAM row: the
macros block M1 to M4, so M6 is the only horizontal layer over them, and all pins of each bank
lead to the logic in the middle (``bank_rdata`` alone crosses 512 bits). With nothing held
back on M5 to M7 and a fifth on M2 to M4 the router reached no overflow after 14 extra
iterations. Repair during global routing then stopped with ``GRT-0228 Horizontal edge usage
exceeds the maximum allowed ... usage=65535``; with the clock nets' non-default rules taken
off, it ran through.

The routed clock nets came out far slower than the tree estimated. After global routing
clk_core reached the top's registers between 451 and 822 ps (nominal, SS) against about 420 at
the tree. The paths show long, slow nets: the root net that now feeds the four clock gates
(92 fF, 122 ps of wire at FF) and leaf nets of up to 68 fF.

.. list-table:: clk_core slack in global routing (ps)
   :header-rows: 1

   * - 
     - Setup SS
     - Hold FF
   * - Before repair
     - -220.8 (353 endpoints)
     - -152.5 (414 endpoints)
   * - After repair and reroute
     - -190.5 (344 endpoints)
     - -36.3 (21 endpoints)

Hold repair in this stage stopped with ``RSZ-0064`` after 15 buffers, since further fixes
would have broken setup.
