Run H to sign-off: the top's ECO rounds
=======================================

Run H (commit 35bd64e, ``runs/placement_density.rst``) was routed clean and, extracted, read
clk_core -12.7 ps, the ``cfg_rdata`` reply +40.0 ps and FF hold -8.2 ps. This record takes it
through the flow's ECO stage to the final database, sign-off and the own checks, finds why the
stage did not converge, and takes it on by three more rounds made with the fixes that commits
4fc1d0d and 68451b9 put into the flow. Round 3 ran on six threads and every other
round on eight, on the third pass's partition views.

Rounds 1 and 2: every wire laid again
-------------------------------------

The flow's stage (commit a8c2355) ran two rounds, each routing every signal net again in detail
on its global route. Figures are the rounds' own summaries, measured on parasitics extracted
after the round (SS setup, hold at SS and FF, ps).

.. list-table:: ECO rounds of run H (``build/fbc_top/reports/ecoN_summary.txt``)
   :header-rows: 1

   * - Round
     - Before
     - Repairs
     - After
     - Time
   * - 1, every net
     - setup -12.7, hold -8.2; 11 pins over the library's limits, 8 clock nets with slow pins
     - 323 cells, 8 clock pin buffers, 770 nets with new global routes
     - setup -1.5, hold +23.2 / +1.3; 1 routing violation
     - 4,484 s
   * - 2, every net
     - setup -1.5, hold +1.3
     - 60 cells (41 slew buffers, 19 hold buffers, 1 pin swap); 130 nets
     - setup -5.0, hold +23.1 / -2.9; 0 routing violations
     - 4,421 s
   * - 3, changed nets
     - setup -5.0, hold -22.2 (the shift budgets counted 40 ps early)
     - 74 cells (13 slew buffers, 61 hold buffers); 165 nets
     - setup -16.5, hold +23.2 / +5.0; 0 routing violations
     - 1,993 s
   * - 4, changed nets
     - setup -16.5, hold +5.0
     - 6 cells (5 slew buffers, 1 hold buffer); 18 nets
     - setup -20.2, hold +23.2 / +5.0; 0 routing violations
     - 1,253 s
   * - 5, changed nets, setup by size and threshold only
     - setup -20.2, hold +5.0
     - 16 cells resized (7 up, 9 threshold), 2 pin swaps, 1 hold buffer; 28 nets
     - setup +6.4, hold +23.2 / +5.0; 0 routing violations
     - 1,085 s

Round 2's repairs met +12.5 ps of setup at ``u_merge/wr_b_data[3]`` and +5.0 ps of hold by the
round's own measure, and once routed the setup miss had moved to -5.0 ps on the same path and
a hold miss of -2.9 ps had come up at ``u_logwrite/bank_addr[45]`` into bank 5's address, which
no repair had touched. A whole new detailed route moves every path a little, and sign-off's
report of that database counts 527 hold endpoints within 10 ps of zero at FF and 55 setup
endpoints within 25 ps at SS: each such round mends what it sees and leaves new misses of the
same size elsewhere.

Sign-off after round 2
----------------------

Final database, hand-off views and ``signoff run signoff/fbc_top.toml`` (ten cores) with the
sign-off configuration of commit a8c2355, the top's ``[[rebuilt]]`` entries and the feed points
regenerated from the final DEF, in the run's own sandbox beside the signed-off partition:

``SIGNOFF FAIL fbc_top (not signed off): 28 passed; failed: drc, record; open: slack``

- ``drc`` failed only because nothing failed under the pending row ``fbc_top:drc``: the deck's
  width markers of run E, where the trunk rule's double-width wires jogged, are gone with the
  rule at each layer's own width (commit 738c7aa). The row is removed.
