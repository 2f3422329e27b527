Release 1.1: builds with the three-slot packer
==============================================

Two builds are recorded here. The first ran on the machine of the earlier work, in a clone of
main with an empty build folder and the locked limits beside it: its partition was signed off,
and its top was laid out through commit 6ce1d78 and signed off at commit 5a43d4d, failing
``ir`` alone. That machine has since been replaced, and the build's databases and logs, and the
``runs/signoff.csv`` that its ``--record`` run wrote, went with it; what stands below of its
sign-off was taken from those logs beforehand. The second is a clean build of commit 535749b,
whose top grid has denser M8 and M9 straps for the drop, on the present machine. It has not
finished (section The clean build of 535749b).

The first build's clone was taken at commit 3a59d26, and ``make channel-handoff
NUM_THREADS=12`` built the partition from synthesis to its hand-off views. The clone was then
brought to commit ea3b0e2, whose changes since 3a59d26 touch no input of a partition stage
(documents, the top's port constraints, the own checks, the bench and the pending rows), and
``make -j2 signoff NUM_THREADS=12`` kept every partition stage by its content stamps, ran the
partition's sign-off, built the top from synthesis to its hand-off views and ran the top's
sign-off and the own checks. Everything ran on twelve threads.

Three changes went into this build, each of which needs a new layout.

The packer
----------

Back-to-back patterns that fail in 9 or 10 groups on every vector dropped windows. At the cycle
after a pattern's last fragment the flush word left and the next pattern's first fragment
(vector mask, group mask and 9 groups, 60 bits) entered the emptied residue. In the cycle after
that the end marker held the output slot, and the old rule took a fragment only while the
residue held under 60 bits or a word left beside it, so the encoder lost one cycle at every
pattern end. With a vector on every cycle it never caught up, and after about eight patterns the
ring had no free slot.

The residue now holds three 60-bit slots. A pattern's end pads its tail to a whole slot, the
tail and the end markers leave from the bottom, and the next pattern's fragments are appended
in the slots above meanwhile. A fragment is taken whenever it fits above what stays after the
cycle's word. A residue with no whole slot still writes a word in the same cycle as the fragment
that completes it, so the first-word latency is unchanged (commit 3a59d26).

.. list-table:: Back-to-back 64-vector patterns, 30 patterns, every vector failing
   :header-rows: 1

   * - Bench run
     - Packer of d9450ea
     - Three-slot packer
   * - ``fbc_channel_tb`` ``back_to_back``, 9 groups, ``FIFO_DEPTH`` 32 and 8
     - 8 windows dropped (patterns 7, 13, 19 and 25), ``STATUS`` 0008000c
     - 1,740 words, no drop, ``STATUS`` 00000004
   * - ``fbc_channel_tb`` ``back_to_back``, 10 groups, ``FIFO_DEPTH`` 32 and 8
     - 8 windows dropped
     - 1,860 words, no drop
   * - ``fbc_tb`` ``overflow``, ``phase_back_to_back`` (channel 0, 16 patterns at 9 and 16 at 10)
     - channel 0 drops 4 windows at 9 groups and 4 more at 10
     - no drop, no directory entry with an overflow bit

The partition's other runs, the top's 21 runs, coverage (99.6% lines, 99.4% branches) and
mutants pass on the new packer. The worst first-word latency in the partition bench stays at
21.48 ns against 24 cycles, and the top's 25.9 ns against 32 ns. ``make bench-depth`` repeats
the partition's bench runs on a copy of the RTL at ``FIFO_DEPTH`` 8, since no sign-off bench may
override the parameter.

The partition's outline is now fixed at the one of RTL freeze (61.776 x 123.390 um). The
flow had worked it out again from the cell area, and the packer's 528 more cells would have
grown it past the 7,700 um2 that the limits allow.

The drain port against the pin
------------------------------

The locked limits now time ``drn_data`` and ``drn_valid`` against the clock edge at the die
pin. The top's constraints counted these outputs from the mean register arrival, which at SS
gave an output delay of -3.7453 ns and let data reach the pin about 780 ps after the edge. They
now take ``-clock clk_core`` with no reference pin, 360 ps maximum and 0 ps minimum, so every
timer holds the data to 416 ps after the edge at the pin (commit 266cd1a).

Pending rows
------------

``make signoff`` used to pass a failing own check as OPEN whenever any row of
``signoff/pending`` began with its key. Each own check now prints one ``MISS`` line per failing
item, with its figure and limit, and ``DONE`` at its end, and ``scripts/pending_gate.py`` passes
the check as OPEN only when every miss has a row with the same key, item and a figure at least as
bad. A log without ``DONE``, an unparsable line, an uncovered or worse miss and a row that names
no miss fail. ``make test-pending-gate`` feeds the gate 13 damaged logs and rows, each seen to
fail, and runs in CI.

The partition
-------------

.. image:: img/fbc_channel_final_release_1_1.png
   :width: 300

.. list-table:: Partition stages (flow's own timing, setup at SS and hold at FF, ps)
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to placement
     - 3 minutes
     - 23,222 cells synthesized; floorplan utilization 53.4% on the fixed outline
   * - clock tree
     - 256 s
     -
   * - global route
     - 381 s
     - setup +3.0 ps (estimate, the encoder's ``s1_slot`` to ``s2_quad_count``)
   * - detailed route
     - 2,463 s
     - 0 violations; setup +29.1 ps, hold -0.3 ps (one ``scan_clk`` endpoint)
   * - ECO round 1 (every wire laid again)
     - 2,803 s
     - 141 cells; setup +29.0 ps, hold +1.9 ps, 0 routing violations
   * - ECO round 2
     - 55 s
     - nothing to repair

``signoff run signoff/fbc_channel.toml`` (by ``make signoff``): every check passed but
``rebuilt`` and ``record``, since ``handoff/`` and ``runs/signoff.csv`` held release 1.0's
views and figures. With the new views committed (commit 55c7994), ``--record`` gave
``SIGNOFF PASS fbc_channel: 28 passed`` and wrote the partition's rows of ``runs/signoff.csv``.

.. list-table:: Partition sign-off (ps)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``func``
     - +29.0
     - +143.5
     - +180.0
     - +19.6
     - +7.6
     - +1.9
   * - ``shift``
     - +1,445.3
     - +1,692.3
     - +1,810.1
     - +13.9
     - +7.6
     - +1.9

Die 7,622.5 um2, 4,294.6 um2 of cells (59.97%), 126,713 um of wire, clock-pin slew 33.9 ps,
2.74 mW on the workload at TT, static IR drop 0.092%. Hold fixes take 4.84% of the cells' area
(cross-domain 0.44%, scan chain 4.35%, same-domain 0.05%).

The top
-------

The top was built in the same clone. Its stages up to global routing are those of commit
ffd033c, whose content stamps later commits kept. Three things were found on that build and
mended at their causes, each from the stage that it changes.

Clock nets detoured by global routing. The first route's sign-off failed electrical (0.39 ns
against 0.32 at ``u_chbuf0``'s gated leaf nets and the ``clk_ctl`` leaves). Global routing had
cleared its overflow in the SRAM row and beside the partitions' pins by detours, and had moved
11 clock nets 7 to 124 um outside the box of their pins: ``clk_core_center_net``, whose pins
lie within 7 um of y = 118 um, ran down to the south edge and back (438 um of wire for a
142 um box). Clock nets whose guides leave their pins' box by more than 5 um now get guides
over that box on M5 to M7 before detailed routing (``flow/fbc_top_route_rules.tcl``, commit
8361fdf); the route of that commit gave all 11 new guides.

Clock-pin buffers from the ECO. The ECO rounds buffered every clock pin whose slew was over
their limit. At the top those were the partitions' ``clk_core`` pins, and each buffer delayed a
whole partition's tree: four rounds buffered ``u_channel1`` and ``u_channel2`` again and again,
their pins' slews grew from 80 and 127 ps to 250 and 293 ps, clk_core skew reached 547.2 ps and
the hold of ``u_channel2/lw_credit`` -167.6 ps. The top's ECO buffers no clock pin now (commit
8361fdf).

What the ECO rounds could not mend. After two rounds on the new route (commit 6ce1d78), one
setup miss and one group of hold misses were left, and a third round stopped in global routing
(GRT-0116, one overflow on M3 among the 16 nets that it routed again) with nothing mended:

- ``u_logmem/g_bank[7]`` read data into ``u_drain/drn_data[17]_reg``, -68.3 ps. The bank's read
  pins face the channel east of it, and the 107 um wire from ``rd_out[17]`` to the read mux took
  about 260 ps at SS. The rounds size cells but add no buffer on a routed net.
- The drain outputs' hold in ``shift`` at FF, -13.8 ps on 58 ports. In ``shift`` they count
  from the mean ``scan_clk`` arrival, while their registers take the early clock that the
  ``func`` budget at the pin needs. Their ``func`` setup (34 to 81 ps) was under the rounds'
  30 ps margin, so the hold repair left them.

The stage now ends with a scripted repair of its own (``flow/fbc_top_eco_fix.tcl``): the longest
span on each failing setup path, where it is over 60 um, gets a repeater at its middle; hold is
repaired down to 5 ps of setup, and an output whose hold is still short takes delay cells in
front of its port buffer, each kept only while that port's setup stays at 5 ps. On the second
round's database it added one repeater, 54 hold buffers and 68 delay cells.

.. list-table:: Top stages (flow's own timing, setup at SS and hold at FF, ps)
   :header-rows: 1

   * - Stage
     - Commit
     - Time
     - Result
   * - clock tree
     - ffd033c
     - 319 s
     - setup +30.1 ps, hold -15.6 ps (4 ``scan_clk`` endpoints); drain output registers 258.6 ps
       (271.5 ps derated), nominal at SS
   * - global route
     - ffd033c
     - 2,372 s
     - 356,741 um, no overflow; setup -38.2 ps on 77 endpoints, all ``u_drain/drn_data*_reg/D``
   * - detailed route, with the clock-net guides
     - 8361fdf
     - 704 s
     - 299,335 um, 0 violations; setup -93.7 ps on 84 endpoints (``u_chbuf0/write_sel`` into
       ``entry_word``), hold -14.8 ps (126 ``scan_clk`` endpoints)
   * - ECO round 1 (every wire laid again)
     - 6ce1d78
     - 833 s
     - 380 cells; setup -66.7 ps, hold -14.3 ps, 0 routing violations
   * - ECO round 2
     - 6ce1d78
     - 992 s
     - 10 cells; setup -68.3 ps (one endpoint), hold -13.8 ps (58 drain outputs in ``shift``)
   * - scripted repair
     - 6ce1d78
     - 538 s
     - 123 cells (1 repeater); setup +4.6 ps, hold +15.8 ps at SS and +5.0 ps at FF, 0 routing
       violations

Sign-off of the build of 6ce1d78
--------------------------------

.. image:: img/fbc_top_final_release_1_1.png
   :width: 600

With the top's hand-off views of that build committed (commit 5a43d4d), ``make -j3 signoff
NUM_THREADS=5`` and then ``signoff run signoff/fbc_top.toml --record`` ran on the build.

- ``SIGNOFF PASS fbc_channel: 29 passed``.
- ``SIGNOFF FAIL fbc_top``, with ``ir`` the only failed check: the drop on VDD was 2.14%
  against 2%, at the north-east SRAM (249.6, 172.5 um), the corner farthest from the VDD bumps;
  VSS read 1.96%. Every other check passed, ``slack``, ``electrical``, ``clocks``, ``drc``,
  ``lvs`` and ``routing`` among them.

.. list-table:: Top sign-off of the build of 6ce1d78 (``slack``, ps; figures not listed were not
   kept)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``func``
     - +5.0 (``drn_data[10]``, output setup against the pin)
     - +94.8
     - +132.2
     - +15.8
     - +10.4
     - +5.0
   * - ``shift``
     - +1,299.7
     -
     -
     -
     -
     - output hold +17.1 (``drn_data[32]``)

The drain port met its budget at the die pin in that run: its worst output, ``drn_data[10]``,
reached the pin with 5.0 ps to spare of the 416 ps after the ``clk_core`` edge at SS, and no
output hold missed at any corner in either mode. Clock-pin slew was 49.2 ps at TT, data slew at
most 183.1 ps; 299,841 um of wire, 3,043.2 um2 of the top's own cells, 79.47 mW on the workload
at TT.

.. list-table:: Own checks on the build of 6ce1d78
   :header-rows: 1

   * - Check
     - Verdict
     - Figures
   * - scan shift
     - pass
     - 20 of 20 chains
   * - four-state
     - pass
     - 38 controls
   * - utilization
     - pass
     - 60.2% at the top
   * - SLVT share
     - pass
     - top 7.34%, partition 3.18%
   * - clock tree
     - miss (pending)
     - clk_core skew 101.7 ps against 100 (128.1 ps derated), from the drain output registers at
       213.5 ps to ``u_chbuf3/lw_credit_reg`` at 315.1 ps; the drain output registers 241.2 ps
       derated against 300 (met); clk_vec0-3 skew 87.1 ps against 80, the partition's own tree
       (85.6 ps at its tree stage, 87.9 ps routed)
   * - flat timing
     - miss (pending)
     - hold at FF in ``func`` -2.2, -1.8, -2.2 and -1.9 ps on clk_vec0 to clk_vec3 (12, 10, 12
       and 11 endpoints), the ``fvN_fail`` inputs into ``u_capture/port_fail``; the top's own
       timing against the partition's view reads +5.0 ps there
   * - hold buffers
     - miss (pending)
     - 9.69% of the top's cells against 8%: cross-domain 4.15%, SRAM 4.40%, scan chain 0.69%,
       same-domain 0.45%; the partition 4.84%

What this build does not give: ``runs/signoff.csv`` still holds the top's figures of release 1.0
and the partition's of ea3b0e2, since the record that the ``--record`` run wrote did not land,
and the committed hand-off views of the top are this build's (commit 5a43d4d) while the flow at
main has the denser grid.

The clean build of 535749b
--------------------------

Commit 535749b puts the top grid's M8 and M9 straps at a 7.2 um pitch in place of 10 um, 39%
more copper on each layer, for the drop above; nothing else changed since 5a43d4d but documents.
A clone of it with an empty build folder runs ``make handoff NUM_THREADS=12`` on the present
machine, to be followed by ``make -j3 signoff`` with ``--record``.

.. list-table:: Partition stages of the clean build (flow's own timing, setup at SS and hold at
   FF, ps), against the first build
   :header-rows: 1

   * - Stage
     - Time
     - First build
     - Result
   * - synthesis to placement
     - 307 s
     - 3 minutes
     -
   * - clock tree
     - 500 s
     - 256 s
     - setup +7.7 ps
   * - global route
     - 736 s
     - 381 s
     - setup +3.0 ps, as in the first build
   * - detailed route
     - 4,962 s
     - 2,463 s
     - 0 violations; setup +29.1 ps, hold -0.3 ps (one ``scan_clk`` endpoint), as in the first
       build
   * - ECO round 1 (every wire laid again)
     - 6,426 s
     - 2,803 s
     - setup +29.0 ps, hold +1.9 ps, as in the first build

Every stage takes about twice as long as on the first build's machine. The partition's hand-off
views, and the checksums of its GDS, netlist and parasitics, equal the ones committed from the
first build. ``signoff run signoff/fbc_channel.toml -j 3 --record`` on this build gave
``SIGNOFF PASS fbc_channel: 27 passed`` (``record`` wrote the same 15 figures that
``runs/signoff.csv`` holds; setup +29.0 ps, hold +1.9 ps, 126,710 um of wire, 2.74 mW).

The top's stages so far: clock tree 734 s (setup +30.1 ps, as in the first build), global route
1,538 s, detailed route 1,948 s, ECO round 1 5,390 s; the second ECO round was running when the
build was stopped. The top has no sign-off, hand-off views or record on this build.
