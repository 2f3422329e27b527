# Siracusa-FBC

Siracusa-FBC is the scan fail-bit compressor of a tester scan-card ASIC. Four channel partitions
(`fbc_channel`, hardened once and placed four times as `u_channel0` to `u_channel3`) take one
64-bit fail vector per vector clock, encode each window of eight vectors as a sparse
hierarchical bitmap and pack it into 64-bit log words. The top (`fbc_top`) merges the four
channels in pattern order into eight banked 256x64 SRAMs at up to two words per core cycle,
keeps a ping-pong pattern directory in two 256x32 SRAMs and drains the log on a 64-bit
valid/ready port. It is built in ASAP7 with clk_core at 1.25 GHz, clk_vec0-3 at 1.0 GHz and
clk_ctl at 100 MHz, in the modes `func` and `shift`.

![Top level, run H final database](runs/img/fbc_top_final_run_h.png)

## Targets and results

The partition's figures come from the third pass (`runs/third_pass.rst`): the second pass's routed
partition through the routed ECO stage, then the final database, GDS, hand-off views and
`signoff`, with the scripts of commit 60b6fd2 (sign-off and own checks at commit 3cb9c1c); its
sign-off was repeated at commit 946fc37 on the same database with the committed hand-off views
(`SIGNOFF PASS fbc_channel`, 29 passed, `rebuilt` among them). The top's figures come from run H
(`runs/top_eco_rounds.rst`): placed, given its clock tree and routed with the flow of commit
35bd64e on the third pass's partition views, taken through the two ECO rounds of that flow and
three more rounds made on its wires with the flow of commits 4fc1d0d and 68451b9, then the final
database, hand-off views and `signoff run signoff/fbc_top.toml --record` (the sign-off
configuration of commit a8c2355 with the top's `[[rebuilt]]` entries and the feed points of its
DEF, and the pending rows of commit 24c790b), and the own checks on its final views. Run H was not
made from a fresh clone, and no one commit's flow builds it; a fresh-clone `make signoff` of
commit 68451b9 was started and has not finished (Status below).

| Target (specification) | Partition `fbc_channel` (third pass) | Top `fbc_top` (run H) | Run |
|---|---|---|---|
| Sustained sparse workload: 1 vector per clk_vec per channel | `sparse_vector_rate` 1.0 | same bench | bench `+test=workload` |
| Dense workload: 2 log words per core cycle | `dense_word_rate` 2.0 | same bench | bench `+test=workload` |
| About 24,000 and 16,000 cells | 22,694 synthesized (`FIFO_DEPTH` 32) | 15,813 synthesized, besides SRAMs and partitions | sign-off `size` |
| Starting utilization 52% and 54% | 52.5%, core 59.616 x 121.230 um (59.5% routed) | 54% of the top's own area at the start, 59.2% routed | floorplan reports, own utilization check |
| Top about 2:1, channels at most 12 um | | 1.57:1, die 272.160 x 173.880 um (missed); channels 6.048 um | floorplan report |
| Setup and hold, both modes, SS, TT and FF | setup +67.4 ps (SS), +169.5 ps (TT), +198.3 ps (FF); hold +18.2 ps (SS), +10.4 ps (TT), +4.2 ps (FF) | setup +6.4 ps (SS), +131.3 ps (TT), +194.1 ps (FF) in `func`, +1,781.7 ps and more in `shift`; hold +23.2 ps (SS), +11.9 ps (TT), +5.0 ps (FF) in both modes (met) | sign-off `slack` |
| Flat timing across the hierarchy | | setup met in both modes at every corner; hold at FF misses by up to 2.9 ps on 54 endpoints where partition pins meet top logic (`fv*_fail` into the capture registers, `lw_word` into `u_chbuf3`, two scan inputs), which the partition's timing view reads about 8 ps better (missed) | own flat timing |
| clk_vec insertion at most 350 ps, skew at most 80 ps | 216.2 to 266.3 ps, 50.1 ps | flat: 267.8 ps, 49.0 ps | own clock-tree report (nominal, SS) |
| clk_core insertion at most 600 ps to every sink, skew at most 100 ps across the hierarchy | partition share 158.9 to 178.2 ps | flat: 437.8 ps (met), 181.2 ps of skew from the drain output registers at 256.6 ps to the outer channel buffers' registers (missed; run E 425.6 ps and 176.4 ps, second pass 673.2 ps and 179.4 ps); drain output registers 287.9 ps derated against 300 (met) | own clock-tree report (nominal, SS) |
| Hold buffers under 8% of standard-cell area | 5.41% | 9.05%: cross-domain 4.52%, SRAM 3.71%, scan chain 0.57%, other 0.26% (missed; run E 8.42%, second pass 7.29%) | own hold-buffer report |
| SLVT at most 35% of cells | 2.45% | 4.49% | own SLVT report |
| Static IR drop at most 3% per rail (shared between levels) | 0.104% VDD, 0.122% VSS against 1% | fed under the 28 bumps' 20 um pads: 1.96% VDD, 1.72% VSS against 2% (met) | sign-off `ir` |
| DRC, LVS, routing, antennas | pass (no antenna rules in the kit) | DRC (101 sampled windows of 504), LVS and routing pass, 0 router violations | sign-off runs |
| Clock-pin slew at most 60 ps (TT), data slew at most 320 ps | 33.6 ps; 127.3 ps | 48.7 ps; 266.8 ps (met) | sign-off `clocks`, `electrical` |
| Scan shift through every chain | 4 of 4 chains | 20 of 20 chains | own scan-shift simulation |
| No control output unknown after reset (four-state) | | pass, 38 controls | own four-state simulation |
| Mutants and coverage (90% of lines and branches) | 29 of 30, 20 of 20; 99.6% lines, 99.4% branches | 29 of 30, 20 of 20; 99.5%, 98.6% | sign-off runs |

