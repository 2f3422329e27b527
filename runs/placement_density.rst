Runs F and H: reply register, trunk widths, SRAM clocks and placement density
============================================================================

Run E left the top with four classes of miss that each had a cause in the layout: the
``cfg_rdata`` reply crossed the band twice, the clock trunk rule's double-width wires broke the
deck's width rule on M6 and M7, most SRAM clock pins came after their input registers, and flat
timing read the ``rst_core_n`` bound 55 ps over. Run F (commits 738c7aa to fcc978a, eight
threads, from the power grid of run E on the third pass's partition views) put a fix for each
into the flow:

- ``fbc_regs``' read-data register (32 flops) is held in four rows of eight, 4 um above the
  partitions and centred between the outermost reply pins (x = 150 um), during global placement
  only (``flow/fbc_top_anchors.tcl``, ``PLACE_ANCHORS_TCL``).
- The trunk rule's wires take each layer's own width on M5 to M7 for detailed routing
  (``flow/fbc_top_route_rules.tcl``); the rule keeps its double spacing.
- An SRAM whose best net within 40 um leads its input registers by less than the 20 ps goal
  (less half a delay step) hangs on its side's outer splitter net, behind delay buffers while it
  leads by more than the goal (``flow/fbc_top_cts.tcl``).
- The flow's constraints bound the top's part of ``rst_core_n`` at 500 ps to each partition pin
  (``constraints/fbc_top_impl.sdc``); sign-off keeps its 800 ps.

The drop analysis now feeds each bump at every M9 to M8 crossing under a 20 um pad
(``scripts/power_sources.py``). That changes no layout: on run E's final database the sign-off
``ir`` check read 1.95% on VDD and 1.66% on VSS, against 3.01% and 2.30% with one point a bump
(``signoff run ... --only ir`` with the regenerated feed points).

Run F at the tree stage
-----------------------

The first attempt at the reset budget (``-to`` each partition pin) also caught the shift-mode
input delay of ``rst_core_n`` (1,000 ps against ``scan_clk``) and read -489.8 ps after
placement. It was stopped before the tree and rewritten to pass through the partition pins to
``clk_core`` only. The SRAM rule went in after a first tree on run F's placement, from a tree
run beside it on the same database (four threads); the tree was then built again with it.

.. list-table:: Tree stage, flow's reports (SS setup, FF hold, ps)
   :header-rows: 1

   * - Run
     - clk_core setup
     - clk_ctl setup
     - FF hold
     - Hold buffers
     - SRAM leads
   * - E
     - +29.9
     - +30.8
     - 0.0
     - 6.69%
     - -35.5 to +0.1
   * - F, first tree
     - +29.8
     - +71.0
     - +2.1
     - 6.47%
     - -86.5 to +67.9
   * - F
     - +29.3
     - +71.0
     - +1.7
     - 6.07%
     - -17.2 to +67.9

On the outer splitter nets the leads reached -17.2 to +10.7 ps and no macro needed a delay
buffer, so the rule mostly takes the late macros out of the tail rather than bringing them to
the goal: the splitter nets, estimated on placement, arrive only 15 to 30 ps before the taps.

Run F on global routes
----------------------

.. list-table:: Global routes, flow's reports (ps)
   :header-rows: 1

   * - Run
     - Before repair: clk_core, clk_ctl
     - After both rounds: clk_core, clk_ctl
     - FF hold after
   * - E
     - -343.5, -502.4
     - -19.3, -150.9
     - +4.9
   * - F
     - -429.5, -331.7
     - -250.5, -52.1
     - -5.1 (scan_clk)

The reply is mended: its worst path, -150.9 ps in run E, is -52.1 ps. ``clk_core`` is not. Its
worst paths run from ``u_chbuf0/read_sel`` into ``u_merge/wr_a_data`` and ``wr_b_data`` through
30 cells, 1,391 ps of arrival: six repeaters out to the read multiplexer beside the channel
buffer's entries and seventeen back to the merge. Counting each channel buffer's registers in
20 um columns of the placed database shows where they stand:

.. list-table:: Channel buffer registers by x (placed database, 20 um columns)
   :header-rows: 1

   * - Run, density
     - ``u_chbuf0`` at x < 20 um
     - ``u_chbuf3`` at x >= 260 um
   * - E, 0.62
     - 127 of 300
     - 140 of 300
   * - F, 0.62
     - 150 of 300
     - 217 of 300
   * - 0.70 (placement only)
     - 51 of 300
     - 140 of 300
   * - H, 0.76
     - 0 of 300
     - 107 of 300

At a density of 0.62 the placer spreads the outer channel buffers' registers into the SRAM
channels and strips at the die's ends, 100 um and more from the merge, which the floorplan puts
them beside (specification, section Placement). Run E saw the same in ``u_chbuf3`` (-61.0 ps at
sign-off); in run F it is ``u_chbuf0`` and worse. Run F's tree stage rebuilt beside it without
the SRAM rule (run G, six threads) read -371.0 and -205.9 ps before repair on its first global
route, so the SRAM rule is not what moved ``clk_core``.

Run F was routed (0 violations, 43 minutes) at -201.7 ps on ``clk_core`` and -55.4 ps on the
reply path, and its first ECO round brought the estimate to -162.0 ps before its detailed route.
It was stopped there, so that run H could use the machine.

Run H: density 0.76
-------------------

Run H is run F with ``PLACE_DENSITY`` at 0.76 (commit 35bd64e), placed and built from the same
power grid (placement and tree on four threads, global routing on six, from detailed routing on
eight).

.. list-table:: Run H against run F (ps)
   :header-rows: 1

   * - Stage
     - F
     - H
   * - tree: clk_core setup, FF hold, hold buffers
     - +29.3, +1.7, 6.07%
     - +29.3, +1.4, 7.48%
   * - first global route, before repair: clk_core, clk_ctl
     - -429.5, -331.7
     - -17.6, +101.7
   * - global routes after both rounds: clk_core, clk_ctl
     - -250.5, -52.1
     - +14.2, +69.3
   * - global routes after both rounds: FF hold
     - -5.1
     - -1.0
   * - SLVT share of cells on global routes
     - 10.0%
     - 4.1%
   * - global routing stage (beside other runs)
     - 107 minutes, eight threads
     - 30 minutes, six threads

On global routes every setup path of run H is met: the worst is bank 7's read data into
``u_drain/drn_data[34]`` (+14.2 ps), then ``u_chbuf0``'s read pointer into ``u_merge``
(+21.0 ps). The SRAM leads of its tree came out at -46.3 to +17.9 ps, with every macro on an
outer splitter net, and its tree stage took more hold buffers than run F's (7.48%).

Its first detailed route (eight threads, 70 minutes) held at 36 violations for three
guides-tiles passes, nearly all of them on M4 and M6 at bank 4's pin edge (x = 171.6 to 172.7 um,
y = 131.8 to 134.6 um), shorts and spacing between the bank's ``bank_rdata`` nets. That is the
edge where the second pass's router spent most of its time, and the denser placement puts more
of the merge's cells in front of it. The router's stubborn-tiles pass then cleared them: 0
violations.

