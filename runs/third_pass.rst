Third pass: the partition through the routed ECO stage
======================================================

The partition's routed database of the second pass (``runs/second_pass.rst``) went through the
new ECO stage (``runs/eco_stage.rst``), and then through the final database, GDS, hand-off views
and ``signoff``. The top was not rebuilt on the new partition within this pass; its figures in
the README and ``signoff/pending`` stay those of the second pass, built with the second pass's
partition views.

How the run was made
--------------------

- The stage was run with ``make -f flow/Makefile.flow DESIGN=fbc_channel flow-eco`` (10 threads)
  on a copy of the second pass's partition build, with scripts equal byte for byte to those of
  commit 60b6fd2 for every file the partition reads. Round 1 took 2,797 s, nearly all of it the
  detailed route; round 2 found nothing to repair and passed the database on (65 s). The same
  round, run twice with the same inputs, gave the same figures (violations 9,778 and 1,501 after
  the first two router passes, hold +4.2 ps at FF).
- Its databases, parasitics, stamp, reports and logs were copied into the build folder of the
  second pass's fresh clone, pulled to commit 60b6fd2. ``make -f flow/Makefile.flow
  DESIGN=fbc_channel flow-eco`` there reran nothing, since every stamp matched.
- ``make signoff-fbc_channel NUM_THREADS=12`` then built the final database, GDS and hand-off
  views and ran ``signoff``: ``SIGNOFF FAIL``, on one item only, ``slack pending/*``: nothing
  failed any more under the pending row ``fbc_channel:slack``. With that row removed (commit
  3cb9c1c), ``signoff run signoff/fbc_channel.toml --record`` gave the verdict below.

ECO round
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed (second pass)
     - After the ECO stage
   * - Hold, FF (flow's report)
     - -2.7 ps, 4 endpoints
     - +4.2 ps
   * - Hold, SS (flow's report)
     - +15.8 ps
     - +18.2 ps
   * - Setup, SS, clk_vec (flow's report)
     - +71.2 ps
     - +67.4 ps
   * - Cells added
     -
     - 135 HB1xp67 (137 endpoints under the 5 ps margin), 3 slew buffers
   * - Detailed routing
     - 64 minutes, 0 violations
     - 43 minutes on 10 threads (every net routed again), 0 violations

Partition sign-off
------------------

``SIGNOFF PASS fbc_channel: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
goals, faults, record`` (``record``: the 15 figures were written to ``runs/signoff.csv``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Second pass
     - Third pass
   * - Setup, SS (func; shift)
     - +71.2 ps; +1,703 ps
     - +67.4 ps; +1,703 ps
   * - Setup, TT and FF (func)
     - +169 ps, +198 ps
     - +169.5 ps, +198.3 ps
   * - Hold, SS, TT, FF (func and shift)
     - +17.0, +6.0, -2.7 ps
     - +18.2, +10.4, +4.2 ps
   * - Clock-pin slew at TT (limit 60 ps)
     - 33.7 ps
     - 33.6 ps
   * - Worst data slew (limit 320 ps)
     - 141 ps
     - 127.3 ps
   * - clk_vec insertion, skew (nominal, SS, flow's report)
     - 216.3 to 269.1 ps, 52.8 ps
     - 216.2 to 266.3 ps, 50.1 ps
   * - clk_core partition share (nominal, SS, flow's report)
     - 158.7 to 177.8 ps
     - 158.9 to 178.2 ps
   * - Cell area, utilization of the core
     - 4,249.6 um2, 59.3%
     - 4,257.9 um2, 59.5%
   * - Static IR drop (VDD, VSS; limit 1%)
     - 0.103%, 0.122%
     - 0.104%, 0.122%
   * - Power on the workload (TT)
     - 2.741 mW
     - 2.745 mW
   * - Routing, DRC, LVS
     - clean
     - clean

The clock figures of the third pass come from ``report_clock_tree`` on the ECO stage's database
and parasitics, run by hand in a session of its own, since the stage does not write that report.

Own checks on the third-pass partition
--------------------------------------

Run one by one (``make check-hold-buffers check-utilization check-slvt check-scan-shift
check-four-state``) with the second pass's top, which was not rebuilt in this pass; the top's
figures are therefore those of the second pass.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Hold buffers
     - pass: partition 5.41% (230.5 um2 of 4,257.9 um2), top 7.29% (second pass)
   * - Utilization
     - pass: partition 59.5% of its core, top 59.1% of its own area (second pass)
   * - SLVT share
     - pass: partition 2.45% (679 of 27,720 cells), top 4.88%
   * - Scan shift
     - pass: 20 of 20 chains of the top deliver the pattern through the new partition netlists
   * - Four-state
     - pass: 38 controls, no failure

Flat timing and the clock-tree report need the top rebuilt on the new partition and were not
run in this pass.

.. image:: img/fbc_channel_eco.png
   :width: 300

Top: the grid change, on the second pass's partition
----------------------------------------------------

The top's M5 strap pairs were moved to stand at least 1 um clear of every SRAM pin edge (offset
1.98 in place of 2.676; at 2.676 a pair ran 0.36 um beside bank 4's pins). The top was run to
detailed routing with that grid and the second pass's partition views (4 threads, a copy of the
second pass's build). Global routing had no overflow; after repair, clk_core setup read -20.4 ps
(17 endpoints) against -2.5 ps in the second pass and FF hold -24.6 ps against -14.0 ps, a
different placement. Detailed routing went 7,343, 1,091, 648, 95, 49 and 49 violations in its
first six passes, 47 of the 49 at bank 4's pin edge (x 170 to 180 um, y 120 to 150 um, M2 to
M6). The strap was not the cause of that corner's congestion, and the run was stopped there.

The top's reply crossing, read from the second pass
---------------------------------------------------

The worst reply path of the second pass (``u_channel0/cfg_rdata[2]`` to
``u_regs/reg_rdata[2]_reg``, -76.7 ps at SS) was read in the sign-off report and in the top's
final DEF. The partition's arc to the pin is 436.1 ps, about 250 ps of it the clk_vec insertion;
the partition's own share, flop to pin, has 118 ps of slack against its 300 ps, and 25 of the 32
``cfg_rdata`` flops sit within 5 um of the north edge, the other seven 11 to 34 um from it (third
pass's database). The top's part is
610 ps over about 220 um, from x = 45 um to ``u_regs`` at the northeast corner, and three of its
nets are detours: ``u_regs/net7411`` has 162 um of wire (65 um on M6, 75 um on M7) for two pins
70 um apart, ``u_regs/net7321`` 189 um for 55 um and ``u_regs/_0295_`` 141 um for 42 um, each
driven by a BUFx3, BUFx5 or OA21x2 with 27 to 39 fF of load. Global routing had read the path at
-24.8 ps, so 52 ps came from the detailed routes. The ECO stage's setup repair on extracted
parasitics is aimed at these nets; it has not yet run to the end on the top.

Top rebuild on the signed-off partition, started
------------------------------------------------

``make handoff NUM_THREADS=8`` was started in the second pass's fresh clone (scripts of commit
60b6fd2) once the partition's views were written. Synthesis and the floorplan were reused; the
grid (moved M5 pairs) and every later stage were redone. At the end of global routing (1,623 s,
no overflow), with the flow's margins and estimates: clk_core setup +7.2 ps at SS, clk_ctl
-12.4 ps (one endpoint, the ``cfg_rdata[2]`` reply into ``u_regs/core_addr[1]_reg``), every
clk_vecN +171 ps or more; hold at FF -4.1 ps on clk_core (15 endpoints) and -1.5 ps on scan_clk
(2), every other clock met. The second pass read -2.5 ps, -24.8 ps and -14.0 ps at the same
point.

Detailed routing then took 1,743 s and ended with no violation: 7,249, 1,021, 702, 84, 9, 8, 8
and 0 in its passes, with no stall at bank 4's pin edge (the second pass needed 64 passes there,
and the grid experiment above stalled at 49). Whether the moved straps or the new placement made
the difference is not known. The route stage's report, on extracted parasitics: setup clk_core
-6.9 ps at SS (6 endpoints), clk_ctl -17.0 ps (2, the reply crossing; -76.7 ps in the second
pass), every clk_vecN +200 ps or more; hold at FF -10.0 ps on clk_core (44 endpoints) and on
scan_clk (36), +14.5 ps or more at SS; no pin over the library's slew or capacitance limits.
The ECO stage had started and the top's sign-off had not run when this record was written.
