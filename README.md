# Siracusa-FBC

Siracusa-FBC is the scan fail-bit compressor of a tester scan-card ASIC. Four channel partitions
(`fbc_channel`, hardened once and placed four times as `u_channel0` to `u_channel3`) take one
64-bit fail vector per vector clock, encode each window of eight vectors as a sparse
hierarchical bitmap and pack it into 64-bit log words. The top (`fbc_top`) merges the four
channels in pattern order into eight banked 256x64 SRAMs at up to two words per core cycle,
keeps a ping-pong pattern directory in two 256x32 SRAMs and drains the log on a 64-bit
valid/ready port. It is built in ASAP7 with clk_core at 1.25 GHz, clk_vec0-3 at 1.0 GHz and
clk_ctl at 100 MHz, in the modes `func` and `shift`.

![Top level after routing](runs/img/fbc_top_routed.png)

## Targets and results

The partition's figures come from its whole sign-off run on the routed layout
(`runs/channel_first_route.rst`, scripts of commit e490a22), the top's and the hierarchy's from
the top's first routed pass, its sign-off run and the own checks (`runs/top_first_route.rst`,
scripts of commit c56d9e3). Earlier figures name their run.

| Target (specification) | Partition `fbc_channel` | Top `fbc_top` | Run |
|---|---|---|---|
| Sustained sparse workload: 1 vector per clk_vec per channel | `sparse_vector_rate` 1.0 | same bench | bench `+test=workload` |
| Dense workload: 2 log words per core cycle | `dense_word_rate` 2.0 | same bench | bench `+test=workload` |
| About 24,000 and 16,000 cells | 22,688 synthesized (`FIFO_DEPTH` 32) | 15,917 synthesized, besides SRAMs and partitions | `runs/placement_stitched.rst` |
| Starting utilization 52% and 54% | 52.4%, core 59.616 x 121.500 um (59.0% routed) | 54.1% of the top's own area | `runs/placement_stitched.rst` |
| Top about 2:1, channels at most 12 um | | 1.57:1, die 272.592 x 173.880 um (missed); channels 6.048 um | `runs/placement_stitched.rst` |
| Setup and hold, both modes, SS, TT and FF | met: setup +35.2 ps (SS), hold +2.0 ps (FF) | missed: setup -234.2 ps (SS), hold -14.6 ps (FF); flat -234.2 and -45.9 ps | sign-off runs, own flat timing |
| clk_vec insertion at most 350 ps, skew at most 80 ps | 223.6 to 279.5 ps, 55.9 ps | flat: 225.9 to 280.8 ps, 54.8 ps | own clock-tree report (nominal, SS) |
| clk_core insertion at most 600 ps to every sink, skew at most 100 ps across the hierarchy | partition share 158.1 to 177.0 ps | flat: 515.6 to 786.7 ps, 271.1 ps (missed) | own clock-tree report (nominal, SS) |
| Hold buffers under 8% of standard-cell area | 6.55% (3,802 buffers) | 15.47% (6,016 buffers, missed) | own hold-buffer report |
| SLVT at most 35% of cells | 2.68% | 2.22% | own SLVT report |
| Static IR drop at most 3% per rail (shared between levels) | 0.109% against the partition's 1% | 14.6% on VDD, 3.1% on VSS against the top's 2% (missed) | sign-off runs |
| DRC, LVS, routing, antennas | pass (no antenna rules in the kit) | pass | sign-off runs |
| Scan shift through every chain | 4 of 4 chains | 20 of 20 chains | own scan-shift simulation |
| No control output unknown after reset (four-state) | | missed: `lw_valid`, `lw_credit` of every channel | own four-state simulation |
| Mutants and coverage (90% of lines and branches) | 29 of 30, 20 of 20; 99.6% lines, 99.4% branches | 29 of 30, 20 of 20; 99.5%, 98.6% | whole sign-off runs |

## Status

Closed: the specification, interface and review documents, the reference model and its
cases, the full RTL of both levels, the self-checking bench (twelve runs, all passing at both
levels), mutants in CI, constraints for `func`, `shift` and the flow at both levels, the flow
from synthesis to GDS at both levels, and the partition: `signoff run
signoff/fbc_channel.toml` gives `SIGNOFF PASS fbc_channel` on its routed layout.

Open:

- The top is not signed off. Its first routed pass reached GDS with no DRC, LVS or routing
  fault, and its whole sign-off run leaves slack, clock slew, electrical and IR drop open
  (`SIGNOFF OPEN fbc_top`). The routed clock nets came out far slower than the tree's
  estimate (clk_core up to 787 ps and 271 ps of skew in flat timing), the SRAM row leaves M6
  as the only horizontal layer over the macros, and the top pays with hold buffers for the
  partitions' clk_vec insertion on every fail-vector bit (15.47% against 8%).
  `runs/top_first_route.rst` gives the figures and the fixes that follow.
