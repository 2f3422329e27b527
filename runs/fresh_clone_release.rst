Fresh-clone run of commit dbc01ea: signoff passes both levels
=============================================================

A clone of main with an empty build folder and the locked limits beside it. The clone was
taken at commit 7e37e8b, and ``make signoff-fbc_channel NUM_THREADS=8`` built the partition
to its hand-off views; its own sign-off run was stopped at its start. The clone was then brought
to commit dbc01ea, whose flow differs from 7e37e8b only in the top's global-route stage
(``flow/fbc_top_global_route.tcl``, and a comment in ``flow/fbc_top.mk``), so that the content
stamps kept every finished stage of the partition and none of the top had run. ``make -j2
signoff NUM_THREADS=8`` then ran the partition's sign-off, built the top from synthesis to its
hand-off views, and ran the top's sign-off and the own checks. Before the top's sign-off ran,
the clone was brought to commit 72d505a, which changes only ``signoff/pending`` (the top's
slack and electrical rows removed) and a run record; no stage's inputs changed. Everything ran
on eight threads.

Result of ``make signoff``: ``SIGNOFF PASS fbc_channel: 29 passed``; ``SIGNOFF FAIL fbc_top: 29
passed; failed: record``, since ``runs/signoff.csv`` still held the figures of the fresh-clone run
of commit d7bb949 (setup -64.3 ps, 2,904.8 um2 of cells). With the top's hand-off views
committed (commit 7f82772), the release runs on the same build are below.

.. image:: img/fbc_top_final_fresh_dbc01ea.png
   :width: 600

The partition
-------------

