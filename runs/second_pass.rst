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
top and the sign-off runs then came from ``make -j3 signoff NUM_THREADS=8`` at commit 1d9b53f.
Three runs were added by hand, in this order:

- ``signoff run signoff/fbc_channel.toml --record``: the partition's figures had moved with the new
  layout, so its first run in ``make signoff`` failed ``record`` (and ``lock``, with no copy of the
  locked files beside the clone, was not applicable). The recorded ``runs/signoff.csv`` is
  committed.
- After the FF hold miss was listed in ``signoff/pending``, ``signoff run
  signoff/fbc_channel.toml`` once more, so that the top's ``levels`` check reads the partition's
  final verdict.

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
     - 6.55% (own report, final database, BUFx2)
     - 4.56% after the tree (3,328 HB1xp67); own report not run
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

The top went through its tree and global routing with the partition's new views. Its detailed
routing had not finished when this record was written.

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Second pass
   * - Hold buffers after the tree
     - 9.56% (3,752 BUFx2)
     - 4.84% (656 HB4xp67, 1,233 HB1xp67 and 14 BUFx2)
   * - clk_core setup at SS, global routes, before repair
     - -220.8 ps
     - -162.0 ps
   * - clk_core setup at SS, global routes, after repair
     - -190.5 ps
     - -2.5 ps (1 endpoint)
   * - clk_ctl setup at SS, global routes, after repair
     - -152.8 ps
     - -24.8 ps (2 endpoints)
   * - Hold at FF, global routes, after repair
     - -36.3 ps
     - -14.0 ps (5 clk_core and 6 scan_clk endpoints)
   * - clk_core at the top's registers, nominal SS, global routes
     - 451 to 822 ps
     - 432.2 to 654.4 ps
   * - Global-route overflow
     - none
     - none

The worst clk_core paths are the same three as in the first pass (the channel buffers' read
select into the merge, an SRAM read into the drain, the merge's write address into the bank write
data), each about a hundred microns across the band; repair now closes them at global routing.
clk_core still misses its skew target: the top's registers span 222 ps at global routing, where
the tree's own estimate gave 420 to 513 ps.

Detailed routing went from 7,517 violations to 68 in three iterations and then stayed at 68 through
the next three, about five minutes each. The violations cluster on M2 to M6 at x = 171.5 um,
y = 129.4 to 135 um: the corner of the band by bank 4, where the mended grid now runs an M5 strap
through the band beside the SRAM's pin edge. The next pass keeps that strap out of the SRAM's pin
channels.

What was not run
----------------

The top's final database, GDS, views and sign-off run, and the own checks across the hierarchy
(flat timing, clock tree, hold buffers, four-state and scan shift on the final netlists,
utilization, SLVT) of the second pass.