- ``record`` compares with run E's recorded figures.
- ``slack``: setup -4.97 ps at SS in ``func`` (1 of 7,223 endpoints,
  ``u_chbuf3/read_sel[2]_reg`` into ``u_merge/wr_b_data[3]_reg``); hold -2.93 ps at FF in
  ``func`` (``u_logwrite/bank_addr[45]_reg`` into bank 5's ``addr_in[5]``); in ``shift``,
  -11.1, -14.5 and -16.6 ps at SS, TT and FF from ``reg_addr[2]`` into
  ``u_regs/addr_in[2]_reg`` and -14.7 ps at FF from ``rst_core_n`` into ``u_channel3``.
- Every other check passed: clocks, electrical, ir, lvs, routing, crossings, gatesim, equiv,
  rtl, rebuilt among them. Power on the workload at TT: 79.6 mW with the four partitions.

Own checks on the same views: scan shift 20 of 20 chains and four-state pass; utilization 59.2%
of the top's own area and SLVT 4.41% of cells pass. Flat timing misses: setup -5.0 ps (the same
path), hold at FF -2.9 ps (the same path) and -2.6 to -2.9 ps on 44 ``fv*_fail`` inputs into
the partitions' capture registers (the top's sign-off reads +5.1 ps on them through the
partition's timing view), and in ``shift`` -16.6 ps (``reg_addr[2]``) and -20.4 ps
(``rst_core_n`` into ``u_channel3``'s reset synchronizer). The clock tree misses skew:
clk_core 437.8 ps at most against 600 (met), 181.2 ps of skew against 100 (215.9 ps derated);
each clk_vec 267.8 ps and 49.0 ps (met); the drain output registers 287.9 ps derated against the
300 ps budget (met). The hold-buffer report reads 257.23 um2, 8.94% of the top's standard-cell
area against 8% (cross-domain 4.47%, SRAM 3.65%, scan chain 0.57%, other 0.26%).

Why the flow did not see the shift misses
-----------------------------------------

The flow times both modes in one set of constraints, with ``test_mode`` free, and counts the
inputs' shift budgets from the mean ``scan_clk`` arrival there. Sign-off's ``shift`` mode also
starts ``scan_clk`` at the partitions' ``clk_vec`` and ``clk_core`` pins, and its mean comes
earlier: the reference register's clock arrives at 315.5 ps (SS) and 197.5 ps (FF) in sign-off
and at 351.5 ps and 232.6 ps in the flow, 36 and 35 ps apart. So the flow read
``reg_addr[2]`` into ``u_regs`` at +17.8 ps at FF, where sign-off read -16.6 ps. From commit
4fc1d0d the flow counts the inputs' shift minimum from 40 ps before its mean; round 3 then read
that endpoint at -22.2 ps and repaired it with the other 57 that the offset showed.

Rounds 3 to 5: only the changed nets laid again
-----------------------------------------------

Commit 4fc1d0d lets a round remove only the wires of the nets whose pins changed or moved
(``ECO_REROUTE = changed``), with every net routed again should the router stop. The top uses it
after its first round. Round 3 removed 165 nets' wires; the router read 737 violations after its
first pass against about 10,000 in a whole new route, and finished clean in 29 minutes. Hold
then met at both corners, and no untouched endpoint moved.

Setup did not converge in rounds 3 and 4, for another reason: both buffered nets for the flow's
150 ps slew limit, and a new net counts no wire until it is routed (EST-0027; the extracted
parasitics leave no estimate for it, and an estimate cannot be mixed in, EST-0104). Round 3's
buffers on ``u_chbuf3``'s read select, a net of 23 loads, met +11.5 ps by the round's measure
and read -16.5 ps routed; round 4 buffered it again and read -20.2 ps. Commit 68451b9
makes the later rounds repair setup by cell size and threshold voltage alone and buffer for slew
only where a pin is over the library's limits. Round 5 did that: 16 cells resized (7 up, 9 to a faster threshold), two pin swaps and one hold
buffer, 28 nets laid again, and setup read +12.3 ps by its measure and +6.4 ps routed.

Sign-off after round 5
----------------------

The final database of round 5 went through the hand-off, ``signoff run signoff/fbc_top.toml
--record`` (six cores) with the sign-off configuration of commit a8c2355, the top's
``[[rebuilt]]`` entries and the feed points regenerated from its DEF, and with the rows
``fbc_top:slack`` and ``fbc_top:drc`` removed from ``signoff/pending`` (a first run with them
failed only on those rows, since nothing failed under them), and the partition's signed-off run
in the same build folder:

``SIGNOFF PASS fbc_top: 30 passed; not applicable: frozen, antenna, faults, record``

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
     - +6.4
     - +131.3
     - +194.1
     - +23.2
     - +11.9
     - +5.0
   * - ``shift``
     - +1,781.7
     - +1,810.0
     - +1,826.9
     - +23.2
     - +11.9
     - +5.0

From sign-off's reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``)::

  func SS setup  +6.4 ps  u_chbuf3/read_sel[1]_reg -> u_merge/wr_b_data[2]_reg   (clk_core)
                 +12.3    u_chbuf3/head_valid_reg -> u_chbuf1/head_end_reg
  func FF hold   +5.0 ps  u_directory/page_wdata[23]_reg -> u_directory/g_page[1].u_page/u_macro
                 +5.0     u_logwrite/bank_wdata[334]_reg -> u_logmem/g_bank[5].u_bank/u_macro
                 +5.1     fv0_fail[0] -> u_channel0
  shift SS hold  +23.2 ps u_merge/perf_cycles[3]_reg -> u_logwrite/bank_wdata[257]_reg

Clock-pin slew 48.7 ps at TT against 60 (``u_regs/wdata_in[11]_reg``); data slew 266.8 ps at SS
against 320, no capacitance over; the drop 1.96% on VDD and 1.72% on VSS against 2%; DRC
passes on the deck's 101 sampled windows of 504; LVS, routing, crossings, gate-level simulation,
equivalence and the partition's levels pass. Power on the workload at TT: 79.6 mW with the four
partitions (run E: 68.6 mW).

Own checks on the same views (``make``'s own-check targets, each after its negative test):

- scan shift 20 of 20 chains, four-state, utilization (59.2% of the top's own area) and SLVT
  (4.49% of cells) pass;
- flat timing: setup now passes in both modes at every corner, the ``rst_core_n`` path delay
  included, and so does shift hold at ``reg_addr[2]`` and ``rst_core_n``; hold misses at FF only,
  by up to 2.9 ps, on 44 ``fv*_fail`` inputs into the partitions' capture registers, on 8 of
  ``u_channel3``'s ``lw_word`` outputs into ``u_chbuf3`` (-1.3 ps) and on 2 scan inputs into
  ``u_channel3`` in ``shift`` (-1.0 ps), where the partition's timing view reads its pins' hold
  about 8 ps better than its netlist (listed);
- the clock tree, unchanged by the rounds: clk_core 437.8 ps at most (met), 181.2 ps of skew
  (missed, listed), each clk_vec 267.8 ps and 49.0 ps (met), the drain output registers 287.9
  ps derated against 300 (met)::

    PASS  insertion clk_core: 437.8 ps at u_chbuf0/entry_word[25]_reg/CLK (register), limit 600 ps; derated 459.7 ps
    FAIL  skew clk_core: 181.2 ps over 3290 registers and latches in 5 levels, limit 100 ps; derated 215.9 ps
    PASS  drain budget clk_core: derated 287.9 ps, limit 300 ps; nominal 274.2 ps at u_drain/drn_data[5]_reg/CLK, earliest 256.6 ps over 65 drain output registers

- hold buffers: 260.92 um2, 9.05% of the top's standard-cell area against 8% (cross-domain 4.52%,
  SRAM 3.71%, scan chain 0.57%, other 0.26%; listed); the partition's 5.41% passes.

.. figure:: img/fbc_top_final_run_h.png

   Run H's final database after round 5 (the flow's own picture, ``build/fbc_top/reports/final.png``).


Tried and dropped
-----------------

A round that removed the wires of every net touching a cell within 2 um of a new, resized or
moved cell (5,141 nets for round 2's 67 cells, four threads) read 9,926 violations after the
router's first pass and took as long as removing every wire (1 h 25 min of CPU against 1 h 21
min); it was stopped. The nets near a few dozen cells include the resets and scan enables,
which span the die.

Known weaknesses
----------------

- The fallback of a changed-nets round (every net routed again after the router stops) has not
  been exercised: no round here stopped.
- Rounds 3 to 5 were made on run H's round-2 wires with the later flow, so run H's final
  database is not what the flow of one commit builds from a clean checkout. The fresh-clone
  run of that flow (commit d7bb949, ``fresh_clone_run.rst``) missed setup by 64.3 ps.
- The hold of the ``fv*_fail`` inputs reads about 8 ps better through the partition's timing view
  than in flat timing, so flat timing misses where the top's sign-off passes by 5 ps. The cause:
  ``write_timing_model`` leaves the constraints' 5% early and late derates out of the view. The
  partition's FF view written with them and again after ``unset_timing_derate`` is the same to
  the digit (``fv_fail[0]`` hold 82.53 ps against ``clk_vec``, ``lw_fails[5]`` clock to output
  163.44 ps at the smallest load), where flat timing derates the partition's own clock insertion
  late and its data early. The top's flow and sign-off then see about 5% of the partition's
  internal clock and data path less hold pessimism than flat timing does.