Stage times: route 3,979 s, ECO round 1 3,664 s, round 2 82 s, the other stages under 8 minutes
each (``build/fbc_channel/reports/*_runtime.txt``). Its layout
(``img/fbc_channel_final_fresh_dbc01ea.png``) is the same picture as that of the fresh-clone run
of commit d7bb949, and its rebuilt hand-off views equal the committed ones, file by file.

``signoff run signoff/fbc_channel.toml -j 8`` (by ``make signoff``): ``SIGNOFF PASS
fbc_channel: 29 passed; not applicable: frozen, macros, antenna, levels, faults``. Setup +67.4 ps
(SS), +169.5 ps (TT), +198.3 ps (FF); hold +18.2 ps (SS), +10.4 ps (TT), +4.2 ps (FF); clock-pin
slew 33.6 ps; die 7,622.5 um2; 126,226 um of wire; 2.77 mW on the workload at TT.

The top: stage by stage
-----------------------

Slack is the flow's own (setup at SS, hold at FF, ps): estimated on global routes up to global
routing, from extracted parasitics after.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - clock tree
     - 618 s
     - the same inputs as the d7bb949 run gave a database whose legalized wire length differs
       by 0.1 um (198,461.7 against 198,461.8 um)
   * - global route
     - 2,260 s
     - routes from scratch of 336,192 um (33 congestion iterations) and 331,078 um (18), then
       334,237 and 334,806 um after the two changed-net rounds, no overflow; setup +27.4 ps,
       hold -1.9 ps (2 ``clk_ctl`` endpoints), 27 pins over the flow's 150 ps slew limit
   * - detailed route
     - 3,124 s
     - 0 violations; setup +9.7 ps, hold -5.2 ps (4 endpoints), 13 pins over 150 ps, the worst
       185.0 ps
   * - ECO round 1 (every wire laid again)
     - 2,315 s
     - 90 cells, 5 clock-pin buffers, 186 nets; setup +0.3 ps, hold +21.7 ps (SS) and +4.2 ps
       (FF), 0 pins over the library's limits, 0 routing violations
   * - ECO rounds 2 to 4
     - 57, 55 and 58 s
     - nothing to repair

The first route from scratch came out 37,614 um longer than in the d7bb949 run, on a clock-tree
database that differs only by the legalizer's rounding; the changed-net rounds then repaired on
the routes that detailed routing followed, and the first extracted timing met setup.

Sign-off of the top
-------------------

``signoff run signoff/fbc_top.toml -j 8`` (by ``make signoff``): every check passed but
``record``. Figures:

- ``func`` setup +0.3 ps (SS), +135.7 ps (TT), +202.5 ps (FF); ``shift`` setup +1,707.5 ps and
  more; hold +21.7 ps (SS), +10.7 ps (TT), +4.2 ps (FF) in both modes.
- Clock-pin slew 59.7 ps at TT against 60 (``u_regs/step[2]_reg/CLK``); data slew at most
  191.2 ps against 320; capacitance at most 8.7 fF against 23.0.
- IR drop 1.97% (13.76 mV); DRC, LVS, routing, crossings, gate-level simulation and
  equivalence pass; 0 router violations.
- 287,525 um of wire, 3,004.8 um2 of standard cells, 79.7 mW on the workload at TT.

The worst setup path, ``func`` at SS (``build/signoff/fbc_top/timing/func/SS/setup.rpt``),
launch clock and data, cut to the cells:

.. code-block:: text

   Startpoint: u_merge/wr_a_valid_reg (clk_core)     Endpoint: u_logwrite/bank_wdata[451]_reg (clk_core)
     0.3511 ^ u_merge/wr_a_valid_reg/CLK (SDFHx1_ASAP7_75t_SL)
     0.4119 v u_merge/wr_a_valid_reg/QN
     0.4394 ^ u_merge/_2510_/Y (INVx4_ASAP7_75t_SL)            fanout 11
     0.4991 ^ u_logwrite/place6282/Y (BUFx5_ASAP7_75t_L)        fanout 35
     0.5790 ^ u_logwrite/place6281/Y (BUFx3_ASAP7_75t_L)        fanout 14
     ...
     0.9490 ^ u_logwrite/wire11239/Y (BUFx2_ASAP7_75t_SL)       20.5 fF
     1.0149 ^ u_logwrite/wire11238/Y (BUFx4f_ASAP7_75t_L)
     1.1166 ^ u_logwrite/bank_wdata[451]_reg/D
     capture clock at 1.1416 (clk_core_far_root, clk_core_outer_east, tap 248), required 1.1169
     slack 0.0003 (MET)

The write-enable fan-out of the merge's port A crosses from the centre to the east bank
registers, whose clock comes from the east outer tap.

Own checks
----------

From the same build, by ``make signoff`` (each after its negative test, ``build/signoff/*.log``):

- Scan shift (20 of 20 chains at the top, 4 of 4 in the partition), four-state (38 controls),
  utilization (the top's own area 60.0% routed) and SLVT share (5.35% of the top's cells,
  2.45% of the partition's) pass.
- Flat timing misses hold at FF in ``func`` by 0.7 ps on 4 endpoints (2.4 ps in all), the worst
  ``u_channel0/u_fifo/lw_word[46]_reg`` into ``u_chbuf0/entry_word[46]_reg``; setup and hold pass
  in every other mode, corner and clock (setup ``clk_core`` +0.3 ps at SS). The partition's
  timing view is written without the constraints' derates (``signoff/pending``, flat_timing).
- Clock tree (nominal at SS, derated in brackets):

  .. code-block:: text

     clock      sinks                   count          earliest            latest            skew
     clk_core   registers and latches    3290   254.9 ( 242.1)   401.1 ( 421.2)  146.2 (179.0)
     clk_core     top                    2878   254.9 ( 242.1)   401.1 ( 421.2)  146.2 (179.0)
     clk_core     u_channel0              103   316.4 ( 300.6)   358.7 ( 376.7)   42.3 ( 76.1)
     clk_core     u_channel1              103   316.9 ( 301.1)   359.4 ( 377.3)   42.4 ( 76.2)
     clk_core     u_channel2              103   325.3 ( 309.0)   369.0 ( 387.4)   43.7 ( 78.4)
     clk_core     u_channel3              103   325.5 ( 309.2)   369.2 ( 387.6)   43.7 ( 78.4)
     clk_core   SRAM clock pins            10   342.4 ( 325.3)   378.8 ( 397.8)   36.4 ( 72.5)
     clk_ctl    registers and latches     171   182.1 ( 173.0)   242.0 ( 254.1)   59.9 ( 81.2)
     clk_vec0   registers and latches    5989   218.5 ( 207.5)   267.5 ( 280.8)   49.0 ( 73.3)

  clk_core insertion 401.1 ps against 600 (met), skew 146.2 ps against 100 (missed); the drain
  output registers at 285.3 ps derated against the drain port's 300 ps (met); each clk_vecN at
  most 267.9 ps and 49.0 ps (met).
- Hold buffers: the top 9.25% of its standard-cell area against 8% (cross-domain 4.47%, SRAM
  3.56%, scan chain 0.60%, same-domain 0.61%; missed), the partition 5.41%
  (``handoff/*/*_hold_buffers.rst``).

Record and release runs
-----------------------

On the same build, with the clone at commit 7f82772 (the top's hand-off views committed and the
``[[rebuilt]]`` entries in ``signoff/fbc_top.toml``; no flow input changed):

- ``signoff run signoff/fbc_channel.toml --release -j 4``: ``SIGNOFF PASS fbc_channel: 29
  passed`` (``report.json``: release true, nothing left out).
- ``signoff run signoff/fbc_top.toml --record -j 10``: ``SIGNOFF PASS fbc_top: 30 passed; not
  applicable: frozen, antenna, faults, record``, ``rebuilt`` among the passed; it wrote the top's
  rows of ``runs/signoff.csv``. The partition's rows equal this build's figures (its ``record``
  check passed).
- ``--release`` and ``--record`` in one run are refused by the command (``CI and releases
  compare figures with the record``), so the top's release run followed the record run:
  ``signoff run signoff/fbc_top.toml --release -j 12``: ``SIGNOFF PASS fbc_top: 31 passed; not
  applicable: frozen, antenna, faults`` (``report.json``: release true, nothing left out), with
  ``rebuilt`` and ``record`` among the passed.
