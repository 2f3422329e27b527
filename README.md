# Siracusa-FBC

Siracusa-FBC is the scan fail-bit compressor of a tester scan-card ASIC. Four channel partitions
(`fbc_channel`, hardened once and placed four times as `u_channel0` to `u_channel3`) take one
64-bit fail vector per vector clock, encode each window of eight vectors as a sparse
hierarchical bitmap and pack it into 64-bit log words. The top (`fbc_top`) merges the four
channels in pattern order into eight banked 256x64 SRAMs at up to two words per core cycle,
keeps a ping-pong pattern directory in two 256x32 SRAMs and drains the log on a 64-bit
valid/ready port. It is built in ASAP7 with clk_core at 1.25 GHz, clk_vec0-3 at 1.0 GHz and
clk_ctl at 100 MHz, in the modes `func` and `shift`.

![Top level, final database of the fresh-clone run of commit dbc01ea](runs/img/fbc_top_final_fresh_dbc01ea.png)

## Targets and results

Figures come from the fresh-clone run of commit dbc01ea (`runs/fresh_clone_release.rst`): a
clone of main with an empty build folder, taken through `make -j2 signoff` on eight threads.
The clone was made at commit 7e37e8b and brought to dbc01ea once the partition's hand-off views
were built, before any stage of the top ran; the two commits differ only in the top's
global-route stage, so the content stamps kept the partition's stages. `signoff` passes both
levels on it: `SIGNOFF PASS fbc_channel` and `SIGNOFF PASS fbc_top`.

| Target (specification) | Partition `fbc_channel` | Top `fbc_top` | Run |
|---|---|---|---|
| Sustained sparse workload: 1 vector per clk_vec per channel | `sparse_vector_rate` 1.0 on back-to-back patterns of 140 to 260 vectors on all four channels, about 12% of vectors failing on one or two pins | same bench | bench `+test=workload` |
| Dense workload: 2 log words per core cycle | `dense_word_rate` 2.0 | same bench | bench `+test=workload` |
| About 24,000 and 16,000 cells | 22,694 synthesized (`FIFO_DEPTH` 32) | 15,813 synthesized, besides SRAMs and partitions | sign-off `size` |
| Starting utilization 52% and 54% | 52.5%, core 59.616 x 121.230 um (59.5% routed) | 54% of the top's own area at the start, 60.0% routed | floorplan reports, own utilization check |
| Top about 2:1, channels at most 12 um | | 1.57:1, die 272.160 x 173.880 um (missed); channels 6.048 um | floorplan report |
| Setup and hold, both modes, SS, TT and FF | setup +67.4 ps (SS), +169.5 ps (TT), +198.3 ps (FF); hold +18.2 ps (SS), +10.4 ps (TT), +4.2 ps (FF) | `func` setup +0.3 ps (SS), +135.7 ps (TT), +202.5 ps (FF); `shift` setup +1,707.5 ps and more; hold +21.7 ps (SS), +10.7 ps (TT), +4.2 ps (FF) in both modes | sign-off `slack` |
| Flat timing across the hierarchy | | setup met; hold at FF in `func` -0.7 ps on 4 endpoints at the partitions' `lw_word` outputs (missed); every other mode, corner and clock met | own flat timing |
| clk_vec insertion at most 350 ps, skew at most 80 ps | 216.2 to 266.3 ps, 50.1 ps | flat: 267.9 ps, 49.0 ps | own clock-tree report (nominal, SS) |
| clk_core insertion at most 600 ps to every sink, skew at most 100 ps across the hierarchy | partition share 158.9 to 178.2 ps | flat: 401.1 ps (met), 146.2 ps of skew from the drain output registers at 254.9 ps to the top's registers (missed); drain output registers 285.3 ps derated against 300 (met) | own clock-tree report (nominal, SS) |
| Hold buffers under 8% of standard-cell area | 5.41% | 9.25%: cross-domain 4.47%, SRAM 3.56%, scan chain 0.60%, same-domain 0.61% (missed) | hold-buffer report (`handoff/*/*_hold_buffers.rst`) |
| SLVT at most 35% of cells | 2.45% | 5.35% | own SLVT report |
| Static IR drop at most 3% per rail (shared between levels) | 0.104% VDD, 0.122% VSS against 1% | fed under the 28 bumps' 20 um pads: 1.97% VDD, 1.66% VSS against 2% (met) | sign-off `ir` |
| DRC, LVS, routing, antennas | pass (no antenna rules in the kit) | DRC, LVS and routing pass, 0 router violations | sign-off runs |
| Clock-pin slew at most 60 ps (TT), data slew at most 320 ps | 33.6 ps; 127.3 ps | 59.7 ps; 191.2 ps | sign-off `clocks`, `electrical` |
| Scan shift through every chain | 4 of 4 chains | 20 of 20 chains | own scan-shift simulation |
| No control output unknown after reset (four-state) | | pass, 38 controls | own four-state simulation |
| Mutants and coverage (90% of lines and branches) | 29 of 30, 20 of 20; 99.6% lines, 99.4% branches | 29 of 30, 20 of 20; 99.5%, 98.6% | sign-off runs |