.. list-table:: Routed and extracted, flow's reports (ps)
   :header-rows: 1

   * - Check
     - Run E
     - Run F
     - Run H
   * - setup ``clk_core``, SS
     - -43.0
     - -201.7
     - -12.7, 2 endpoints (bank 7 into ``u_drain/drn_data[34]`` and ``[15]``)
   * - setup ``clk_ctl`` (the reply), SS
     - -177.6
     - -55.4
     - +40.0
   * - hold, FF
     - -1.3
     - -6.1
     - -8.2, 28 endpoints (``u_channel0``'s ``lw_word`` into ``u_chbuf0``'s entries); -2.4 in
       ``scan_clk``
   * - router violations
     - 0
     - 0
     - 0

The first ECO round of run H was running when this record was written, so run H has no final
database and no sign-off figure yet.

.. figure:: img/fbc_top_placed_run_f.png

   Run F placed at density 0.62 (``build/fbc_top/reports/placed.png``): registers of the outer
   channel buffers along the west and east die edges and in the strips beside the end SRAMs.

.. figure:: img/fbc_top_placed_run_h.png

   Run H placed at density 0.76: the strips at the die's ends stay nearly empty.

Run E's final views: drop, scan shift and four-state
----------------------------------------------------

On run E's final database, with the feed points regenerated by the new generator from its DEF
(``signoff/fbc_top.toml``, four threads):

.. code-block:: text

   PASS  ir           2 of 2 items passed, 292 s
   drop/VDD pass 1.9453 % (at most 2), 13.6 mV at sram_clock_u_directory_g_page_0_u_page_u_macro (11.097, 172.53)
   drop/VSS pass 1.6616 % (at most 2), 11.6 mV at sram_clock_u_logmem_g_bank_2_u_bank_u_macro (53.541, 172.8)

The ``fbc_top:ir`` pending row is removed. The run was made with ``--only ir --record``; the
record check found no figure among the checks that ran, so ``runs/signoff.csv`` is unchanged.

The scan shift and four-state simulations, not yet run on the new clock structure, were run on
run E's final netlists (``make check-scan-shift``, ``make check-four-state``) and each after its
negative test: ``scan_shift: PASS fbc_top, 20 of 20 chains deliver the pattern`` (the copies of
the channel buffers' clock gates carry the chains too) and ``four_state: PASS, 38 controls, 0
failures``. The negative tests rejected every damaged netlist.

Not done
--------

- No final database of run F or run H, so none of the flow changes has been through the top's
  sign-off: the reply, the DRC markers, the reset path in flat timing and the hold-buffer
  share stay open with run E's figures (``signoff/pending``).
- The SRAM rule brought no macro to its 20 ps lead. The outer splitter nets are the earliest
  nets the rule may take, and on them the leads are -46.3 to +17.9 ps in run H.
- The global routing stage's congestion iterations (42 in run E's first route; 87 over the three
  routes of run F's stage and 65 over run H's) are still not explained.

Run H was taken on through its ECO rounds to the final database and sign-off (``SIGNOFF PASS
fbc_top``) in the run record of the top's ECO rounds (``runs/top_eco_rounds.rst``).
