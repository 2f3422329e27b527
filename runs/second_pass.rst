Second pass from a clean checkout
=================================

Both levels were rebuilt from an empty build folder in a fresh clone with ``make signoff``, which
runs the flow of each level to GDS, writes the hand-off views, runs ``signoff`` on both levels and
then the project's own checks. The RTL is that of the freeze (``runs/fifo_reset.rst``). The flow
changed as follows after the first pass (``runs/top_first_route.rst``), each change for a cause
that the first pass showed.

Flow changes
------------

.. list-table::
   :header-rows: 1

   * - Change
     - Level
     - Cause in the first pass
   * - Clock nets route on M5 to M7
     - top
     - clk_core routed on M4 and below came out up to 370 ps later than the tree, which is
       estimated on M5 (a leaf net of 36 fF took 218 ps at SS)
   * - Leaf clusters of 12 sinks within 15 um
     - top
     - clusters of 20 within 30 um gave leaf nets up to 80 um long in the band, with 450 ps of
       slew at the far end
   * - Trunk buffer every 35 um, a splitter on each side for the partition branches
     - top
     - the centre net drove four branch buffers and the clock mux over 200 um (82 fF, 146 ps)
   * - Long clock wires repaired after the gates and SRAM buffers are retapped
     - top
     - the retapped nets were never seen by the tree's own repair
   * - Balancing delay as one chain a step
     - top
     - one buffer a step took 23 steps and half the tree stage's time
   * - Grid halo of 0.3 um toward the band and the south strip, none under the SRAMs
     - top
     - the band's rows were reached only through their rails, 14.6% drop on VDD
   * - Hold repair with delay cells, in two passes at the top
     - both
     - BUFx2 hold fixes took 15.47% of the top's cell area against 8%
   * - 150 ps slew target for the flow's repairs, 15% slew and 10% capacitance margin on global
       routes
     - both
     - 556 pins over the 320 ps limit at the top, data slews up to 400 ps on its critical paths
   * - Global routing from scratch after each repair round, setup repaired in both rounds to a
       30 ps margin
     - top
     - incremental routing stopped with an edge usage of 65535 (GRT-0229); sign-off read the
       first pass 44 ps worse than global routing
   * - Congestion report path substituted before the call
     - both
     - an incremental route that wrote its markers stopped with ODB-0269 on the literal path
How the run was made
--------------------

The partition was built with ``make -f flow/Makefile.flow DESIGN=fbc_channel flow-final
flow-handoff`` (10 threads) in a fresh clone at commit a81fe2d, with an empty build folder. Later
commits touched only top-level scripts, the Makefile, tests and documents; after pulling them, a
``flow-final`` of the partition reran no stage, so its layout is that of every later commit. The
top, both sign-off runs and the own checks then came from ``make -j3 signoff NUM_THREADS=8`` at
commit 1d9b53f (top flow about 100 minutes, detailed routing 60 of them). Runs added by hand, in
this order:

- ``signoff run signoff/fbc_channel.toml --record``: the partition's figures had moved with the
  new layout, so its run in ``make signoff`` failed ``record`` (and ``lock``, with no copy of the
  locked files beside the clone, was not applicable). The recorded ``runs/signoff.csv`` is
  committed.
- After the partition's FF hold miss was listed in ``signoff/pending``, its run once more, so that
  the top's ``levels`` check reads the final verdict: ``SIGNOFF OPEN fbc_channel``.
- The top's run in ``make signoff`` gave ``SIGNOFF FAIL`` on ``record``, ``ir`` (a pending row under
  which nothing failed any more), ``routing`` and ``crossings``: chain 19 now ends on
  ``u_regs/running[2]_reg``, where the configuration named ``running[1]``, so the entry now names
  every running flag. With the pending list brought up to date, ``signoff run
  signoff/fbc_top.toml --record`` gave ``SIGNOFF OPEN fbc_top``.
- The own hold-buffer check's negative test added buffers to one above the budget, which the
  report's rounding read as 7.998%, so the check was not run. The damaged copy now lies half a
  point over the budget; the test then rejected it and the check passed.

Partition
---------

``SIGNOFF OPEN fbc_channel (not signed off): 26 passed; open: slack``. Detailed routing took 64
minutes on 10 threads: six violations in the dense FIFO storage (gated entry clocks against the
rails) stayed through seven stubborn-tile iterations before they cleared.

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Second pass
   * - Setup, SS (func)
     - +35.2 ps
     - +71.2 ps
   * - Hold, FF (func and shift)
     - +2.0 ps
     - -2.7 ps (4 endpoints, ``u_encoder`` scan hop)
   * - Hold buffers
     - 6.55% (BUFx2)
     - 5.24% (HB1xp67)
   * - clk_vec insertion, skew (nominal, SS)
     - 223.6 to 279.5 ps, 55.9 ps
     - 216.3 to 269.1 ps, 52.8 ps
   * - clk_core partition share (nominal, SS)
     - 158 to 177 ps
     - 158.7 to 177.8 ps
   * - Utilization of the core, routed
     - 59.0%
     - 59.3%
   * - Static IR drop (VDD, VSS)
     - 0.109%
     - 0.103%, 0.122%
   * - Power on the workload (TT)
     - 2.755 mW
     - 2.741 mW