Sign-off verdicts of the fresh-clone run: `SIGNOFF PASS fbc_channel: 29 passed` (`rebuilt` and
`record` among them), and the same with `--release`. The top's run by `make signoff` passed
every check but `record`, since `runs/signoff.csv` still held the figures of the earlier
fresh-clone run; on the same build, with the top's hand-off views committed (commit 7f82772),
`signoff run signoff/fbc_top.toml --record` gave `SIGNOFF PASS fbc_top: 30 passed` (`rebuilt`
among them) and wrote `runs/signoff.csv`. Power on the workload at TT: 2.77 mW for a partition, 79.7 mW for the top with its four
partitions.

## Release 1.0

Release 1.0 is the design and flow of commit dbc01ea, with the hand-off views that its
fresh-clone build produced (committed at 7f82772) and the figures recorded from that build
(`runs/signoff.csv`, commit e993c83). Commits up to 4a4494c change documents and run records
only; later ones change the flow for release 1.1 (below), so a build of main no longer gives the
release 1.0 views that `handoff/` still holds.
`signoff run --release` passes at both levels on that build: `SIGNOFF PASS fbc_channel: 29
passed` and `SIGNOFF PASS fbc_top: 31 passed` (`runs/fresh_clone_release.rst`). Integration
takes delivery of `handoff/` (abstract, Liberty views and SDCs of the partition, SDCs of the top,
each level's hold-buffer report and the checksums of the GDS, netlists and parasitics, which
`make handoff` rebuilds) and of the notes in `doc/integration.rst`.

Open items of the release, each in `signoff/pending` with its figures: clk_core skew across the
hierarchy (146.2 ps against 100), the top's hold-buffer share (9.25% against 8%), flat hold at
the partitions' outputs (-0.7 ps at FF), the top's aspect (1.57:1 against about 2:1), the locked
cell limits and macro power that differ from the requirements' estimates; and the FIFO park
mutant that the top's bench does not kill.

## Release 1.1, in progress

Release 1.1 is to give the same top from the same commit on any machine, clk_core skew within
100 ps and the top's hold buffers under 8%, each fixed at its cause. It is not built yet: no
fresh-clone build, sign-off or hand-off of it exists, and the figures below come from single
stages run on copies of a build, named with each.

- Reproducible top. The top's clock-tree stage differed between runs on one database because
  `optimize_mirroring` visits nets in an order that follows their memory addresses
  (`runs/determinism.rst`: four runs, three different databases, with and without address
  randomization). It is no longer called anywhere. Two placements and two tree stages run since
  on one input gave identical databases. `make checksums` lists each stage's database checksum
  for comparing two builds. Global routing now routes from scratch once and lays only the
  changed nets in every later round: a second route from scratch after the first repairs grew
  by 14% on the new tree. The two-build comparison of a whole top build has not been run.