- The four-state gate-level run fails: `hold_vec`, `wait_vec` and `flush_pending` of
  `fbc_ch_fifo` have no reset, and their unknown start value keeps every channel's `lw_valid`
  and `lw_credit` unknown in a four-state simulation. Reset values of 1, 0, 0 made the run pass
  in a forced simulation, but a reset straight into the hold can meet a stale acknowledge from
  the last round, which the FIFO's three-flag handshake exists to avoid. The RTL change, its
  reset runs and the rebuild of both levels are the next work, and the RTL is not frozen yet.
- The top is 1.57:1, not about 2:1. The partition came out at 3,759 um2 of cells after the scan
  swap, against the plan's estimate of 2,900. At the plan's partition aspect the die was 2.09:1
  and the top's own area started at 47.5%, under its 54% target
  (`runs/top_first_placement.rst`). The utilization targets are held and the partition is made
  taller, which gives 1.57:1; the specification's Floorplan section gives the arithmetic.
- `make final`, `make handoff` and `make signoff` have not yet been run from a clean checkout.
  The runs recorded here were made stage by stage in one build folder, and two scripts changed
  after the layouts they describe without changing them: the layout picture leaves filler cells out, and the top's tree script
  names its new nets apart from its buffers (the final stage renamed them for this pass).
- `signoff/pending` lists what is open for sign-off, with its figures.

Known weaknesses:

- The partition that passed sign-off was routed before two script changes that leave its
  layout as it is (the lockup-latch exception written as a false path in the flow's SDC, and
  the routed database written again from the saved detailed route). `make final` rebuilds it
  from the committed scripts, but that rebuild has not been run.
- The hand-off SDCs source `/opt/signoff/sdc.tcl`, the sign-off command's helper for port
  budgets, so they read only where that command is installed.
- The top's 54% start holds only while the partition's cell area stays within about -0.5% to
  +0.06% of today's; a larger RTL change needs the partition aspect worked out again.
- The 24-cycle first-word latency is a partition-internal figure. The bench sees only the
  drain port and checks a 32 ns end-to-end bound there, in one phase with the block idle.
- Arming assumes the tester sends no pattern start between the CONTROL write and its
  acknowledge; the hardware cannot detect a channel that starts one pattern apart.
- Two mutants survive without a port-level test (`runs/mutants.rst`): a round-robin pointer
  bit whose only effect is the order between channels, which the interface leaves free, and an
  equivalent mutant that the tool could not prove.
- The bench holds a cap tag's suppressed word count only to a lower bound, and its fail sum
  exactly only when no channel of the pattern overflowed.

## Building and testing

The project needs the tools of an ASAP7 open-source flow on the PATH: Yosys (with `read_slang`),
OpenROAD, Verilator, Icarus Verilog and KLayout, the OpenROAD flow scripts' ASAP7 platform in
`$FLOW_HOME/platforms/asap7`, Python 3 with pytest, and `signoff`, the sign-off command that
judges every level (`signoff help`). Only `SIGNOFF PASS` from `signoff` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, bench and mutants at both levels, the partition flow through global placement, both levels through placement, `signoff --early` on both placed databases, and the floorplan and scan checks with their negative tests |
| `make model` | regenerates the bench cases in `tests/cases/` from the reference model |
| `make test-model` | the model's own tests |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make channel`, `make top` | the physical flow through detailed placement, into `build/` |
| `make final` | both levels to GDS, the top with the routed partition's views (hours) |
| `make handoff` | the hand-off views in `build/handoff/`: GDS, netlists, SPEF, the SDC of each mode, and the partition's LEF and Liberty (SS, TT, FF) |
| `make signoff` | `signoff` on both levels, then the own checks (scan shift, four-state, flat timing, clock tree, utilization, SLVT share, hold buffers), each after its negative test |

`build/` is a scratch folder; every result in it is rebuilt by `make` from the committed files.
A stage reruns only when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and the case generator |
| `tests/cases/` | generated bench cases (see `tests/cases/README.md`) |
| `constraints/` | SDC by level and mode: `func`, `shift` and the flow's `impl` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their make rules |
| `scripts/` | the project's own checks (floorplan, scan chains, simulations, flat timing, targets) |
| `designs/`, `signoff/` | design descriptions and sign-off configurations per level |
| `doc/` | specification, interface and design review |
| `runs/` | run table and records, with layout pictures |
