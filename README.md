# Siracusa-FBC

Siracusa-FBC is the scan fail-bit compressor of a tester scan-card ASIC. Four channel partitions
(`fbc_channel`, hardened once and placed four times as `u_channel0` to `u_channel3`) take one
64-bit fail vector per vector clock, encode each window of eight vectors as a sparse
hierarchical bitmap and pack it into 64-bit log words. The top (`fbc_top`) merges the four
channels in pattern order into eight banked 256x64 SRAMs at up to two words per core cycle,
keeps a ping-pong pattern directory in two 256x32 SRAMs and drains the log on a 64-bit
valid/ready port. It is built in ASAP7 with clk_core at 1.25 GHz, clk_vec0-3 at 1.0 GHz and
clk_ctl at 100 MHz, in the modes `func` and `shift`.

![Top level, final layout of the build of commit 6ce1d78](runs/img/fbc_top_final_release_1_1.png)

## Targets and results

Figures come from the last finished layout, the first build of release 1.1
(`runs/release_1_1.rst`): a clone of main with an empty build folder, on twelve threads, whose
partition was built at commit 3a59d26 and signed off at ea3b0e2, and whose top was laid out at
commit 6ce1d78 and signed off at 5a43d4d. `signoff` gave `SIGNOFF PASS fbc_channel: 29 passed`
and `SIGNOFF FAIL fbc_top`, with `ir` the only failed check. That build ran on a machine that
has since been replaced; its databases and logs are gone, and `runs/signoff.csv` does not hold
its figures (see Status). Main now has a denser top grid for the drop (commit 535749b), which
has not been laid out to the end; its clean build is in progress.

| Target (specification) | Partition `fbc_channel` | Top `fbc_top` | Run |
|---|---|---|---|
| Sustained sparse workload: 1 vector per clk_vec per channel | `sparse_vector_rate` 1.0 on back-to-back patterns of 140 to 260 vectors on all four channels, about 12% of vectors failing on one or two pins | same bench | bench `+test=workload` |
| Dense workload: 2 log words per core cycle | `dense_word_rate` 2.0 | same bench | bench `+test=workload` |
| About 24,000 and 16,000 cells | 23,222 synthesized (`FIFO_DEPTH` 32) | 15,813 besides SRAMs and partitions | sign-off `size` (partition); the top's floorplan report in `make ci` on commit 535749b |
| Starting utilization 52% and 54% | 53.4% on the outline fixed at freeze, 59.97% routed | 54% of the top's own area at the start, 60.2% routed | floorplan reports, own utilization check |
| Top about 2:1, channels at most 12 um | | 1.57:1, die 272.160 x 173.880 um (missed); channels 6.048 um | floorplan report |
| Setup and hold, both modes, SS, TT and FF | setup +29.0 ps (SS), +143.5 ps (TT), +180.0 ps (FF); hold +19.6 ps (SS), +7.6 ps (TT), +1.9 ps (FF); `shift` setup +1,445.3 ps and more | `func` setup +5.0 ps (SS), +94.8 ps (TT), +132.2 ps (FF); `shift` setup +1,299.7 ps (SS); hold +15.8 ps (SS), +10.4 ps (TT), +5.0 ps (FF) | sign-off `slack` |
| Drain port: data out 360 ps against clk_core at the die pin, hold against 0 ps | | met: worst `drn_data[10]` +5.0 ps of setup at SS; output hold at least +5.0 ps in `func` and +17.1 ps in `shift` (`drn_data[32]`, FF) | sign-off `slack` |
| Flat timing across the hierarchy | | setup met; hold at FF in `func` -2.2, -1.8, -2.2 and -1.9 ps on clk_vec0 to clk_vec3 at the `fvN_fail` inputs into `u_capture` (missed); every other mode, corner and clock met | own flat timing |
| clk_vec insertion at most 350 ps, skew at most 80 ps | skew 85.6 ps at the tree stage, 87.9 ps routed (missed) | flat: 312.7 to 313.1 ps (met), 87.1 ps of skew (missed) | own clock-tree report (nominal, SS) |
| clk_core insertion at most 600 ps to every sink, skew at most 100 ps across the hierarchy | | flat: 315.1 ps (met), 101.7 ps of skew from the drain output registers at 213.5 ps to `u_chbuf3/lw_credit_reg` (missed); drain output registers 241.2 ps derated against 300 (met) | own clock-tree report (nominal, SS) |
| Hold buffers under 8% of standard-cell area | 4.84% | 9.69%: cross-domain 4.15%, SRAM 4.40%, scan chain 0.69%, same-domain 0.45% (missed) | hold-buffer report (`handoff/*/*_hold_buffers.rst`) |
| SLVT at most 35% of cells | 3.18% | 7.34% | own SLVT report |
| Static IR drop at most 3% per rail (shared between levels) | 0.092% against 1% | fed under the 28 bumps' 20 um pads: 2.14% VDD (missed), 1.96% VSS against 2% | sign-off `ir` |
| DRC, LVS, routing, antennas | pass (no antenna rules in the kit) | DRC, LVS and routing pass | sign-off runs |
| Clock-pin slew at most 60 ps (TT), data slew at most 320 ps | 33.9 ps | 49.2 ps; 183.1 ps | sign-off `clocks`, `electrical` |
| Scan shift through every chain | 4 of 4 chains | 20 of 20 chains | own scan-shift simulation |
| No control output unknown after reset (four-state) | | pass, 38 controls | own four-state simulation |
| Mutants and coverage (90% of lines and branches) | 29 of 30, 20 of 20; 99.6% lines, 99.4% branches | 29 of 30 (one set aside), 20 of 20; 99.5% lines, 98.6% branches | `make ci` on commit 535749b |

