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

Detailed routing and GDS
------------------------

Detailed routing took 1,130 s on 12 threads with fill and extraction, and ended with no
violation after its fourth optimization pass and no antenna violation. With extracted
parasitics the top's registers see clk_core between 172.6 ps (the partitions' pins) and
609.7 ps, nominal at SS. The final stage renames nets that share a name with an instance:
the tree script had given its buffers and their output nets one name, which is legal in the
database but not in Verilog, and both simulators stopped on the netlist.

Sign-off
--------

``signoff run signoff/fbc_top.toml`` (6 threads, 19 minutes) reads the routed partition as its
abstract and Liberty. Against the pending list of the placement stage it gave ``SIGNOFF FAIL``,
every failure but the ones below being a row under which nothing failed any more: lock, size,
design, bench, coverage, mutants, goals, placement, macros, grid, routing, LVS, DRC (0
violations, 101 of 504 windows), equivalence, RTL, structure, corners, parasitics, SDC,
constrained, exceptions, gate-level simulation and power passed, antenna is not applicable, and
levels passed against the partition's ``SIGNOFF PASS``. What failed:

- slack: setup -234.2 ps at SS in func (422 of 7,219 endpoints, ``u_chbuf3/read_sel[2]_reg``
  to ``u_merge/wr_b_data[5]_reg``), hold -14.6 ps at FF in func and -12.8 ps in shift, output
  hold -2.9 ps in shift.
- clocks: clock-pin slew up to 198.6 ps at TT against 60 (67 of 3,049 pins).
- electrical: 556 pins over the 320 ps slew limit at SS, one output at 94.9 fF against 92.2.
- ir: 14.6% on VDD at ``clk_core_trunk_1``, placed at the core's east edge beside the band,
  and 3.1% on VSS, against 2%.
- crossings: the 33 scan-port crossings between the top's scan ports and the partitions'
  chains had no entry. They are now listed in ``signoff/fbc_top.toml``.

A second whole run, with the pending list brought to these items and the scan-port crossings
listed, gives ``SIGNOFF OPEN fbc_top (not signed off): 26 passed; open: ir, slack, clocks,
electrical``, with levels passing against the partition's run. Its slack:

.. list-table:: Top sign-off slack (ns), second whole run
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - -0.234
     - +0.010
     - +0.120
     - +0.026
     - +0.011
     - -0.015
   * - shift
     - +1.418
     - +1.695
     - +1.709
     - +0.026
     - +0.011
     - -0.013

Sign-off's mean clk_core arrival at the top's registers is 589 ps at SS, with 254.6 ps of
skew, and the power on the workload is 79.9 mW at TT, the four partitions included.

.. image:: img/fbc_top_routed.png
   :width: 600

Own checks
----------

``make`` ran each own check after its negative test on the final databases, netlists and
parasitics of both levels (``build/signoff/own/``). Every negative test rejected its bad input.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift (Verilator)
     - pass: 4 of 4 partition chains (1,512 to 1,513 flops), 20 of 20 top chains, of which
       16 run through the partitions and 4 hold 758 flops each
   * - Four-state (Icarus)
     - fail: every channel's ``lw_valid`` and ``lw_credit`` unknown from the end of reset, and
       the arm write never acknowledged; cause in ``signoff/pending`` (four_state)
   * - Flat timing, 2 modes x 3 corners
     - fail: func setup -234.2 ps at SS, func hold -24.1 ps at FF, shift hold -11.6, -28.1
       and -45.9 ps at SS, TT and FF; clk_vecN and clk_ctl met everywhere
   * - Clock tree, nominal at SS
     - clk_core fails: 515.6 to 786.7 ps, skew 271.1 ps (derated 489.8 to 826.1 ps);
       clk_vecN pass: 225.9 to 280.8 ps, skew 54.8 ps (derated 80.2 ps); no SDC sets a
       clock-path slew limit
   * - Utilization
     - partition 59.0% of its core, top 58.9% of its own area (die core less the partitions)
   * - SLVT share
     - partition 2.68%, top 2.22%, against 35%
   * - Hold buffers
     - partition 6.55% (3,802, 277.2 um2: cross-domain 0.81%, scan chain 5.71%, other 0.03%);
       top 15.47% (6,016, 438.6 um2: cross-domain 7.95%, SRAM 1.28%, scan chain 2.80%,
       other 3.43%), against 8%

The top's global-route stage log counts 15 hold buffers, yet the routed database holds 2,264
more ``hold`` cells than the tree's. Where the remainder was inserted has not been traced.

What follows for the next pass
------------------------------

- Route the top's clock nets on M5 to M7 only and give the clock gates and long branches a
  buffer near their loads, so that the routed tree stays near its estimate. A probe outside
  the flow (the same tree, global routing without repair, clock layers M5 to M7) gave
  clk_core 367.9 to 707.4 ps and setup -187.0 ps at SS, against -220.8 ps before repair in
  the run above: better, not enough alone.
- Give the SRAM row's signals a way out that does not ride M6 alone: hand the banks' read data
  to a first mux beside each SRAM pair, or open the row to the band.
- Time the partition's fail-vector inputs in the flow from the clock at its pin, so that their
  hold fixes sit inside the partition, which has room in its budget, rather than at the top.
- Keep the clk_ctl scan delay between the top's clk_core registers and the partitions' clk_vec
  registers, where the shift hops on both sides hold with the fewest buffers.
- Mend the grid at the core's east edge beside the band, where a trunk buffer sees 14.6% of
  drop.
