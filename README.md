# Siracusa-FBC

Siracusa-FBC is the scan fail-bit compressor of a tester scan-card ASIC. Four channel partitions
(`fbc_channel`, hardened once and placed four times as `u_channel0` to `u_channel3`) take one
64-bit fail vector per vector clock, encode each window of eight vectors as a sparse
hierarchical bitmap and pack it into 64-bit log words. The top (`fbc_top`) merges the four
channels in pattern order into eight banked 256x64 SRAMs at up to two words per core cycle,
keeps a ping-pong pattern directory in two 256x32 SRAMs and drains the log on a 64-bit
valid/ready port. It is built in ASAP7 with clk_core at 1.25 GHz, clk_vec0-3 at 1.0 GHz and
clk_ctl at 100 MHz, in the modes `func` and `shift`.

![Top level after detailed placement](runs/img/fbc_top_placed.png)

## Targets and results

Figures come from commit 2c8cdb0 (placement, run record `runs/placement_stitched.rst`) and
from the sign-off bench at that commit. Slack is at placement with ideal clocks, so it is an
estimate ahead of the clock trees and routing.

| Target (specification) | Measured | Run |
|---|---|---|
| Sustained sparse workload: 1 vector per clk_vec per channel | `sparse_vector_rate` 1.0 | bench `+test=workload` |
| Dense workload: 2 log words per core cycle | `dense_word_rate` 2.0 | bench `+test=workload` |
| Partition about 24,000 cells | 22,688 synthesized (`FIFO_DEPTH` 32, chosen in `runs/channel_first_synthesis.rst`) | `runs/placement_stitched.rst` |
| Top about 16,000 cells | 15,917 synthesized, besides the SRAMs and partitions | `runs/placement_stitched.rst` |
| Partition starting utilization 52% | 52.4% (cells and taps), core 59.616 x 121.500 um | `runs/placement_stitched.rst` |
| Top starting utilization 54% | 54.1% of the top's own area | `runs/placement_stitched.rst` |
| Top about 2:1 | 1.57:1, die 272.592 x 173.880 um (missed, see Status) | `runs/placement_stitched.rst` |
| Channels between partitions at most 12 um | 6.048 um | `runs/placement_stitched.rst` |
| clk_vec at 1.0 GHz, placed WNS no worse than -50 ps | partition +94.3 ps, top +452.2 ps | `runs/placement_stitched.rst` |
| clk_core at 1.25 GHz, placed WNS no worse than -40 ps | partition +101.5 ps, top -2.4 ps | `runs/placement_stitched.rst` |
| SLVT at most 35% of cells | partition 2.6%, top 1.6% (placed) | `runs/placement_stitched.rst` |
| Mutants: 26 of 30 and 14 of 20 caught | top 29 of 30 and 20 of 20, partition 29 of 30 and 20 of 20 | `runs/mutants.rst` |
| Coverage: 90% of lines and branches | partition passed (not yet a CI bar) | whole `signoff run` of the partition, commit 573592e |
| Setup and hold in both modes at every corner, insertion delay, skew, hold buffers under 8%, IR drop under 3%, DRC, LVS | not run yet: no clock tree or routing | |

## Status

Closed: the specification, interface and review documents, the reference model and its
cases, the full RTL of both levels, the self-checking bench (twelve runs, all passing at both
levels), mutants in CI, constraints for `func`, `shift` and the flow at both levels, and the
flow through detailed placement at full size at both levels, with stitched scan chains and
placed timing within its goals.

Open:

- The design is not signed off. The flow in CI stops at detailed placement. A first trial of
  the partition's clock tree and global routing (`runs/channel_cts_global_route.rst`) has no
  route overflow and 5.9% hold buffers, but misses the partition's clk_core insertion share
  and FF hold after the reroute; detailed routing, GDS and the hand-off views come next. A whole `signoff` run of each level (commit 573592e
  for the partition, 74fa439 for the top) passes lock, design, bench, coverage, mutants, size
  and goals, and every other check is open in `signoff/pending` because it needs the routed
  layout.
- The top is 1.57:1, not about 2:1. The partition came out at 3,759 um2 of cells after the scan
  swap, against the plan's estimate of 2,900. At the plan's partition aspect the die was 2.09:1
  and the top's own area started at 47.5%, under its 54% target
  (`runs/top_first_placement.rst`). The utilization targets are held and the partition is made
  taller, which gives 1.57:1; the specification's Floorplan section gives the arithmetic.
- Placed timing of the top's clk_core is -2.4 ps on the merge's one-cycle grant path, within
  the placement goal of -40 ps but not yet met.
- `signoff/pending` lists what is open for sign-off.

Known weaknesses:

- The top's 54% start holds only while the partition's cell area stays within about -0.5% to
  +0.06% of today's; a larger RTL change needs the partition aspect worked out again. The top
  floorplan check holds the placed utilization (54% to 60%), not the starting one.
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
| `scripts/` | the project's own checks (floorplan, scan chains) |
| `designs/`, `signoff/` | design descriptions and sign-off configurations per level |
| `doc/` | specification, interface and design review |
| `runs/` | run table and records, with layout pictures |