Power on the workload at TT: 2.74 mW for a partition, 79.47 mW for the top with its four
partitions.

## Release 1.1, not signed off

Release 1.1 holds the three-slot packer (commit 3a59d26), the drain port timed against the
`clk_core` edge at the die pin with 360 ps of output delay and 0 ps of hold (commit 266cd1a), the
pending rows judged by item and figure, the partition's outline fixed at the one of RTL freeze,
guides for the clock nets that global routing detours (commit 8361fdf), the top's ECO with a
scripted repair after two rounds (commit 6ce1d78), and M8 and M9 straps at a 7.2 um pitch in the
top grid (commit 535749b). `runs/release_1_1.rst` records its builds.

- `handoff/` holds the partition's views of the build of ea3b0e2 (commit 55c7994) and the top's
  views of the build of 6ce1d78 (commit 5a43d4d). The flow at main lays the top out on the
  denser grid, so a build of main gives other top views until those of its build are committed.
- Every repair of the top is a stage of `make`: two ECO rounds and the scripted repair of
  `flow/fbc_top_eco_fix.tcl`, from commit 6ce1d78 on. No ECO patch or metal-change script stands
  outside the flow.

## Release 1.0

Release 1.0 is the design and flow of commit dbc01ea, signed off at both levels on its
fresh-clone build (`SIGNOFF PASS fbc_channel: 29 passed`, `SIGNOFF PASS fbc_top: 31 passed`
with `--release`; `runs/fresh_clone_release.rst`). Its hand-off views were committed at 7f82772
and are no longer in `handoff/`; its top's figures are the ones that `runs/signoff.csv` still
holds (commit e993c83). Its open items were clk_core skew (146.2 ps), the top's hold-buffer share
(9.25%) and flat hold at the partitions' outputs (-0.7 ps at FF).

## Status

Closed:

- The specification, interface and review documents, the integration notes, the reference model
  and its cases, the full RTL of both levels and the self-checking bench (21 top runs and a
  partition bench, all passing), with coverage and mutants at both levels in CI.
- RTL freeze at commit a81fe2d (`runs/rtl_freeze.rst`), with two changes since, each for a
  failing test: the merge's read data register lost its reset (commit b6c9637,
  `runs/mutants.rst`), and the packer takes back-to-back patterns that fail in 9 or 10 groups
  without dropping windows (commit 3a59d26, `runs/release_1_1.rst`).
- The partition is signed off on the first release 1.1 build: `SIGNOFF PASS fbc_channel`, with
  its hand-off views committed (commit 55c7994) and its figures recorded in `runs/signoff.csv`
  (commit ffd033c).
- On the top of that build, laid out at 6ce1d78, `signoff` passed every check but `ir`: the drain
  port met its budget at the die pin at every corner in both modes, and setup, hold, slew, DRC,
  LVS and routing passed.
- `make signoff` from a clean checkout builds both levels to GDS, with hand-off views, and runs
  `signoff` and every own check; a failing own check passes only as OPEN, when each of its misses
  has a row of `signoff/pending` with the same item and a figure at least as bad.
- Hand-off SDCs for each level, mode and corner with the port budgets as plain figures, read back
  in a plain timer with the same port slacks (`make handoff`), and the hold-buffer report by
  class (`make hold-report`).

Open:

- Release 1.1 is not signed off. The top of its last finished layout (commit 6ce1d78) failed
  `ir`: 2.14% of VDD against 2% at the north-east SRAM. The denser grid of commit 535749b is not
  yet laid out to the end, so no layout of main has a sign-off.
- The drain port against the pin stands only on that sign-off run, whose reports were lost with
  its machine; no report of it is in the repository.
- `runs/signoff.csv` holds the partition's figures of the build of ea3b0e2 and the top's of
  release 1.0. The record that `signoff --record` wrote on the build of 6ce1d78 did not land.
- The clean build of commit 535749b is not finished. Its partition came out bit for bit as the
  first build's (the same checksums of GDS, netlist and parasitics, and the same hand-off views),
  and `signoff run signoff/fbc_channel.toml --record` on it gave `SIGNOFF PASS fbc_channel: 27
  passed` with the figures that `runs/signoff.csv` holds. Its top reached the second ECO round;
  the top has no sign-off on this build, so the drain port against the pin is not yet shown on
  main's grid (`runs/release_1_1.rst`, section The clean build of 535749b).
- clk_core skew across the hierarchy: 101.7 ps against 100 (128.1 ps derated), from the drain
  output registers, which the drain port's budget at the pin holds early, to the top's latest
  registers (`signoff/pending` clock_tree).
- clk_vec skew: 87.1 ps against 80 in each partition; its tree is the generic tree synthesis on
  the packer's layout at the fixed outline (85.6 ps at the tree stage; release 1.0's partition
  50.1 ps).
- Flat timing: hold at FF in `func` misses by up to 2.2 ps at the `fvN_fail` inputs into
  `u_capture`, which the partition's clk_vec tree reaches early against the mean arrival that
  the inputs count from; the top's own timing against the partition's view reads +5.0 ps there.
- Hold buffers at the top: 9.69% against 8% (release 1.0 9.25%).
- The locked macro power is added on top of the SRAMs' own Liberty power, so the band counts
  62 mW where the requirements assume 27 mW (`signoff/pending`, locked_macro_power).
- The top is 1.57:1, not about 2:1 (the specification's Floorplan section gives the arithmetic),
  and the locked cell limits are twice the requirements' estimates (`signoff/pending`).
- The FIFO park mutant survives in the top's draw; it is killed by the partition's bench, and no
  test of the top's bench kills it yet (`runs/mutants.rst`).

Known weaknesses:

- On the present machine every stage takes about twice as long as on the machine of the first
  build (the partition's tree stage 500 s against 256 s, its global routing 736 s against
  381 s), so that a clean build of both levels with sign-off takes longer than the first one's.
- The partition's ECO rounds route the whole level again in detail: with the other wires kept,
  the router stopped on pins whose access the kept wires blocked (`runs/eco_stage.rst`). The
  top's later rounds keep the other wires and fall back to a whole new route should the router
  stop; that fallback has not been exercised.
- On extracted parasitics the ECO rounds' setup repair cannot buffer the nets that need it
  (RSZ-0075); the scripted repair places a repeater on the longest span instead, and has been
  run on one layout only.
- The FIFO handshake's proof is bounded (100 steps, about one flush round after power-up) and
  covers safety only; liveness rests on the randomized simulation.
- The trunk rule's double width breaks M5's rectangles-only rule and M6's and M7's width rule, so
  its wires take each layer's own width ahead of detailed routing (`flow/fbc_top_route_rules.tcl`);
  the tree stage and global routing still count them at double width.
- Arming assumes the tester sends no pattern start between the CONTROL write and its
  acknowledge; the hardware cannot detect a channel that starts one pattern apart.
- `drn_ready` is timed from the mean clock arrival, like every input but `fvN_*`, and not against
  the die pin as the drain outputs are (review finding C3, integration notes).
- The bench holds a cap tag's suppressed word count only to a lower bound, and its fail sum
  exactly only when no channel of the pattern overflowed.

## Die and partition outlines at freeze

The outlines were derived from the utilization targets (specification, Floorplan) in the second
pass. The partition's is now fixed at that outline, and the top's floorplan stage derives the
same one from the partition's:

| Level | Die | Core | Start |
|---|---|---|---|
| `fbc_channel` | 61.776 x 123.390 um | 59.616 x 121.230 um | 52.5% of the core (cells, taps) |
| `fbc_top` | 272.160 x 173.880 um (1.57:1) | 270.000 x 171.720 um | 54.1% of the top's own area (`make ci` on commit 535749b) |

The locked limits hold the dies to 7,700 um2 (partition, 7,622.5 um2 drawn) and 47,800 um2 (top,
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