Global routing ended with hold at +5.0 ps, exactly the repair margin, and detailed routing took
7.7 ps of it on four scan hops of the encoder. Hold repair on the routed database, with extracted
parasitics, is the fix; that ECO stage is not yet written.

.. image:: img/fbc_channel_routed.png
   :width: 300

Top
---

``SIGNOFF OPEN fbc_top (not signed off): 24 passed; open: routing, slack, clocks, electrical,
levels``.

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Second pass
   * - Hold buffers after the tree
     - 9.56% (3,752 BUFx2)
     - 4.84% (656 HB4xp67, 1,233 HB1xp67 and 14 BUFx2)
   * - clk_core setup at SS, global routes, after repair
     - -190.5 ps
     - -2.5 ps (1 endpoint)
   * - Setup at SS, sign-off
     - -234.2 ps (clk_core, 422 endpoints)
     - -76.7 ps (cfg_rdata crossing, 23 endpoints); clk_core met
   * - Hold at FF, sign-off (func, shift)
     - -14.6 ps, -12.8 ps
     - -16.0 ps, -20.8 ps; TT -3.0 ps
   * - clk_core, flat, nominal SS
     - 515.6 to 786.7 ps, skew 271.1 ps
     - 493.8 to 673.2 ps, skew 179.4 ps
   * - Clock-pin slew at TT (limit 60 ps)
     - 198.6 ps, 67 pins over
     - 212.7 ps, 6 pins over
   * - Data pins over the 320 ps slew limit
     - 556
     - 7 (worst 445 ps)
   * - Static IR drop, VDD and VSS (limit 2%)
     - 14.6%, 3.1%
     - 1.30%, 1.28%
   * - Hold buffers, own report on the final database
     - 15.47%
     - 7.29%
   * - Routing check
     - clean
     - one M2 spacing violation by bank 4
   * - Utilization of the top's own area, routed
     - 58.9%
     - 59.1%

The clk_core setup paths of the first pass (the channel buffers' read select into the merge, an
SRAM read into the drain, the merge's write address into the bank write data) now meet timing:
+15.1 ps in the route report and +15.5 ps in flat timing. What remains at SS is the reply
crossing from the partitions' ``cfg_rdata`` to the register block: its 1,000 ps bound is split 300
and 700 between the levels in flat terms, but the partition's timing view counts its ``clk_vec``
insertion into the ``cfg_rdata`` arc (about 450 ps from the pin), so the top is left about 550 ps
for some 200 um to the northeast corner. Flat timing meets it. The hold misses are scan hops of
the bank write registers and one scan input into the channel buffers, and in flat timing the
``drn_data`` outputs in shift mode (-53.3 ps at FF).

Detailed routing went from 7,517 violations to 68 in three iterations and stayed there for nine,
at the corner of the band by bank 4 (x = 171.5 um, y = 129 to 135 um), where the mended grid now
runs an M5 strap through the band beside the SRAM's pin edge. It ended after 64 iterations with
one M2 spacing violation there. The next pass keeps that strap out of the SRAM's pin channels.

Own checks, second pass
-----------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift
     - pass: 4 of 4 partition chains, 20 of 20 top chains
   * - Four-state
     - pass: 38 controls, none unknown after reset, on the final netlists of both levels
   * - Flat timing
     - open: setup met in every mode and corner; hold -16.0 ps (clk_core FF, 79 endpoints),
       -3.0 ps (clk_core TT), -2.7 ps (each clk_vecN at FF, the partition's encoder hops), shift
       -48.4, -51.0 and -53.3 ps at SS, TT and FF on the ``drn_data`` outputs
   * - Clock tree
     - open: clk_core 493.8 to 673.2 ps, skew 179.4 ps (derated 469.1 to 706.9 ps, 237.8 ps);
       clk_vecN up to 270.3 ps, skew 51.7 ps, met
   * - Utilization
     - pass: partition 59.3% of its core, top 59.1% of its own area
   * - SLVT share
     - pass: partition 2.46%, top 4.88%
   * - Hold buffers
     - pass: partition 5.24% (222.7 um2), top 7.29% (208.7 um2: cross-domain 4.22%, SRAM
       1.58%, scan chain 1.01%, other 0.47%)

.. image:: img/fbc_top_routed.png
   :width: 600
