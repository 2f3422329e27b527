Fresh-clone run of commit d7bb949
==================================

The first ``make signoff`` of the current flow from a clean checkout: a clone of main with an
empty build folder and the locked limits beside it. It was started on commit 68451b9 with
``make -j2 signoff NUM_THREADS=8``; the partition finished, and the run was stopped while the
top was in detailed routing. The clone was then brought to commit d7bb949, whose flow differs
from 68451b9 only in the hand-off SPEF's time stamp (commit 67758af; no stage's inputs changed,
so the content stamps kept every finished stage), and ``make -j2 signoff NUM_THREADS=12``
finished it: the top's detailed route from its global-route database, the four ECO rounds, the
final database, the hand-off, both sign-off runs and the own checks. The partition and the top
up to global routing ran on eight threads, the top from detailed routing on twelve.

Result: ``SIGNOFF PASS fbc_channel`` (and ``--release``), ``SIGNOFF FAIL fbc_top`` on setup
(-64.3 ps), data slew (17 pins over 320 ps) and the record of run H's figures. The top's
global-route stage ended on a route that the router had cleared of overflow by detours, and
the ECO rounds after the first cannot buffer, so they could not win the time back.

The partition
-------------

Stage times: route 3,452 s, ECO round 1 2,723 s, round 2 46 s, the other stages under 8
minutes each (``build/fbc_channel/reports/*_runtime.txt``).

- The rebuilt GDS, netlist, abstract, Liberty views, SDCs and hold report equal the committed
  ones; its SPEF equals them but for the time stamp, which the hand-off copy now leaves out.
- ``signoff run signoff/fbc_channel.toml`` (by ``make signoff``): ``SIGNOFF PASS fbc_channel:
  29 passed; not applicable: frozen, macros, antenna, levels, faults``, ``rebuilt`` and
  ``record`` among the passed.
- ``signoff run signoff/fbc_channel.toml --release -j 3`` on the same build: ``SIGNOFF PASS
  fbc_channel`` with the same 29 checks passed (``report.json``: release true, nothing left
  out), 1,370 s. Figures: setup +67.4 ps (SS), hold +4.2 ps (FF), die 7,622.5 um2, 22,694
  synthesized cells, 2.77 mW on the workload at TT.

The top: stage by stage
-----------------------

Slack is the flow's own (setup at SS, hold at FF, both modes' worst, ps): estimated from
placement or global routes up to global routing, from extracted parasitics after.

.. list-table:: Top stages of the fresh-clone run and of run H
   :header-rows: 1

   * - Stage
     - Fresh clone (d7bb949)
     - Run H (``runs/top_eco_rounds.rst``)
   * - Placement
     - setup -1.4, identical to run H
     - setup -1.4
   * - Clock tree
     - setup +29.3; hold repair started at -241.6 ps (``rst_ctl_n``, the shift budgets' 40 ps
       offset of commit 4fc1d0d) and inserted 89 and 32 hold buffers
     - setup +29.3; hold repair started at -201.6 ps
   * - Global routing, three routes
     - 298,578, 314,234 and 348,092 um after 13, 15 and 33 congestion iterations; setup
       -107.9, hold -2.1 (the last route's M7 demand 89,037 against 56,342 in the second)
     - 295,434, 345,459 and 314,342 um after 13, 34 and 15 iterations; setup +14.2
   * - Detailed routing
     - 1,679 s, 0 violations; setup -160.7 (119 endpoints), hold -55.4 (``scan_clk``)
     - 0 violations; setup -12.7, hold -8.2
   * - ECO round 1, every wire
     - 2,610 s; 246 cells, 8 clock pin buffers, 950 nets with new global routes; the round's
       own estimate +10.3, routed -82.1; 134 pins over the library's limits before, 14 after
     - setup -1.5
   * - Round 2, changed nets
     - 2,486 s; 70 cells, 212 nets; -75.8; 22 pins over
     - (every wire) -5.0
   * - Round 3, changed nets
     - 1,098 s; 15 cells, 57 nets; -66.0
     - -16.5 (with buffering, flow of 4fc1d0d)
   * - Round 4, changed nets
     - 944 s; 5 cells, 33 nets; -64.3; hold +23.0 (SS) and +5.1 (FF); 22 pins over
     - -20.2 (with buffering); round 5 +6.4

Both runs placed the same database: the placement reports are identical. They part at the
clock tree, where the shift budgets' 40 ps offset (commit 4fc1d0d, after run H was placed)
changes the order of hold repair, and the three global routes that follow then differ.

Sign-off of the top
-------------------

``signoff run signoff/fbc_top.toml`` (by ``make signoff``, twelve cores, with the feed points
regenerated from the final DEF and the partition's run of the same build):

``SIGNOFF FAIL fbc_top (not signed off): 27 passed; failed: slack, electrical, record; not
applicable: frozen, antenna, rebuilt, faults``

.. list-table:: Worst slack in sign-off (ps)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``func``
     - -64.3 (4 of 7,223 endpoints)
     - +25.5
     - +73.4
     - +23.0
     - +11.4
     - +5.1
   * - ``shift``
     - +1,637.8
     - +1,813.6
     - +1,830.1
     - +23.0
     - +11.4
     - +5.1

- ``slack``: setup at SS in ``func`` from bank 5's ``rd_out[6]`` to
  ``u_drain/drn_data[6]_reg`` (-64.3 ps), three more endpoints by 21 ps in all.
- ``electrical``: 17 pins over the 320 ps slew limit at SS (11 at TT, 9 at FF), worst
  ``place5927/A`` at 482.2 ps and ``place5897/A`` at 454.6 ps, on the register write data to
  ``u_channel2`` (``cfg_wdata``); no capacitance over.
- ``record``: setup slack and wire length (284,190 um against run H's 263,800 um) lie
  outside 2% of run H's recorded figures.
- Run again with ``--record`` (four cores) on the same build, with the rows ``fbc_top:slack``
  and ``fbc_top:electrical`` in ``signoff/pending``: ``SIGNOFF OPEN fbc_top (not signed off): 27
  passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record``.
  ``runs/signoff.csv`` holds this run's figures from then on.
- Passed among the 27: clocks (clock-pin slew 53.4 ps at TT against 60, port skew within its
  bounds), ir (1.96% on VDD, 1.66% on VSS against 2%), drc, lvs, routing, crossings, gatesim,
  equiv. Power on the workload at TT: 79.7 mW with the four partitions.

The worst path (``timing/func/SS/setup.rpt``)::

  clk_core edge 0 at the port ... clk_core_outer_east/Y                 0.2630 ns
  sram_clock_u_logmem_g_bank_5_u_bank_u_macro/Y (BUFx4)                 0.3730
  u_logmem/g_bank[5].u_bank/u_macro/rd_out[6]   67.16 fF              0.6157
  u_logwrite/_5427_/Y (AO21x1)                  wire 280.9 ps        0.8966
  ... u_drain/_3106_/Y (OA21x2)                                       1.0882 arrival
  capture u_drain/drn_data[6]_reg/CLK via clk_core_drain_leaf_0         1.0420
  required (uncertainty 24.0, pessimism +23.8, setup 17.8)             1.0239
  slack                                                                -0.0643 ns

The SRAM's output drives 67 fF of wire unbuffered, 281 ps to the first gate, and the drain
output registers are clocked 106 ps before the SRAM by the drain port's budget.

Own checks (``make signoff``, each after its negative test):

- scan shift (20 of 20 chains), four-state, utilization (59.4% of the top's own area) and SLVT
  share (4.60% of cells) pass;
- flat timing fails only on the same setup path (-64.3 ps, func SS); hold passes in both modes
  at every corner (FF: +5.1 ps clk_core, +4.2 ps clk_vec, +3.9 ps scan_clk), so run H's misses
  at the partition pins do not come up in this layout;
- the clock tree: clk_core 397.7 ps at most against 600 (met), 144.6 ps of skew against 100
  (missed, 177.2 ps derated), each clk_vec 267.8 ps and 49.0 ps (met), the drain output
  registers 283.2 ps derated against 300 (met)::

    clock      sinks                   count          earliest            latest            skew
    clk_core   registers and latches    3290   253.1 ( 240.4)   397.7 ( 417.6)  144.6 (177.2)
    clk_core     u_channel0              103   316.2 ( 300.4)   357.9 ( 375.8)   41.7 ( 75.4)
    clk_core     u_channel3              103   324.1 ( 307.9)   366.9 ( 385.3)   42.9 ( 77.4)
    clk_core   SRAM clock pins            10   337.1 ( 320.3)   372.1 ( 390.7)   34.9 ( 70.4)

- hold buffers: 271.94 um2, 9.36% of the top's standard-cell area against 8% (cross-domain
  4.65%, SRAM 3.59%, scan chain 0.56%, other 0.56%); the partition's 5.41% passes.

.. figure:: img/fbc_top_final_fresh_d7bb949.png

   The top's final database of this run (the flow's own picture, ``build/fbc_top/reports/final.png``).

Why the top missed
------------------

The global-route stage routes the whole top three times from scratch: before its repairs and
after each of two rounds. In this run the last route needed 33 congestion iterations and ended
34,000 um (11%) longer than the one before it, its M7 demand 58% higher. The router clears
overflow by moving nets away from the full cells, so the nets it moves take detours. Detailed
routing follows those routes, and the first extracted timing read -160.7 ps. In run H the
long route was the second one, and the last one, which detailed routing follows, needed 15
iterations.

A copy of this run's global-route stage, from the same clock-tree database, gave the same first
two routes to the micrometre. With the last route stopped after five congestion iterations
(``-allow_congestion``), it measured 292,651 um and left 147 overflowing cells, 29 on M4 and
118 on M6: over ``u_channel2``'s right half (x 170 to 200 um, y 105 to 125 um), where only M6 and
M7 pass over the partition and the clock trunks, ``clk_ctl`` leaves and bank read data cross;
over bank 4 (x 170 to 190 um, y 140 to 160 um), its pin edge; and over banks 2 and 3 (x 70 to
80 um, y 160 um). Those are the cells that the 33 iterations cleared by detours. The same copy
with the last route made incremental (``global_route -start_incremental`` ahead of the second
round's repairs and ``-end_incremental`` after them) measured 318,921 um and setup -52.6 ps, but
hold at FF -28.4 ps on 427 endpoints; neither is a fix as it stands. A third copy kept the
flow's three routes and added a third round of repairs on the last one (slew and capacitance,
setup, hold), with the changed nets routed incrementally: the repairs added 510 slew buffers on
284 nets and met setup but for -23.7 ps on ``u_drain/drn_data[6]``; routed, it read setup -21.8
ps and 345,598 um, and hold at FF -52.8 ps on 22 ``clk_ctl`` endpoints. The worst of them,
``u_regs/reg_rdata[23]_reg`` into ``reg_rdata[29]_reg``, has 109.3 ps of wire and a 329 ps slew
at the capturing clock pin, on the leaf net ``clkbuf_4_1__f_ctl_clk``. Why the incremental
route gave that clock leaf so long a wire (a sink moved by the legalizer, or the leaf laid
again around the new cells) was not traced; a clock net that an incremental route lays again
can cost hold at every one of its sinks. A fourth copy held back 10% of M2 to M4 in place of
20% (``ROUTE_LAYER_ADJUSTMENT``), for more room in the band: its routes measured 295,452,
334,481 and 343,307 um after 13, 30 and 33 congestion iterations, and it read setup -129.0 ps
and hold at FF -61.3 ps, so the band's lower layers are not where the overflow comes from.

The ECO rounds do not undo detours. Round 1 routes every net again in detail, but on its global
routes, and only nets with new cells get new ones. From round 2 on, a round buffers only where a
pin is over the library's limits and repairs setup by cell size and threshold voltage, since a
new net has no parasitics until it is routed (commit 68451b9). The remaining misses need
buffers: the SRAM output above and the long ``cfg_wdata`` nets to ``u_channel2``. Round 2
inserted 54 slew buffers on 206 nets, and 22 pins were still over once they were routed.

A fifth round, every wire laid again
------------------------------------

As an experiment outside the flow (whose stage runs at most four rounds), a fifth round was run
on a copy of this build from round 4's database, with every wire laid again and setup repaired
with buffering allowed (``ECO_REROUTE=all``, twelve threads). Its repair found 152 nets over
the flow's 150 ps slew limit and inserted one buffer, and its setup repair tried to buffer the
drain and ``u_chbuf3`` nets and could not (``makeBufferedNet failed``, RSZ-0075; round 1 logged
147 of these); two threshold swaps and two pin swaps then read -5.5 ps by the round's measure.
Routed and extracted, the round read -68.9 ps, hold +22.7 ps (SS) and +4.9 ps (FF), and 13 pins
over the library's limits. A pin swap on a net with extracted parasitics is judged on the
wire's old ends, so the round's measure counted gains that the new route does not have. The
round is not in the flow, and its database went no further.

Weaknesses this run shows
-------------------------

- The top's result depends on which of its three global routes needs the most congestion
  iterations: the same flow gave +14.2 ps (run H) and -107.9 ps (here) at the end of global
  routing, with the same placement. The overflow comes from a few places where only M6 and M7
  pass: over ``u_channel2`` and at the SRAMs' pin edges.
- An ECO round after the first cannot buffer a net that needs it, and its slew buffers are
  judged without wire on their new nets. A round that may buffer could not buffer these nets on
  extracted parasitics either (RSZ-0075), and its pin swaps read gains that routing takes back.
- The drain output registers' early clock (the drain port's budget) takes 106 ps from the SRAM
  read paths into them.
