Runs
====

Each run that decided something has a record beside this table. Up to placement, slack is at
the slow corner with the implementation SDC and ideal clocks. Routed runs give sign-off's
slack: setup at SS and hold at FF, the worst of both modes.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - First synthesis, ``FIFO_DEPTH`` 16
     - ``fbc_channel``
     - floorplan
     -
     -
     - not run
     - not routed
     - not routed
     - 3,180.6 um2 cells after scan swap
     - `channel_first_synthesis.rst`_
   * - First synthesis, ``FIFO_DEPTH`` 32
     - ``fbc_channel``
     - detailed placement
     - clk_vec +88.0, clk_core +112.2
     - 0
     - not run
     - not routed
     - not routed
     - 3,738.6 um2 cells after scan swap, core 71.712 x 100.440 um
     - `channel_first_synthesis.rst`_
   * - First top placement, chains not stitched
     - ``fbc_top``
     - detailed placement (scripts outside the repository)
     - clk_core -0.4, clk_vec +476.8
     - -0.4
     - not run
     - not routed
     - not routed
     - die 320.112 x 154.440 um, top's own area 48.8% placed
     - `top_first_placement.rst`_
   * - Stitched chains, partition aspect 2.035 (commit 2c8cdb0)
     - ``fbc_channel``
     - detailed placement
     - clk_vec +94.3, clk_core +101.5
     - 0
     - not run
     - not routed
     - not routed
     - core 59.616 x 121.500 um, 52.4%
     - `placement_stitched.rst`_
   * - Stitched chains, partition aspect 2.035 (commit 2c8cdb0)
     - ``fbc_top``
     - detailed placement
     - clk_core -2.4, clk_vec +452.2, clk_ctl +29.0
     - -2.4
     - not run
     - not routed
     - not routed
     - die 272.592 x 173.880 um, top's own area 54.1%
     - `placement_stitched.rst`_

   * - Clock tree and global route trial (partition)
     - ``fbc_channel``
     - global route (detailed route stopped)
     - clk_vec -3.3, clk_core +58.8
     - -3.3
     - FF clk_vec -17.9 / -380
     - none
     - not judged
     - hold buffers 5.9% after the tree
     - `channel_cts_global_route.rst`_

   * - First pass to GDS (partition)
     - ``fbc_channel``
     - GDS, whole sign-off run: PASS
     - +35.2 (clk_vec)
     - 0
     - FF +2.0
     - none
     - 0
     - 4,233.3 um2 cells, 59.0% of the core
     - `channel_first_route.rst`_

   * - First pass to GDS (top)
     - ``fbc_top``
     - GDS, whole sign-off run: slack, clocks, electrical and IR open
     - -234.2 (clk_core)
     - -21,470 (own flat timing)
     - FF -14.6 (func)
     - none (M5 to M7 not held back)
     - 0
     - 2,836.3 um2 cells, 58.9% of the top's own area
     - `top_first_route.rst`_

   * - Second pass, clean checkout (partition)
     - ``fbc_channel``
     - GDS, whole sign-off run: slack open
     - +71.2 (clk_vec)
     - 0
     - FF -2.7 (4 endpoints)
     - none
     - 0
     - 4,249.6 um2 cells, 59.3% of the core
     - `second_pass.rst`_

   * - Second pass, clean checkout (top)
     - ``fbc_top``
     - GDS, whole sign-off run: routing, slack, clocks, electrical open
     - -76.7 (cfg_rdata crossing; clk_core met)
     - -559.8 (route report, clk_ctl)
     - FF -20.8 (shift)
     - none
     - 0 (one M2 spacing in the routing check)
     - 2,863.1 um2 cells, 59.1% of the top's own area
     - `second_pass.rst`_

   * - ECO stage development, on copies of the second pass's routed databases
     - both
     - ECO rounds, four stopped in detailed routing (partition), one stopped in it (top)
     -
     -
     -
     -
     - up to 16,282 in a stopped round
     -
     - `eco_stage.rst`_

   * - Larger hold margin (15 ps) in place of the ECO, stopped in detailed routing
     - ``fbc_channel``
     - global routing
     - +22.1 (clk_vec)
     - 0
     - FF +11.4
     - none
     - not routed
     - 3,658 more RVT cells than the second pass (hold share about 9.8%)
     - `eco_stage.rst`_

   * - Third pass, partition through the ECO stage
     - ``fbc_channel``
     - GDS, whole sign-off run: SIGNOFF PASS
     - +67.4 (clk_vec)
     - 0
     - FF +4.2
     - none
     - 0
     - 4,257.9 um2 cells, 59.5% of the core
     - `third_pass.rst`_

   * - Top grid with M5 pairs clear of the SRAM pin edges, second pass's partition, stopped in
       detailed routing
     - ``fbc_top``
     - detailed routing, six passes
     - -20.4 (clk_core, global routes)
     - -202.7 (global routes)
     - FF -24.6 (global routes)
     - none
     - 49 after six passes, 47 at bank 4's pin edge
     -
     - `third_pass.rst`_

   * - clk_core structure, trials 1 to 7 (third pass's placed top)
     - ``fbc_top``
     - clock tree
     - +30.9 (clk_core, trial 7)
     -
     - FF +2.4 (trial 7, clock-tree stage)
     -
     -
     - hold buffers 6.75%
     - `clock_structure.rst`_

   * - clk_core structure, rebuilds A to C on the corrected RTL
     - ``fbc_top``
     - global routing (stopped)
     - -159.0 to -226.9 (before repair)
     -
     - FF -152.1 to -319.1 (before repair)
     - none (A, B); C needed 39 congestion iterations
     -
     -
     - `clock_structure.rst`_

   * - clk_core structure, run D (commit d06c126), stopped in the first repair round
     - ``fbc_top``
     - global routing (stopped)
     - -275.8 (before repair)
     -
     - FF -291.1 (before repair)
     - 39 congestion iterations, none left
     -
     -
     - `clock_structure.rst`_

   * - clk_core structure with gate copies, run E (commit c35aa2e), routed stage
     - ``fbc_top``
     - detailed routing, extracted (flow's reports)
     - -177.6 (clk_ctl, cfg_rdata reply), -43.0 (clk_core)
     - -421.1 (clk_ctl), -130.1 (clk_core)
     - FF -1.3, SS +15.5
     - 15 congestion iterations on the last global route, none left
     - 0 router violations (second detailed route)
     -
     - `clock_structure.rst`_

   * - Run E through both ECO rounds, final database, sign-off ``--record``
     - ``fbc_top``
     - sign-off: FAIL (levels: no partition run in its build folder); open ir, drc, slack
     - -174.65 (SS func, the reply; clk_core -61.0)
     - 27 of 7,224 endpoints, -759.6 in all
     - met in both modes at every corner (FF +4.5)
     - 0 router violations
     - 12 width markers (M6.W.3, M7.W.3); LVS pass
     - cells 3,004.0 um2; hold buffers 8.42%; drop 3.01% VDD, 2.30% VSS
     - `clock_structure.rst`_

   * - Run E's drop with 20 um bump pads (run E's final database)
     - ``fbc_top``
     - sign-off ``ir``
     -
     -
     -
     -
     -
     - 1.95% VDD, 1.66% VSS
     - `placement_density.rst`_

   * - Run F: read-data register mid-band, trunk widths, SRAM clocks from the outer splitters,
       density 0.62 (commits 738c7aa to fcc978a)
     - ``fbc_top``
     - first ECO round (stopped)
     - routed: clk_core -201.7, reply -55.4; global routes: -250.5, -52.1
     -
     - routed -6.1 (FF, scan_clk)
     - 0
     - 0 router violations
     - tree stage: hold buffers 6.07%
     - `placement_density.rst`_

   * - Run H: run F at density 0.76 (commit 35bd64e)
     - ``fbc_top``
     - routed and extracted (first ECO round running)
     - routed: clk_core -12.7, reply +40.0; global routes: +14.2, +69.3
     - -16.4
     - routed -8.2 (FF)
     - 0
     - 0 router violations
     - tree stage: hold buffers 7.48%
     - `placement_density.rst`_

   * - Run H, ECO rounds 1 and 2 laying every wire again (commit a8c2355)
     - ``fbc_top``
     - sign-off (``SIGNOFF FAIL``: slack open)
     - setup -5.0 (SS func)
     - -5.0
     - -2.9 (FF func); shift -16.6 (FF)
     - 0
     - 0 markers judged
     - hold buffers 8.94%
     - `top_eco_rounds.rst`_

   * - Run H, ECO rounds 3 to 5 laying only the changed nets again (commits 4fc1d0d, 68451b9)
     - ``fbc_top``
     - sign-off: ``SIGNOFF PASS fbc_top``, 30 passed
     - +6.4 (SS func)
     - 0
     - +5.0 (FF, both modes)
     - 0
     - 0 markers judged
     - 2,881.9 um2 cells; hold buffers 9.05%; 1.96% VDD, 1.72% VSS
     - `top_eco_rounds.rst`_

   * - Fresh clone of commit d7bb949, ``make -j2 signoff``
     - ``fbc_channel``
     - sign-off: ``SIGNOFF PASS fbc_channel``, 29 passed, and ``--release`` passed
     - +67.4 (SS)
     - 0
     - +4.2 (FF)
     - 0
     - 0 markers judged
     - views equal to the committed ones
     - `fresh_clone_run.rst`_

   * - Fresh clone of commit d7bb949, ``make -j2 signoff``
     - ``fbc_top``
     - sign-off: ``SIGNOFF FAIL fbc_top`` (slack, electrical, record)
     - -64.3 (SS func)
     - -85.4
     - +5.1 (FF, both modes)
     - 0
     - 0 markers judged
     - 2,904.8 um2 cells; hold buffers 9.36%; 17 slew pins over; 1.96% VDD, 1.66% VSS
     - `fresh_clone_run.rst`_

   * - Top drop fed at the bumps (second pass's database)
     - ``fbc_top``
     - sign-off ``power,ir``
     -
     -
     -
     -
     -
     - 3.97% VDD, 3.61% VSS
     - `top_ir_bumps.rst`_

   * - Channel FIFO reset and handshake
     - ``fbc_ch_fifo``
     - proof and unit simulation
     -
     -
     -
     -
     -
     -
     - `fifo_reset.rst`_

   * - New global-route stage on the d7bb949 clock-tree database (sandbox, commit dbc01ea)
     - ``fbc_top``
     - ECO stage, sign-off (pending rows then in place)
     - +4.2 (SS func)
     - 0
     - +5.0 (FF, both modes)
     - 0
     - 0 markers judged
     - 2,935.3 um2 cells; hold buffers 9.24%; 273,363 um of wire
     - `top_global_route_rounds.rst`_

   * - Fresh clone of commit dbc01ea, ``make -j2 signoff``
     - ``fbc_channel``
     - sign-off: ``SIGNOFF PASS fbc_channel``, 29 passed
     - +67.4 (SS)
     - 0
     - +4.2 (FF)
     - 0
     - 0 markers judged
     - views equal to the committed ones
     - `fresh_clone_release.rst`_

   * - Fresh clone of commit dbc01ea, ``make -j2 signoff``
     - ``fbc_top``
     - sign-off: every check passed but ``record`` (the earlier run's figures)
     - +0.3 (SS func)
     - 0
     - +4.2 (FF, both modes)
     - 0
     - 0 markers judged
     - 3,004.8 um2 cells; hold buffers 9.25%; 287,525 um of wire; 1.97% VDD, 1.66% VSS
     - `fresh_clone_release.rst`_

   * - Clean rebuild of commit 4a4494c on another machine, ``make -j2 signoff``
     - ``fbc_top``
     - sign-off: ``SIGNOFF FAIL fbc_top``, 29 passed; ``rebuilt`` and ``record`` failed
     - +5.9 (SS func)
     - 0
     - +1.8 (FF)
     - 0
     - 0 markers judged
     - 2,953.4 um2 cells; hold buffers 9.73%; 275,160 um of wire; clk_core skew 173.3 ps
     - `rebuild_4a4494c.rst`_

   * - Partition clk_core tree of its own (``flow/fbc_channel_cts.tcl``)
     - ``fbc_channel``
     - global route
     - clk_vec +24.4, clk_core +80.2
     - 0
     - +4.5 (FF)
     - 0
     - not routed
     - hold cells 5.08%; clk_core 121.1 to 136.5 ps, spread 15.4 ps; clk_vec skew 69.6 ps
     - `partition_clock_tree.rst`_

   * - Top clock-tree stage four times on one placement, then twice without mirroring
     - ``fbc_top``
     - clock tree
     -
     -
     - not read
     - not routed
     - not routed
     - three different databases with ``optimize_mirroring``, two equal without
     - `determinism.rst`_

   * - Top clk_core tree by design, trial F (partition views of a rebuild of 4a4494c)
     - ``fbc_top``
     - clock tree
     -
     -
     - hold cells 6.79%
     - not routed
     - not routed
     - top groups 301.4 to 329.6 ps, drain 270.8 to 272.7 ps, skew 91.7 ps with the partitions
     - `top_clock_window.rst`_

   * - Release 1.1 build in a clone, partition from synthesis at commit 3a59d26, ``make -j3 signoff``
     - ``fbc_channel``
     - sign-off: ``SIGNOFF PASS fbc_channel``, 29 passed
     - +29.0 (SS)
     - 0
     - +1.9 (FF)
     - 0
     - 0 markers judged
     - 4,294.6 um2 cells, 59.97%; hold buffers 4.84%; 126,713 um of wire; clk_vec skew 87.9 ps
       routed
     - `release_1_1.rst`_

   * - Release 1.1 top: routed at 8361fdf (clock-net guides), ECO at 6ce1d78 (two rounds and the
       scripted repair), ``make -j3 signoff`` at 5a43d4d
     - ``fbc_top``
     - sign-off: ``SIGNOFF FAIL fbc_top``, 29 passed; ``ir`` (VDD 2.14% against 2%) and
       ``record`` failed
     - +5.0 (SS func)
     - 0
     - +5.0 (FF func)
     - 0
     - 0 markers judged
     - 3,043.2 um2 cells; hold buffers 9.69%; 299,840 um of wire; clk_core skew 101.7 ps
     - `release_1_1.rst`_

   * - Release 1.1 clean build of 535749b in a clone, ``make handoff NUM_THREADS=12`` (not
       finished; flow's own timing)
     - ``fbc_channel``
     - sign-off: ``SIGNOFF PASS fbc_channel``, 27 passed; views equal to the first build's;
       the top stopped in its second ECO round
     - +29.0 (SS)
     - 0
     - +1.9 (FF)
     - 0
     - 0 markers judged
     -
     - `release_1_1.rst`_

.. _second_pass.rst: second_pass.rst
.. _third_pass.rst: third_pass.rst
.. _eco_stage.rst: eco_stage.rst
.. _fifo_reset.rst: fifo_reset.rst
.. _rtl_freeze.rst: rtl_freeze.rst
.. _top_first_route.rst: top_first_route.rst
.. _channel_first_route.rst: channel_first_route.rst
.. _channel_first_synthesis.rst: channel_first_synthesis.rst
.. _top_first_placement.rst: top_first_placement.rst
.. _placement_stitched.rst: placement_stitched.rst
.. _channel_cts_global_route.rst: channel_cts_global_route.rst
.. _clock_structure.rst: clock_structure.rst
.. _top_ir_bumps.rst: top_ir_bumps.rst
.. _placement_density.rst: placement_density.rst
.. _top_eco_rounds.rst: top_eco_rounds.rst
.. _fresh_clone_run.rst: fresh_clone_run.rst
.. _top_global_route_rounds.rst: top_global_route_rounds.rst
.. _fresh_clone_release.rst: fresh_clone_release.rst
.. _rebuild_4a4494c.rst: rebuild_4a4494c.rst
.. _partition_clock_tree.rst: partition_clock_tree.rst
.. _determinism.rst: determinism.rst
.. _top_clock_window.rst: top_clock_window.rst
.. _release_1_1.rst: release_1_1.rst