Sign-off verdicts: `SIGNOFF PASS fbc_channel` (commit 31be7b8; 28 passed; repeated on the same
database with the committed hand-off views at commit 946fc37: 29 passed, `rebuilt` among them)
and, for run H after its fifth ECO round, `SIGNOFF PASS fbc_top: 30 passed; not applicable:
frozen, antenna, faults, record` (recorded in `runs/signoff.csv`), with the partition's run in
the same build folder. Power on the workload at TT is 2.745 mW for a partition (third pass) and
79.6 mW for the top with its four partitions (run H; run E 68.6 mW).

## Status

Closed:

- The specification, interface and review documents, the integration notes, the reference model
  and its cases, the full RTL of both levels and the self-checking bench (twelve top runs and a
  partition bench of five, all passing).
- RTL freeze at commit a81fe2d (`runs/rtl_freeze.rst`), with one change since, for a failing
  test: the merge's read data register lost its reset, so that a core reset meeting a register
  read no longer returns a cleared word (commit b6c9637, `runs/mutants.rst`). Coverage and
  mutants run in CI with the bench, and so do the channel FIFO handshake's bounded proof and
  randomized simulation (`make fifo`, `runs/fifo_reset.rst`).
- Both levels rebuilt from a clean checkout to GDS, with hand-off views, and run through
  `signoff` and every own check by `make -j3 signoff` (`runs/second_pass.rst`).
- The routed ECO stage at both levels (`flow/eco.tcl`, `runs/eco_stage.rst`).
- The partition is signed off: `SIGNOFF PASS fbc_channel` after its ECO stage
  (`runs/third_pass.rst`), repeated at commit 31be7b8 with the new partition checks (28 passed).
- Hand-off SDCs for each level, mode and corner with the port budgets as plain figures, read back
  in a plain timer with the same port slacks (`make handoff`, `scripts/handoff_sdc.tcl`), and
  the hold-buffer report by class (`make hold-report`).
- The top is signed off on run H's final database: `SIGNOFF PASS fbc_top`, 30 passed, with setup
  and hold met in both modes at SS, TT and FF, DRC clean where run E had twelve width markers,
  and the drop within its 2% share (`runs/top_eco_rounds.rst`).
