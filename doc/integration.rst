==============================
Siracusa-FBC Integration Notes
==============================

The block reaches chip integration as one routed macro, ``fbc_top``, on a die of
272.160 x 173.880 um. It holds four placements of the hardened channel partition ``fbc_channel``
(61.776 x 123.390 um) in a row along its south edge, ten SRAM macros in a row along its north
edge, and the top's own logic between them. The top routes signals on M2 to M7. M8 and M9 carry
only its supply grid, and its M9 straps are its supply pins. What is seen at the ports and
registers is specified in Siracusa-FBC Interface, and the plan behind the floorplan, clocks and
grid in Siracusa-FBC Specification.

The figures below are those of the last finished layout, the first build of release 1.1, unless
a run is named with them. Its top failed sign-off on the static drop alone, and the grid that
mends it has not been laid out to the end (section Known limits).

Runs cited
==========

Every measured figure below comes from one of these runs, and each run has a record of the same
title among the project's run records. Targets come from the specification, and grid and pin
settings from the flow scripts named with them.

.. list-table::
   :header-rows: 1

   * - Short name
     - Record
     - Command
     - Commit
   * - placement run
     - Both levels placed with stitched chains
     - ``make channel`` and ``make top``
     - 2c8cdb0
   * - second pass
     - Second pass from a clean checkout
     - partition ``make -f flow/Makefile.flow DESIGN=fbc_channel flow-final flow-handoff``, then
       ``make -j3 signoff``
     - a81fe2d (partition), 1d9b53f (top, sign-off, own checks)
   * - third pass
     - Third pass: the partition through the routed ECO stage
     - ``make -f flow/Makefile.flow DESIGN=fbc_channel flow-eco``, ``make signoff-fbc_channel``,
       ``signoff run signoff/fbc_channel.toml --record``, ``make check-hold-buffers`` and the
       other own checks
     - 60b6fd2 (scripts), 3cb9c1c (sign-off, own checks)
   * - fresh clone
     - Fresh-clone run of commit dbc01ea: signoff passes both levels
     - ``make -j2 signoff NUM_THREADS=8`` in a clean checkout, then ``signoff run --record`` and
       ``signoff run --release`` at both levels
     - dbc01ea (flow and design), 7f82772 (the top's committed hand-off views)
   * - clean rebuild
     - Clean rebuild of release 1.0 on another machine
     - ``make -j2 signoff NUM_THREADS=8`` in a clean checkout
     - 4a4494c (the design and flow of dbc01ea)
   * - release 1.1
     - Release 1.1: builds with the three-slot packer
     - ``make channel-handoff`` and ``make -j2 signoff NUM_THREADS=12`` in a clean checkout, the
       top's later stages by ``make handoff``, then ``make -j3 signoff`` and ``signoff run
       --record``
     - 3a59d26 and ea3b0e2 (partition), 6ce1d78 (top), 5a43d4d (sign-off)

Neither release is signed off by the project's own checks. In release 1.0 ``signoff`` passes
both levels, and the own checks miss the ``clk_core`` skew, flat hold and the top's hold-buffer
share (9.25% against 8%). In release 1.1 ``signoff`` passes the partition and fails the top on
its static drop (2.14% of VDD against 2%), and the own checks miss the ``clk_core`` and
``clk_vec`` skews, flat hold and the top's hold-buffer share (9.69%), each given in section Known
limits.

Deliverables
============

``make handoff`` writes the views of both levels into ``build/handoff/``, each folder with a
``SHA256SUMS`` of its files.

.. list-table::
   :header-rows: 1

   * - Item
     - File
     - Notes
   * - partition GDS
     - ``fbc_channel/fbc_channel.gds``
     - routed and ECO-repaired partition
   * - partition abstract
     - ``fbc_channel/fbc_channel.lef``
     - section Partition abstract
   * - partition timing views
     - ``fbc_channel/fbc_channel_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - section Partition abstract
   * - partition netlist and parasitics
     - ``fbc_channel/fbc_channel.v``, ``fbc_channel.spef``
     - physical-only cells (taps, fill) left out of the netlist
   * - top GDS
     - ``fbc_top/fbc_top.gds``
     - partition GDS merged in, SRAM cells empty (section SRAM macros)
   * - top netlist and parasitics
     - ``fbc_top/fbc_top.v``, ``fbc_top.spef``
     - partitions as instances of ``fbc_channel``
   * - constraints of each mode
     - ``*/constraints/``
     - ``*_func.sdc`` and ``*_shift.sdc`` with every file they source
   * - hold report
     - ``build/handoff/*/*_hold_buffers.rst`` from ``make handoff`` (``make hold-report``)
     - section Hold report

The project's own SDCs source ``/opt/signoff/sdc.tcl``, the sign-off command's helper for port
budgets. The hand-off SDCs in ``build/handoff/*/constraints/`` are written from them per mode and
corner with every port delay as a plain figure, and each is read back in a plain timer, with no
helper, before it is handed off: its port slacks must equal those of the project's SDC within
0.05 ps.

Floorplan
=========

The outlines are those of the second pass, which the third pass kept. Coordinates are in um from
the die's southwest corner.

.. list-table:: Outlines
   :header-rows: 1

   * - Level
     - Die
     - Core
   * - ``fbc_channel``
     - 61.776 x 123.390
     - 59.616 x 121.230
   * - ``fbc_top``
     - 272.160 x 173.880
     - 270.000 x 171.720

- Partition N (``u_channel0`` to ``u_channel3``, R0) is placed at x = 3.456 + 67.824 N,
  y = 5.130, which leaves channels of 6.048 um between partitions. The channels carry soft
  placement blockages, so they take buffers only.
- Below the partitions a strip of 15 top rows holds the port buffers and chain ends.
- The SRAMs stand in one row from y = 130.800 to the core top at 172.800, which leaves a band gap
  of 2.280 um above the partitions.
- The merge, channel buffers, log write and drain fill the centre region from x = 94.352 to
  165.792 between the two SRAM halves. The register block and the top's clock muxes sit in a
  12 um strip at the east end of the band.

Pins
====

Positions are pin centres, read from the top's routed DEF of the second pass and the partition's
abstract of the third pass. The pin scripts (``flow/fbc_top_floorplan.tcl`` and
``flow/fbc_channel_floorplan.tcl``) place them from the outlines, so they move only with an
outline. Signal pins on M5 are 0.024 um wide and 0.192 um deep, and those on M4 are 0.192 by
0.024 um. Packed pins stand 0.240 um apart (five M4 or M5 tracks).

Top
---

.. list-table:: ``fbc_top`` south edge, M5, y = 0 (x for partition N = 0, add 67.824 N)
   :header-rows: 1

   * - Pins
     - x
   * - ``scan_in[4N]``, ``scan_out[4N]``, ``scan_in[4N+1]``, ``scan_out[4N+1]``
     - 4.908, 5.676, 6.492, 7.260
   * - ``fvN_fail[0]`` to ``fvN_fail[31]``
     - 8.028 to 32.028
   * - ``fvN_valid``, ``fvN_pstart``, ``fvN_pend``
     - 32.796, 33.564, 34.332
   * - ``clk_vecN``
     - 35.100
   * - ``rst_vecN_n``
     - 35.916
   * - ``fvN_fail[32]`` to ``fvN_fail[63]``
     - 36.684 to 60.684
   * - ``scan_in[4N+2]``, ``scan_out[4N+2]``, ``scan_in[4N+3]``, ``scan_out[4N+3]``
     - 61.452, 62.220, 62.988, 63.756

Each south pin stands on the M5 track of the partition pin that it meets, so every one is a
straight M5 wire through the strip to partition N (partition x = top x − 3.456 − 67.824 N).

.. list-table:: ``fbc_top`` north edge, M5, y = 173.880
   :header-rows: 1

   * - Pins
     - x
   * - ``drn_data[0]`` to ``drn_data[63]``
     - 122.268 to 137.388
   * - ``drn_valid``, ``drn_ready``
     - 137.628, 137.868
   * - ``rst_ctl_n``, ``clk_ctl``, ``scan_clk``, ``clk_core``, ``rst_core_n``
     - 270.012, 270.252, 270.492, 270.732, 270.972

.. list-table:: ``fbc_top`` east edge, M4, x = 272.160
   :header-rows: 1

   * - Pins
     - y
   * - ``reg_req``, ``reg_we``
     - 172.668, 172.428
   * - ``reg_addr[0]`` to ``reg_addr[9]``
     - 172.188 down to 170.028
   * - ``reg_wdata[0]`` to ``reg_wdata[31]``
     - 169.788 down to 162.348
   * - ``reg_ack``
     - 162.108
   * - ``reg_rdata[0]`` to ``reg_rdata[31]``
     - 161.868 down to 154.428
   * - ``test_mode``, ``scan_en``
     - 152.220, 151.980
   * - ``scan_in[16]``, ``scan_out[16]`` to ``scan_in[19]``, ``scan_out[19]``
     - 151.740 down to 150.060

The west edge has no pins. The top has 466 signal pins.

Partition
---------

.. list-table:: ``fbc_channel`` south edge, M5, y = 0
   :header-rows: 1

   * - Pins
     - x
   * - ``scan_in[0]``, ``scan_out[0]``, ``scan_in[1]``, ``scan_out[1]``
     - 1.452, 2.220, 3.036, 3.804
   * - ``fv_fail[0]`` to ``fv_fail[31]``
     - 4.572 to 28.572
   * - ``fv_valid``, ``fv_pstart``, ``fv_pend``
     - 29.340, 30.108, 30.876
   * - ``clk_vec``
     - 31.644
   * - ``rst_vec_n``
     - 32.460
   * - ``fv_fail[32]`` to ``fv_fail[63]``
     - 33.228 to 57.228
   * - ``scan_in[2]``, ``scan_out[2]``, ``scan_in[3]``, ``scan_out[3]``
     - 57.996, 58.764, 59.532, 60.300

.. list-table:: ``fbc_channel`` north edge, M5, y = 123.390
   :header-rows: 1

   * - Pins
     - x
   * - ``lw_word[0]`` to ``lw_word[61]``
     - 13.116 to 27.756
   * - ``lw_fails[0]`` to ``lw_fails[5]``
     - 27.996 to 29.196
   * - ``lw_valid``, ``lw_credit``
     - 29.436, 29.676
   * - ``clk_core``, ``rst_core_n``, ``scan_clk``, ``test_mode``, ``scan_en``
     - 29.916, 30.156, 30.396, 30.636, 30.876
   * - ``cfg_req``, ``cfg_we``
     - 31.116, 31.356
   * - ``cfg_addr[0]`` to ``cfg_addr[6]``
     - 31.596 to 33.036
   * - ``cfg_wdata[0]`` to ``cfg_wdata[31]``
     - 33.276 to 40.716
   * - ``cfg_ack``
     - 40.956
   * - ``cfg_rdata[0]`` to ``cfg_rdata[31]``
     - 41.196 to 48.636

The partition has 226 signal pins and no pins on its east and west edges.

Clocks and resets
=================

Each clock and reset enters at one pin and goes to the clock muxes or the reset synchronizers of
its domain. Every domain has a static clock mux in front of it (``select`` = ``test_mode``) and an
``fbc_reset_sync`` (asynchronous assertion, release after two edges). The partition takes
``clk_core`` and ``rst_core_n`` from the top's pins, beside the top's own mux and synchronizer.

.. list-table::
   :header-rows: 1

   * - Pin
     - Edge
     - Period or minimum
     - Enters
   * - ``clk_vecN``
     - south, x = 35.100 + 67.824 N
     - 1.000 ns or longer
     - partition N at its ``clk_vec`` pin, mux ``u_clkrst/u_vec_clock_mux``
   * - ``clk_core``
     - north, northeast corner
     - 0.800 ns
     - each partition at its ``clk_core`` pin (mux ``u_clkrst/u_core_clock_mux``), and the top's
       mux ``u_clkrst/u_core_mux``
   * - ``clk_ctl``
     - north, northeast corner
     - 10.0 ns
     - the top's mux ``u_clkrst/u_ctl_mux``, which serves ``fbc_regs`` only
   * - ``scan_clk``
     - north, northeast corner
     - 4.0 ns, shift only
     - the test input of both top muxes and each partition's ``scan_clk`` pin, which feeds both
       partition muxes
   * - ``rst_vecN_n``
     - south, x = 35.916 + 67.824 N
     - 16 ns
     - partition N, ``u_clkrst/u_vec_reset_sync``
   * - ``rst_core_n``
     - north, northeast corner
     - 16 ns
     - the top's ``u_clkrst/u_core_reset`` and each partition's ``u_clkrst/u_core_reset_sync``
   * - ``rst_ctl_n``
     - north, northeast corner
     - 40 ns
     - the top's ``u_clkrst/u_ctl_reset``

The resets are asynchronous and active low. The constraints bound each one from its pin to its
synchronizers at one period of its domain (1.0, 0.8 and 10 ns), of which the partition takes
0.30 ns from its pin, with no hold check. The minimum lengths are derived in Siracusa-FBC
Specification, section Resets. In ``test_mode`` the synchronizer outputs are held inactive, so no
reset acts in shift.

Clock arrival for port budgets
------------------------------

Every input and output delay of both levels, except the top's ``fvN_*``, ``drn_data`` and
``drn_valid``, counts from the arrival of its clock at the registers, not from the clock pin. The
SDCs take the reference from ``at_mean_arrival``, which names the register whose clock arrival lies nearest the mean over all registers of that clock, at
every corner, and refers the port delays to that register's clock pin. Before the clock tree is
built the reference is the ideal clock. The registers of one port interface must stay within
30 ps of their mean arrival, and sign-off checks that spread. The budgets themselves are in Siracusa-FBC Interface, sections Top ports and
Partition ports.

At the top the ``fvN_*`` budgets count from the clock edge at the die pin, because their registers
sit in the partitions. The front end holds them to that edge only, and the top's hold repair covers
the partitions' insertion.

For the chip this means the following.

- A source that launches on the clock at our pin sees our capture edge later by the insertion
  delay of our port registers. Setup gains that delay, and hold loses it. The minimum delay of
  0 ns counts from the register arrival, so the memory controller must hold ``drn_ready`` for that
  insertion past the edge at our pin. The chip's timing should check this hold with the insertion
  figures below.
- The drain outputs count from the die pin instead. The memory controller's 0.36 ns counts from
  ``clk_core`` at our pin, so ``drn_data`` and ``drn_valid`` must reach the pin within
  800 − 360 − 24 = 416 ps of that edge, and the SDCs constrain them against that edge, with a
  0 ns minimum from it. The specification gives 116 ps to clock to output and the port buffer,
  which leaves 300 ps of insertion at the drain output registers (Siracusa-FBC Specification,
  section Clock trees).
- ``reg_*`` has 5.0 ns in and out on a 10 ns clock, and its insertion matters little.

.. list-table:: Clock insertion (nominal arrivals at the slow corner)
   :header-rows: 1

   * - Figure
     - Target
     - Measured
     - Run
   * - ``clk_vec`` in the partition, from its pin
     - 340 ps, skew 80 ps
     - 216.2 to 266.3 ps, skew 50.1 ps
     - third pass (``report_clock_tree`` on the ECO stage's database)
   * - ``clk_core`` in the partition, from its pin
     - 50 to 80 ps in the plan
     - 158.9 to 178.2 ps
     - third pass, as above
   * - ``clk_vecN`` from the top pin to every sink
     - 350 ps, skew 80 ps
     - pending
     -
   * - ``clk_core`` from the top pin to every sink, skew across the hierarchy
     - 600 ps, skew 100 ps
     - pending, top clock structure in redesign
     -
   * - ``clk_core`` at the drain output registers
     - 300 ps
     - pending
     -
   * - ``clk_core`` at the ``lw_*`` and ``lw_credit`` registers of both levels
     - within 30 ps of the mean
     - pending
     -
   * - ``scan_clk`` and ``clk_ctl``
     - none
     - pending
     -

Modes
=====

Sign-off judges two modes, and their SDCs are handed over. The flow repairs with a third set of
constraints, which is not handed over.

.. list-table::
   :header-rows: 1

   * - Mode
     - SDC
     - Case analysis
     - Clocks
   * - ``func``
     - ``fbc_top_func.sdc``, ``fbc_channel_func.sdc``
     - ``test_mode`` = 0, ``scan_en`` = 0, ``scan_clk`` = 0
     - ``clk_vec0`` to ``clk_vec3`` (1.0 ns), ``clk_core`` (0.8 ns), ``clk_ctl`` (10 ns)
   * - ``shift``
     - ``fbc_top_shift.sdc``, ``fbc_channel_shift.sdc``
     - ``test_mode`` = 1, every functional clock pin = 0, ``scan_en`` free
     - ``scan_clk`` (4.0 ns)
   * - implementation
     - ``fbc_top_impl.sdc``, ``fbc_channel_impl.sdc``
     - none
     - all, functional and ``scan_clk`` logically exclusive

- ``shift`` leaves ``scan_en`` free, so the capture cycle (``scan_en`` = 0) is timed with the
  shift cycles, and every domain crossing becomes a timed path of ``scan_clk``. In ``func`` each
  crossing has a ``set_max_delay -ignore_clock_latency`` bound and a hold false path. Neither
  mode has clock groups or blanket false paths.
- The stopped clocks get case analysis 0 because the timer would pass them through the clock
  muxes, whose select alone does not block the other input.
- At the top the partition is one cell timed by its view, which holds the arcs of both modes. In
  ``func`` the top puts ``scan_clk`` on the partitions' ``scan_clk`` pins and disables the arcs
  from it. In ``shift`` it puts ``scan_clk`` on their ``clk_vec`` and ``clk_core`` pins and
  disables the arcs from those.
- Uncertainty is 3% of each period for setup (30, 24, 300 and 120 ps) and 10 ps for hold.
  Derates are 5% early and late on cells and nets, and 10% on the SRAMs, which have a typical
  view only.
- In ``shift`` every top port but the clocks and ``test_mode`` has 1.0 ns in or out against
  ``scan_clk``.

Scan chains
===========

The top has 20 chains. Chain k of partition N is the top's chain 4N + k, wired from the top's
south pins straight to the partition's, and chains 16 to 19 are the top's own, with their ends on
the east edge. Every flop is a scan flop (``SDFH``) except those of ``fbc_sync`` and
``fbc_reset_sync``. Each chain has a buffer at its ``scan_in`` and ``scan_out`` at its own level.
The clock gates take ``scan_en`` as their test enable.

.. list-table:: Chains at the placement run (commit 2c8cdb0)
   :header-rows: 1

   * - Level
     - Chains
     - Flops per chain
     - Clock domains in shift order
     - Lockup latch
   * - ``fbc_channel``
     - 0, 1, 3
     - 1,513, 1,513, 1,512
     - ``clk_vec``
     - none
   * - ``fbc_channel``
     - 2
     - 1,513
     - ``clk_core`` (86 flops), then ``clk_vec``
     - ``scan_lockup_2``
   * - ``fbc_top``
     - 16, 17, 18
     - 758 each
     - ``clk_core``
     - none
   * - ``fbc_top``
     - 19
     - 758
     - ``clk_core``, then ``clk_ctl`` (159 flops)
     - ``scan_lockup_19``

The chains are stitched by location after global placement. Each takes a vertical strip of its
core, west to east in chain order. Which chain holds the change of domain follows the placement
of the smaller domain's flops, and the lengths follow the flop count of each build. In the second
pass chain 19 still held the ``clk_ctl`` flops. The lockup latch is a ``DLLx1_ASAP7_75t_L``
clocked from the leaf of the flop before it, open while its clock is low.

Each flop passes the scan data on inverted, because ``SDFH`` has only QN. The latch and the port
buffers do not invert, and the latch adds no shift cycle. A chain of L flops therefore shows at
``scan_out`` the ``scan_in`` value of L shifts before, inverted when L is odd. A full load takes
1,513 shifts, 6.05 us at 250 MHz. The own scan-shift simulation passed 20 of 20 chains in the
second pass and in the third pass (the third pass's partition netlists in the second pass's top).

Power grid
==========

Both levels have one supply pair, VDD and VSS, at 0.63 V at the slow corner.

.. list-table:: Partition grid (``flow/fbc_channel_pdn.tcl``)
   :header-rows: 1

   * - Layer
     - Shapes
     - Width, spacing, pitch (um)
     - Role
   * - M1, M2
     - rails along the rows
     - 0.018
     - cell supply
   * - M3
     - straps
     - 0.090, 0.126, 5.4
     - tie the rails, halfway between the M5 straps
   * - M5
     - strap pairs
     - 0.12, 0.096, 5.4 (offset 2.676)
     - supply pins, joined to the rails by via stacks

The partition's supply pins are eleven M5 straps of each net, VSS at x = 3.696 + 5.4 k and VDD
0.216 um east of it, from y = 1.06 to 122.33.

.. list-table:: Top grid (``flow/fbc_top_pdn.tcl``)
   :header-rows: 1

   * - Layer
     - Shapes
     - Width, spacing, pitch (um)
     - Role
   * - M1, M2
     - rails in the top's own rows
     - 0.018
     - cell supply
   * - M5
     - strap pairs
     - 0.12, 0.096, 5.4 (offset 1.98)
     - top rows, and down onto the SRAMs' M4 stripes
   * - M6
     - strap pairs over the whole die
     - 0.288, 0.096, 5.4
     - land on the partitions' M5 pins and the top's M5 straps
   * - M7
     - strap pairs
     - 0.544, 0.224, 10.8
     - spread
   * - M8, M9
     - strap pairs
     - 2.0, 1.6, 7.2 (2.0, 1.6, 10.0 in release 1.1's first build; 1.6, 1.6, 20.0 up to the
       second pass)
     - carry the bump current, M9 straps are the supply pins

- Up to the second pass the top's supply pins were fourteen M9 straps of each net over the die's
  height (y = 1.07 to 172.81), VSS centred at x = 5.08 + 20 k and VDD at 8.28 + 20 k; the
  present grid has twice as many, 2 um wide.
- The grid keeps 1.2 um from the partitions' east and west edges and only 0.3 um from their north
  and south edges, and 0.5 um from the SRAMs on three sides and none below them. The band gap and
  the south strip are too low for M6 straps of their own, so the top's M5 straps must cross them
  unbroken.
- The M5 strap pairs stand at least 1 um clear of every SRAM pin edge (offset 1.98). The second
  pass was built with the earlier offset of 2.676, and no drop analysis has run on the present
  grid.
- The plan puts VDD and VSS bumps on M9 on a 40 um grid, 7 columns by 4 rows, in a checkerboard
  with VDD at the south-west bump, columns centred on the die and rows 14 um north of centre, so
  that the two northern rows feed the SRAM band's edge straps (Siracusa-FBC Specification,
  section Power grid). The bumps belong to the chip. Sign-off's drop analysis takes each bump's
  pad as a square of half the pitch (20 um) and feeds the bump's net at every M9 to M8 crossing
  under it, which ``make power-sources`` takes from the routed DEF (``scripts/power_sources.py``).

IR drop
-------

The static drops of the two levels add up, so the 3% limit is shared out by level. The top
carries the SRAM current and that of all four partitions from its pins down to theirs, and gets
two thirds. The analysis adds 3 mW for each ``fakeram_256x64`` and 1.5 mW for each
``fakeram7_256x32`` to the macros' own Liberty power on the bench's workload at TT, so the ten
SRAMs count 62.1 mW, where the requirements assume 27 mW for them in all.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Measured, VDD and VSS
     - Power on the workload
     - Run
   * - ``fbc_channel``
     - 1.0% (6.3 mV)
     - 0.092% (VDD)
     - 2.74 mW
     - release 1.1, sign-off
   * - ``fbc_top``, with its partitions
     - 2.0% (12.6 mV)
     - 2.14%, 1.96% fed under 20 um bump pads, M8 and M9 at a 10 um pitch (fresh clone of
       release 1.0: 1.97%, 1.66%; run E: 1.95%, 1.66%, and 3.01%, 2.30% with one point a bump)
     - 79.47 mW
     - release 1.1, sign-off
   * - both
     - 3.0% (18.9 mV)
     - about 2.23% on VDD, adding the two levels' figures
     -
     -

SRAM macros
===========

The log memory is eight ``fakeram_256x64`` (16.72 x 42.0 um) and the pattern directory two
``fakeram7_256x32`` (8.36 x 42.0 um), each behind its wrapper (``fbc_sram_256x64``,
``fbc_sram_256x32``). The kit's macros have their pins on one long edge (west at R0), so they stand
in back-to-back pairs with every pin edge facing a 6 um channel. The bank input registers and the
SRAM hold buffers sit in those channels.

.. list-table:: SRAM placement (second pass, y = 130.800 to 172.800 for all)
   :header-rows: 1

   * - Instance
     - Macro
     - Orientation
     - x
   * - ``u_directory/g_page[0].u_page/u_macro``
     - ``fakeram7_256x32``
     - MY
     - 1.080 to 9.440
   * - ``u_logmem/g_bank[0].u_bank/u_macro``
     - ``fakeram_256x64``
     - R0
     - 15.456 to 32.176
   * - ``u_logmem/g_bank[1].u_bank/u_macro``
     - ``fakeram_256x64``
     - MY
     - 32.176 to 48.896
   * - ``u_logmem/g_bank[2].u_bank/u_macro``
     - ``fakeram_256x64``
     - R0
     - 54.912 to 71.632
   * - ``u_logmem/g_bank[3].u_bank/u_macro``
     - ``fakeram_256x64``
     - MY
     - 71.632 to 88.352
   * - ``u_logmem/g_bank[4].u_bank/u_macro``
     - ``fakeram_256x64``
     - R0
     - 171.792 to 188.512
   * - ``u_logmem/g_bank[5].u_bank/u_macro``
     - ``fakeram_256x64``
     - MY
     - 188.512 to 205.232
   * - ``u_logmem/g_bank[6].u_bank/u_macro``
     - ``fakeram_256x64``
     - R0
     - 211.248 to 227.968
   * - ``u_logmem/g_bank[7].u_bank/u_macro``
     - ``fakeram_256x64``
     - MY
     - 227.968 to 244.688
   * - ``u_directory/g_page[1].u_page/u_macro``
     - ``fakeram7_256x32``
     - R0
     - 250.704 to 259.064

- The macros are the kit's stand-ins. They have a typical timing view only and no layout, so the
  top's GDS holds them as empty cells, which the chip must replace with real macros of the same
  outline and pins. Every timing figure on an SRAM path is an estimate.
- Each SRAM clock pin has its own buffer, meant to bring the edge about 20 ps before the bank
  registers that drive it. This is part of the clock structure now in redesign.
- The top's routes cross the SRAMs on M6 and M7. Their obstructions stop at M4.

Partition abstract
==================

The top is built with the partition's abstract and timing views, and the chip can use the same
views wherever it sees ``fbc_channel``.

- The LEF abstract comes from the routed partition (``write_abstract_lef -bloat_occupied_layers``).
  It is a ``CLASS BLOCK`` of 61.776 x 123.390 um with its signal pins on M5 at the north and south
  edges, the VDD and VSS M5 straps as supply pins, and obstructions over the whole block on M1 to
  M5. Nothing of the top may route over a partition below M6.
- The Liberty views are written by ``write_timing_model`` from the routed partition with its
  extracted parasitics and propagated clocks, one corner per session (slow, typical and fast, on
  the kit's SS, TT and FF libraries). With several corners loaded in one session, every view took
  the slow corner's clock-to-output.
- They are written against the implementation SDC, with ``test_mode`` and ``scan_en`` free, so
  each view holds the arcs of both modes. The top's SDC of each mode disables the arcs of the
  other (section Modes). The port drivers are left out, because ``write_timing_model`` would count
  the driver into every arc, and so is the flow's 150 ps slew rule.
- Each view holds setup and hold checks at the inputs, clock-to-output arcs at the outputs, pin
  capacitances, and the insertion from each clock pin (``clk_vec``, ``clk_core``, ``scan_clk``)
  as minimum and maximum clock-tree paths.
- Because the insertion is in the arcs, the view adds the partition's ``clk_vec`` insertion to
  every ``fv_*`` and ``cfg_rdata`` arc. At FF the top's ``fvN_*`` inputs then miss hold by up to
  about 150 ps, which the top repairs with delay cells in its strip (Siracusa-FBC Specification,
  section Timing repair). On the reply crossing (``cfg_rdata`` into ``fbc_regs``) the 1.0 ns bound
  is split 0.30 and 0.70 ns in flat terms, and the view leaves the top about 550 ps of it. Flat
  timing met the crossing in the second pass, and the top's own timing missed it.
- CI builds the top on views of the placed partition (``PARTITION_STAGE=placed``), with estimated
  parasitics and zero insertion. Those views are not handed over.

Hold report
===========

``make check-hold-buffers`` classes every hold fix of each level on its final database under
the implementation SDC at the fast corner, and writes ``build/checks/hold_buffers.txt``. The
budget is 8% of the standard-cell area at each level.

.. list-table::
   :header-rows: 1

   * - Level
     - Cross-domain
     - SRAM
     - Scan chain
     - Other
     - Total
     - Run
   * - ``fbc_channel``
     - 0.54%
     - 0%
     - 4.86%
     - 0.02%
     - 5.41% (230.5 um2)
     - third pass
   * - ``fbc_top``
     - 4.22%
     - 1.58%
     - 1.01%
     - 0.47%
     - 7.29% (208.7 um2)
     - second pass

Known limits
============

The open items stand in ``signoff/pending`` with their figures. For integration they mean the
following.

- The top's static drop was 2.14% of VDD against its 2% share in release 1.1's first build, at
  the north-east SRAM, farthest from the VDD bumps. The grid now has its M8 and M9 straps at a
  7.2 um pitch; no drop analysis has run on it yet.
- ``clk_core`` reaches every sink within 315.1 ps but spreads 101.7 ps across the hierarchy
  against 100 ps (release 1.1, nominal at SS): the drain output registers, held early by the
  drain port's budget at the die pin, stand at 213.5 ps.
- ``clk_vec`` spreads 87.1 ps against 80 ps over each partition's registers (release 1.1), from
  the partition's own tree.
- Flat timing in release 1.1 meets setup in both modes at every corner and misses hold at FF in
  ``func`` by up to 2.2 ps at the ``fvN_fail`` inputs into ``u_capture``, which the partition's
  ``clk_vec`` tree reaches early; the top's own timing against the partition's Liberty view reads
  +5.0 ps there, so integration that times the top against those views inherits that optimism.
- The top's setup margin at SS is 5.0 ps, at the drain output ``drn_data[10]`` against the pin
  (release 1.1), and its clock-pin slew 49.2 ps against 60 ps at TT.
- The top is 1.57:1, not about 2:1 (Siracusa-FBC Specification, section Floorplan).
- The SRAMs are the kit's stand-ins, with a typical view only and empty layout.
- The drop figures rest on the plan's bump grid with pads of half the pitch. A smaller pad reads
  more (run E: 2.01% on VSS with 16 um pads).
- The first-word latency of 24 vector cycles is a partition-internal figure. The bench checks a
  32 ns bound end to end at the drain port only.
- Arming assumes that the tester sends no pattern start between the ``CONTROL`` write and its
  acknowledge (Siracusa-FBC Interface, section Concurrent requests).
- Every port budget but ``fvN_*``, ``drn_data`` and ``drn_valid`` counts from the mean
  ``clk_core`` or ``clk_ctl`` arrival at the top's registers, as the sign-off timing does, with
  minimum input and output delays of 0 ns. Those three count from the clock edge at the die pin.
  ``drn_ready``
  is not: against the die pin its capturing register, clocked about 175 ps after the pin at FF,
  would need the memory controller to hold it that long, so the controller's hold must be
  checked against the mean arrival given in the hand-off SDCs.