- clk_core window. The specification's Clock trees section plans every sink group in one window
  of 250 to 350 ps with 10 ps spare at each end, the drain output registers at 260 to 275 ps, and
  `make clock-window` measures each group against its row. The partition's clk_core tree is built
  by its own script: 103 registers within 13.5 ps at the tree stage and 15.4 ps on global routes,
  121 to 137 ps from the pin, against 30.6 and 33.1 ps before (`runs/partition_clock_tree.rst`).
  The top's tree stage builds every register group's tree itself, feeds the outer groups through
  copies of the core mux, and balances each group to the latest group's mean. With the new
  partition's final views, two top runs of the tree stage and global routing, routed in detail
  and read on extracted parasitics (`runs/top_clock_window.rst`, runs I and J), gave 82.4 ps of
  skew with the drain output registers at 304.8 ps derated (over their 300 ps), and 130.7 ps with
  them at 271.1 ps. The runs differ only in the drain tap's delay, yet their routes from scratch
  differ by 35,000 um, and the gated nets along the band and the trunk nets through the east
  partition channel, where the first route overflows, came 20 to 50 ps later in one than in the
  other. The release aims the drain registers at 262 ps at the tree stage, and the balance takes
  each group's own measured step (commit 970955d).
- Hold buffers. The hold-buffer report splits each class by mode, by launching and capturing clock
  and by the scan_clk arrival at the launching and capturing groups, and its survey now reads the
  level's extracted parasitics (it read every wire as ideal before). Shift mode is balanced on the
  scan side of the muxes at both levels. Routed, before the ECO stage, runs I and J took 10.00%
  and 7.77% of the top's cells; in run I, 4.06% are shift-mode fixes into the SRAMs, whose clock
  there came 84 ps after the launching registers on the fixed paths. The west SRAMs read up to
  28 ps after their input registers, against the 20 ps lead planned.
- The review of the window and the shift balance gave findings W1 to W6 (`doc/design_review.rst`).
  W1, input hold against the clock edge at the die pin, is open.
- Margins. The top's leaves are BUFx8 or stronger, repairs on global routes aim at 50 ps of setup
  and the ECO at 20 ps. The partition's timing view is written with identical arcs with and
  without the constraints' derates (checked on the partition's global-route database), so the top
  applies its own derates to them; the cause of the flat-hold miss at the partitions' outputs is
  not yet found.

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
- `make signoff` from a clean checkout builds both levels to GDS, with hand-off views, and runs
  `signoff` and every own check (`runs/fresh_clone_release.rst`).