- Four-state and scan shift pass at both levels (the top on run H's final netlists, after their
  negative tests); utilization and SLVT share pass at both levels, and the top's clock-domain
  crossings pass (run H).
- The partition's hand-off views are committed in `handoff/` (`make handoff-commit`), and its
  sign-off holds them to the rebuilt ones. A fresh-clone rebuild of the partition (commit
  68451b9) gave the same GDS, netlist, abstract, Liberty views, SDCs and hold report; its SPEF
  differed only in the extractor's time stamp, which the hand-off copy now leaves out (commit
  67758af).
- On run H's wires the top's ECO rounds converged once the rounds after the first laid only the
  changed nets again and repaired setup without new nets, and the flow counted the shift
  budgets' input hold from the shift mode's earlier mean (commits 4fc1d0d and 68451b9,
  specification section Timing repair); a run of that flow from routing is still to show it.

Open:

- No fresh-clone `make signoff` of the current flow has finished: run H was routed with the flow
  of commit 35bd64e and finished with the ECO rounds of commits 4fc1d0d and 68451b9 on its own
  wires, so no one commit's flow builds it. A fresh-clone run of commit 68451b9 (eight threads)
  was started; the partition alone takes about two hours and the top about four to five. No
  release run and no committed hand-off views of the top yet; those come from that run.
- clk_core across the hierarchy: 181.2 ps of skew against 100 in run H (run E 176.4 ps, second
  pass 179.4 ps); insertion 437.8 ps against 600 is met. The early end is the drain output
  registers (256.6 ps), which the drain port's budget holds early, the late end the outer channel
  buffers' registers. Four structures have been tried (`runs/clock_structure.rst`).
- Hold buffers at the top: 9.05% against 8% in run H (cross-domain 4.52%, SRAM 3.71%); the
  shift budgets' offset added 61 delay cells in its third round.
- Flat timing: setup passes everywhere; hold at FF misses by up to 2.9 ps on 54 endpoints where
  the partition's pins meet top logic, which the partition's timing view reads about 8 ps better
  than its netlist: `write_timing_model` leaves the constraints' 5% derates out of the view.
- The locked macro power is added on top of the SRAMs' own Liberty power, so the band counts
  62 mW where the requirements assume 27 mW (`signoff/pending`, locked_macro_power).
- The top is 1.57:1, not about 2:1 (the specification's Floorplan section gives the arithmetic),
  and the locked cell limits are twice the requirements' estimates (`signoff/pending`).

Known weaknesses:

- The partition's ECO rounds route the whole level again in detail (43 minutes for the
  partition): with the other wires kept, the router stopped on pins whose access the kept wires
  blocked (`runs/eco_stage.rst`). The top's later rounds keep the other wires and fall back to a
  whole new route should the router stop; that fallback has not been exercised.
- A round that lays only the changed nets again still takes 15 to 30 minutes at the top, since
  the router passes over the whole die in every iteration.
- The FIFO handshake's proof is bounded (100 steps, about one flush round after power-up) and
  covers safety only; liveness rests on the randomized simulation. The FIFO park mutant is killed
  by the partition's bench but survives in the top's draw (`runs/mutants.rst`).
- The flow's first global route of the top needs 39 to 87 congestion iterations and twice the
  M7 demand of the later ones, where a route of the same database with the functional
  constraints alone needed 18 to 20; the cause is not found.
- The estimate on global routes does not see the trunk rule's width, so it reads the clock
  trunk about twice as resistive as drawn: run E's partition pins read 224 to 246 ps there and
  165 ps extracted.
- The trunk rule's double width breaks M5's rectangles-only rule and M6's and M7's width rule, so
  its wires take each layer's own width ahead of detailed routing (`flow/fbc_top_route_rules.tcl`);
  the tree stage and global routing still count them at double width.
