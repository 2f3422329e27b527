Routed ECO stage
================

The second pass (``runs/second_pass.rst``) left misses that detailed routing made after global
routing had met them: the partition's hold fell from +5.0 ps (the repair margin) to -2.7 ps at FF,
and at the top hold, slew, clock-pin slew and the ``cfg_rdata`` reply crossing moved by 20 to
50 ps. The ECO stage (``flow/eco.tcl``, between detailed routing and the final database) repairs
them on the parasitics extracted from the routed wires. This record gives the attempts that
shaped it, each run on a copy of the second pass's routed databases with the scripts of its
time, and what each showed.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Level
     - What happened
     - Change that followed
   * - Extract in the ECO session, repair, route the changed nets again with every other wire
       kept and every net's global route kept
     - partition
     - The repair found the four hold misses (-2.7 ps) and 137 endpoints under the 5 ps margin and
       added 135 HB1xp67 and 3 slew buffers. The detailed router's first pass reported 312,774
       violations at 30%.
     - Extraction drops the router's patches from the database (the route stage already saves
       its database ahead of extraction for that reason), so the round now starts from the
       parasitics extracted after its input was saved and extracts its own only after it has
       written its database.
   * - Same, reading the saved parasitics; the global routes of the nets that keep their wires
       removed, so that only the 275 changed nets are routed
     - partition
     - Stopped about four minutes into detailed routing with DRT-1231 (``Pin
       u_fifo/g_entry[17].entry[33]_reg/SE does not have access point``), a net that no repair
       had touched.
     - The nets of every cell within 1 um of a new or changed cell were routed again as well.
   * - Same, with 4,486 neighbouring nets of 2,603 cells routed again
     - partition
     - Violations rose from 7,863 after the first pass to 16,282 after the second: the router
       could not move the kept wires that had lost their global routes. Stopped.
     - Every net keeps its global route.
   * - Same, every net keeping its global route
     - partition
     - The router took every net up again, like a first route (7,471 violations after the first
       pass, 1,132 after the second), and stopped with DRT-1231 in the third pass, 25 minutes
       in (``u_fifo/g_entry[17].entry[59]_reg/SI``), a FIFO storage flop beside a new cell whose
       access points the kept wires blocked.
     - Every signal net loses its wire and is routed again on its global route, so that pin
       access is that of a first route.
   * - Repair on the routed top (first version of the stage, stopped in detailed routing)
     - top
     - Before repair: setup -76.7 ps at SS, hold -24.4 ps, 308 pins over the flow's 150 ps slew
       rule, six clock pins over 70 ps at SS on two leaf nets (130 to 230 ps; the SRAM clock pins
       read 63 to 66 ps there and pass the 60 ps rule at TT). Slew repair added 158 buffers and
       resized 39 cells, after which setup repair saw one endpoint (-23.8 ps, mended by a VT
       swap); hold repair added 259 HB1xp67; 2 clock-pin buffers.
     - The clock-pin limit at the slow corner is 70 ps. New nets carry no parasitics until they
       are routed, so the round's own estimate after repair is optimistic; the second round
       repairs again on the first round's extracted wires.

A larger hold margin in place of the ECO was tried on the partition as well: with
``HOLD_MARGIN_PS`` 15 the tree stage added 6,880 hold buffers (3,328 at 5 ps) and global routing
3,658 more RVT cells than the second pass (214 um2), which would take the partition's hold-buffer
share from 5.24% to about 9.8% against 8%, and clk_vec setup at global routing fell from +71 to
+22 ps. That run was stopped in detailed routing.

The stage as built
------------------

Each of two rounds reads the routed database and its extracted parasitics and measures setup,
hold, slew and capacitance against the library's limits, and the clock-pin slew. It passes the
database on unchanged when nothing misses: the partition's first round left FF hold at +4.2 ps,
under the 5 ps repair margin, and a rule that repaired up to the margin would have routed the
whole partition again for slack already met. Otherwise it restores the global routes, gives each slow clock pin a
``BUFx4`` beside it, repairs slew and capacitance, setup (top only, to 10 ps) and hold (HB1xp67,
to 5 ps), legalizes the new and resized cells with all others locked, routes the changed nets
globally, removes every signal wire and routes the whole level in detail on its global routes.
A repairing round therefore costs about one detailed route.