- `signoff` passes both levels on the fresh clone of commit dbc01ea: `SIGNOFF PASS fbc_channel`
  and `SIGNOFF PASS fbc_top`. Each level's rebuilt hand-off views equal the committed ones
  (`handoff/`, sign-off's `rebuilt`): the partition's abstract, Liberty views, SDCs and hold
  report, the top's SDCs and hold report, and the checksums of both levels' GDS, netlists and
  parasitics.
- The top's global-route stage routes from scratch twice and then lays only the nets that two
  more rounds of repair change, with the clock cells held in place, and ends with a setup repair
  by threshold voltage (commits b7038c0 and dbc01ea, `runs/top_global_route_rounds.rst`). The
  fresh clone's first extracted timing met setup (+9.7 ps), where the run of commit d7bb949 read
  -160.7 ps, and one ECO round met setup and hold.
- Hand-off SDCs for each level, mode and corner with the port budgets as plain figures, read back
  in a plain timer with the same port slacks (`make handoff`, `scripts/handoff_sdc.tcl`), and
  the hold-buffer report by class (`make hold-report`).
- Four-state and scan shift pass at both levels, utilization and SLVT share pass at both levels,
  and the top's clock-domain crossings pass (fresh clone).

Open:

- Release 1.0 is not signed off. On its build the project's own checks miss the clk_core skew,
  flat hold and the top's hold-buffer share, and its clean rebuild ended `SIGNOFF FAIL fbc_top`
  (each with its figures below).
- Release 1.0 does not rebuild the same. A clean rebuild of commit 4a4494c on another machine
  (empty build folder, `make -j2 signoff NUM_THREADS=8`, 285 minutes; `runs/rebuild_4a4494c.rst`)
  gave `SIGNOFF PASS fbc_channel: 29 passed`, with the partition's views equal to the committed
  ones, and `SIGNOFF FAIL fbc_top: 29 passed; failed: rebuilt, record`: all eight of the top's
  views differ from `handoff/fbc_top/`, and the wire length is 275,160 um against 287,525 um
  recorded. Its slack passes (setup +5.9 ps, hold +1.8 ps), but its own checks move: clk_core
  skew 173.3 ps (release build 146.2), the drain output registers 306.9 ps derated against their
  300 ps budget (fails; 285.3 in the release build), hold buffers 9.73% (9.25%), flat hold
  -2.7 ps on 23 endpoints (-0.7 ps on 4), the SRAM clock pins' mean 34.4 ps after their
  registers' mean. Scan shift, four-state, utilization (59.7%) and SLVT (4.44%) pass. A third
  clean build of 4a4494c, on the machine of the release 1.1 work, stopped in the top's
  global-route stage: its last setup repair, meant to swap threshold voltages only, inserted 22
  buffers whose overlaps failed legalization (DPL-0033). The repair now swaps threshold voltages
  and nothing else.
- Release 1.1 is not built: no fresh-clone build of main, no two-build checksum comparison of a
  whole top build, no sign-off or hand-off of the new flow. The hold-report breakdown by mode,
  clock pair and scan_clk arrival was not taken on the release layout, whose database no longer
  exists, and the third build above stopped before a final layout.
- On global routes the new top tree's window reads 139 to 144 ps (`runs/top_clock_window.rst`):
  the estimate there takes the trunk rule's wires at single width, which puts the groups behind
  the trunk 20 to 50 ps late, one gate copy's net on the clock layers (M5 and above) took 98 ps
  from its clock pin to its leaves against 50 ps at the tree stage, and its setup ended at
  +20.0 ps against the 50 ps aimed for.
- clk_core across the hierarchy: 146.2 ps of skew against 100 (fresh clone of d7bb949 144.6 ps,
  run H 181.2 ps, run E 176.4 ps, second pass 179.4 ps); insertion 401.1 ps against 600 is met.
  The early end is the drain output registers, which the drain port's budget holds early. Four
  structures have been tried (`runs/clock_structure.rst`, `signoff/pending` clock_tree).
- Hold buffers at the top: 9.25% against 8% (fresh clone of d7bb949 9.36%, run H 9.05%, run E
  8.42%; `signoff/pending` hold_buffers).
- Flat timing: hold at FF in `func` misses by 0.7 ps on 4 endpoints from the partitions'
  `lw_word` outputs into `u_chbuf0`. The partition's timing view, which the top is built
  against, is written by `write_timing_model` without the constraints' 5% derates and reads those
  outputs later than the netlist (run H -2.9 ps, `signoff/pending` flat_timing).
- The locked macro power is added on top of the SRAMs' own Liberty power, so the band counts
  62 mW where the requirements assume 27 mW (`signoff/pending`, locked_macro_power).
- The top is 1.57:1, not about 2:1 (the specification's Floorplan section gives the arithmetic),
  and the locked cell limits are twice the requirements' estimates (`signoff/pending`).
- The FIFO park mutant survives in the top's draw; it is killed by the partition's bench, and no
  test of the top's bench kills it yet (`runs/mutants.rst`).

Known weaknesses:

- The top's flow is not reproducible from the clock-tree stage on. The clean rebuild of commit
  4a4494c on another machine ended that stage at 198,461.8 um of detailed-placement HPWL, as the
  build of commit d7bb949 did, where the release build read 198,461.7 um; from there its global
  routes took another course and the clock arrivals moved by 20 to 45 ps
  (`runs/rebuild_4a4494c.rst`). A signed-off top therefore does not follow from its commit.
- A route from scratch still depends on small differences in its input: the top's clock-tree
  stage gave two databases from the same inputs and thread count whose legalized wire length
  differed by 0.1 um (commit dbc01ea against d7bb949), and the first global routes on them
  measured 298,578 and 336,192 um. The later rounds repair on the routes that detailed routing
  follows, so both ended global routing with setup met by the stage's estimate
  (`runs/top_global_route_rounds.rst`).
- The partition's ECO rounds route the whole level again in detail (43 minutes for the
  partition): with the other wires kept, the router stopped on pins whose access the kept wires
  blocked (`runs/eco_stage.rst`). The top's later rounds keep the other wires and fall back to a
  whole new route should the router stop; that fallback has not been exercised.
- A round that lays only the changed nets again still takes 15 to 42 minutes at the top, since
  the router passes over the whole die in every iteration, and it judges its slew buffers without
  wire on their new nets.
- On extracted parasitics the ECO rounds' setup repair cannot buffer the nets that need it
  (RSZ-0075), and it judges a pin swap on the wire's old ends: a fifth round tried on a copy of
  the fresh-clone build read -5.5 ps by its own measure and -68.9 ps routed
  (`runs/fresh_clone_run.rst`).
- The FIFO handshake's proof is bounded (100 steps, about one flush round after power-up) and
  covers safety only; liveness rests on the randomized simulation. The FIFO park mutant is killed
  by the partition's bench but survives in the top's draw (`runs/mutants.rst`).
- The estimate on global routes does not see the trunk rule's width, so it reads the clock
  trunk about twice as resistive as drawn: run E's partition pins read 224 to 246 ps there and
  165 ps extracted.
- The trunk rule's double width breaks M5's rectangles-only rule and M6's and M7's width rule, so
  its wires take each layer's own width ahead of detailed routing (`flow/fbc_top_route_rules.tcl`);
  the tree stage and global routing still count them at double width.
- Detailed routing at the top spends most of its time at bank 4's pin edge. The cause is not yet
  understood.
- Arming assumes the tester sends no pattern start between the CONTROL write and its
  acknowledge; the hardware cannot detect a channel that starts one pattern apart.
- `drn_ready` is timed from the mean clock arrival, like every input but `fvN_*`, and not against
  the die pin as the drain outputs are (review finding C3, integration notes).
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
`signoff` at every level and every own check passing, on one clean rebuild, count as signed off.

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
| `make checksums` | the SHA-256 of each stage's database at both levels, in stage order (`build/*/stage_checksums.txt`), to compare two builds of one commit |
| `make clock-window` | the top's clk_core sink groups against the window table of the specification, and each SRAM's lead on its input registers, at the tree stage, on global routes, or on the routed or final layout with extracted parasitics (`WINDOW_STAGE`) |
| `make clock-breakdown` | the top's clk_core network stage by stage from a stage's database (`BREAKDOWN_STAGE`, routed by default) |
| `make -j3 signoff` | `signoff` on the partition, then on the top with its bump feed points regenerated from the routed DEF (`make power-sources`), and the own checks (scan shift, four-state, flat timing, clock tree, utilization, SLVT share, hold buffers), each after its negative test; the partition's run goes on while the top is built |

A failing own check passes `make signoff` as OPEN only when every item that it prints as
`MISS <key> <item> <figure> <unit> <limit>` has a row in `signoff/pending` with the same key and
item and a figure at least as bad (`clock_tree clk_core_skew 146.2 ps`, then the reason), and its
log holds `DONE <key>`. Any other failure fails the run, as do an unparsable line and a row that
names no miss (`scripts/pending_gate.py`, whose negative test `make test-pending-gate` runs in CI).
Rows whose key holds a colon are left to `signoff`.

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