- Detailed routing at the top spends most of its time at bank 4's pin edge: in the second pass,
  and in run H, whose route held there at 36 violations until the router's stubborn-tiles pass.
  The cause is not yet understood.
- Arming assumes the tester sends no pattern start between the CONTROL write and its
  acknowledge; the hardware cannot detect a channel that starts one pattern apart.
- `drn_ready` is timed from the mean clock arrival, like every input, and not against the die pin
  as the drain outputs are (review finding C3, integration notes).
- The bench holds a cap tag's suppressed word count only to a lower bound, and its fail sum
  exactly only when no channel of the pattern overflowed.

## Die and partition outlines at freeze

The floorplan stage derives the outlines from the utilization targets (specification, Floorplan),
and these are the outlines of the second pass:

| Level | Die | Core | Start |
|---|---|---|---|
| `fbc_channel` | 61.776 x 123.390 um | 59.616 x 121.230 um | 52.5% of the core (cells, taps) |
| `fbc_top` | 272.160 x 173.880 um (1.57:1) | 270.000 x 171.720 um | 54.2% of the top's own area |

The locked limits hold the dies to 7,700 um2 (partition, 7,639 um2 drawn) and 47,800 um2 (top,
47,323 um2 drawn), the outlines at freeze with 1% for grid steps.

## Building and testing

The project needs the tools of an ASAP7 open-source flow on the PATH: Yosys (with `read_slang`),
OpenROAD, Verilator, Icarus Verilog, SymbiYosys with Z3, and KLayout, the OpenROAD flow
scripts' ASAP7 platform in `$FLOW_HOME/platforms/asap7`, Python 3 with pytest, and `signoff`,
the sign-off command that judges every level (`signoff help`). Only `SIGNOFF PASS` from
`signoff` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, bench, coverage and mutants at both levels, the FIFO handshake's proof and simulation, the partition flow through global placement, both levels through placement, `signoff --early` on both placed databases, and the floorplan and scan checks with their negative tests |
| `make model` | regenerates the bench cases in `tests/cases/` from the reference model |
| `make test-model` | the model's own tests |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make fifo` | the channel FIFO handshake's bounded proof and randomized simulation, each after its negative test |
| `make channel`, `make top` | the physical flow through detailed placement, into `build/` |
| `make final` | both levels to GDS through the routed ECO stage, the partition with its hand-off views first, then the top with them (hours) |
| `make handoff` | the hand-off views in `build/handoff/`: GDS, netlists, SPEF, the SDC of each mode and corner with plain port delays (read back in a plain timer first), the hold-buffer report, and the partition's LEF and Liberty (SS, TT, FF) |
| `make handoff-commit` | copies each level's text views and checksums from `build/handoff/` to `handoff/`, which sign-off's `rebuilt` check compares with the built ones |
| `make clock-breakdown` | the top's clk_core network stage by stage from a stage's database (`BREAKDOWN_STAGE`, routed by default) |
| `make -j3 signoff` | `signoff` on the partition, then on the top with its bump feed points regenerated from the routed DEF (`make power-sources`), and the own checks (scan shift, four-state, flat timing, clock tree, utilization, SLVT share, hold buffers), each after its negative test; the partition's run goes on while the top is built |

`build/` is a scratch folder; every result in it is rebuilt by `make` from the committed files.
A stage reruns only when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the self-checking top-level testbench |
| `tests/fifo/` | the channel FIFO handshake's proof, unit testbench and damaged copies |
| `model/` | the Python reference model and the case generator |
| `tests/cases/` | generated bench cases (see `tests/cases/README.md`) |
| `constraints/` | SDC by level and mode: `func`, `shift` and the flow's `impl` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their make rules |
| `scripts/` | the project's own checks (floorplan, scan chains, simulations, flat timing, targets) |
| `designs/`, `signoff/` | design descriptions and sign-off configurations per level |
| `doc/` | specification, interface and design review |
| `runs/` | run table and records, with layout pictures |
| `handoff/` | the committed hand-off text views of each level (generated, see `handoff/README.rst`) |
