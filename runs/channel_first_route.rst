Partition routed to GDS, first pass
===================================

The partition ``fbc_channel`` went through the clock tree, global and detailed routing, fill,
extraction and GDS (``flow/cts.tcl``, ``flow/global_route.tcl``, ``flow/route.tcl``,
``flow/final.tcl``, ``flow/stream_gds.py``) on the placement of ``runs/placement_stitched.rst``.
The tree, global route and detailed route ran on 8, 8 and 11 threads. Runtimes: tree 301 s,
global route 330 s, detailed route with fill and extraction 2,180 s.

Three changes from the trial of ``runs/channel_cts_global_route.rst`` went into this run:

- Global routing repairs hold a second time, on the routes that the first round's reroute
  left. The trial lost its hold fixes there (FF clk_vec -17.9 ps). Here the first round
  inserted 237 buffers and the second 133, and FF hold after global routing was +5.0 ps, the
  margin.
- The scan hop out of the lockup latch (``scan_lockup_2``, clk_core to clk_vec) failed FF hold
  by 16 ps in the implementation SDC, which timed the two functional clocks as synchronous
  across it. The hop carries data only in shift, when both sides run on scan_clk, so it is now
  an exception between the two functional clocks (``constraints/fbc_scan_lockup.sdc``). This
  run was made with the exception written as a false path. ``signoff --early`` then showed the
  crossing unbounded, and the committed file keeps a bound of 800 ps with no hold check, which
  leaves the layout as it is.
- Fill takes the filler cells of every threshold voltage. With LVT fillers alone the first
  attempt stopped after 44 minutes of clean detailed routing (``DPL-0050 No fillers found for
  RVTN``), and the route stage now saves its database before fill.
- The route stage saves the routed database ahead of extraction. The first GDS came from a
  database written after it, and sign-off's routing check found 7,322 Min_Area markers on M2
  and corner-spacing faults, with the note that no wire had a patch: ``extract_parasitics``
  drops the router's patches. For this run the end of the stage (fill, checks, save) was run
  again from the saved detailed route, with the corrected ``flow/route.tcl``, and the final
  stage and GDS followed from it.

Detailed routing ended with no violation after its fourth optimization pass. No antenna violation was
found, and no slew, capacitance or fanout violator.

.. list-table:: Slack after detailed routing, extracted parasitics (ps)
   :header-rows: 1

   * - Clock
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - clk_vec
     - +35.2
     - +18.7
     - +211.9
     - +2.0
   * - clk_core
     - +54.1
     - +23.1
     - +186.0
     - +1.7
   * - scan_clk
     - +1409.5
     - +18.7
     - +1768.6
     - +2.0

.. list-table:: Clock insertion at SS, register clock pins (ps)
   :header-rows: 1

   * - Clock
     - Nominal
     - Skew
     - Derated (5% OCV)
     - Skew
   * - clk_vec
     - 223.6 to 279.5
     - 55.9
     - 212.4 to 293.5
     - 81.1
   * - clk_core (partition share)
     - 158.1 to 177.0
     - 18.9
     - 150.2 to 185.9
     - 35.7

Global routing used 41.5% of M2, 41.4% of M3, 12.4% of M4 and 7.4% of M5, with no overflow.
Hold buffers: 3,432 after the tree (250.2 um2, 5.9% of 4,245.7 um2 of standard cells) and 370
more in global routing.

Sign-off
--------

``signoff run signoff/fbc_channel.toml`` on this layout (3 threads, 22 minutes) gives
``SIGNOFF PASS fbc_channel: 27 passed``, with frozen, macros, antenna (the kit has no antenna
rules), rebuilt, levels, goals and faults not applicable. Its figures are in
``runs/signoff.csv``.

.. list-table:: Sign-off slack (ns), both modes
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +0.035
     - +0.151
     - +0.186
     - +0.019
     - +0.008
     - +0.002
   * - shift
     - +1.412
     - +1.650
     - +1.770
     - +0.019
     - +0.008
     - +0.002

Other figures of the run: mean clock arrival at SS 250.8 ps (clk_vec), 168.4 ps (clk_core)
and 293.6 ps (scan_clk); port registers within 5.6 ps of the mean in func; clock-pin slew
35.3 ps at TT against 60; static IR drop 0.109% (0.76 mV on VSS) against the partition's 1%;
0 DRC violations (15,174 markers of rules that stock blocks also break); 2.755 mW at TT on
the workload; utilization 59.0% of the core after routing; 123,619 um of wire.

.. image:: img/fbc_channel_routed.png
   :width: 300

What stays open from this run:

- FF hold inside the partition is +2.0 ps at sign-off. Hold inside a placed copy reads a few
  ps worse in flat timing, so the top may show misses here.
- After this run a make of the partition reran the tree and global routing with the changed
  constraints, so the tree and global-route databases and reports in the build folder no
  longer belong to this layout. The figures above come from the reports read before that.
  The committed scripts rebuild the partition from synthesis (``make final``), but that
  rebuild has not been run, and its layout will differ in detail from this one.
- clk_vec skew is 55.9 ps nominal and 81.1 ps derated against 80 ps. The specification's skew
  target is taken on nominal arrivals, with OCV in the timing checks.
