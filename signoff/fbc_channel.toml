include = "signoff/fbc_channel.limits.toml"
design = "designs/fbc_channel.json"

[files]
synth = "build/fbc_channel/synth.v"
odb = "build/fbc_channel/final.odb"
gds = "build/fbc_channel/final.gds"

# Committed hand-off views, against the ones that make handoff just built.
# The checksums cover the GDS, netlist and parasitics.
[[rebuilt]]
committed = "handoff/fbc_channel/*.lef"
built = "build/handoff/fbc_channel/*.lef"

[[rebuilt]]
committed = "handoff/fbc_channel/*.lib"
built = "build/handoff/fbc_channel/*.lib"

[[rebuilt]]
committed = "handoff/fbc_channel/constraints/*.sdc"
built = "build/handoff/fbc_channel/constraints/*.sdc"

[[rebuilt]]
committed = "handoff/fbc_channel/*.rst"
built = "build/handoff/fbc_channel/*.rst"

[[rebuilt]]
committed = "handoff/fbc_channel/SHA256SUMS"
built = "build/handoff/fbc_channel/SHA256SUMS"

# The top's SRAM wrappers stand among the bench files, since the partition is
# tested where it stands in the top.
[[macro]]
name = "fakeram_256x64"
model = ["$FLOW_HOME/platforms/asap7/verilog/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["$FLOW_HOME/platforms/asap7/verilog/fakeram7_256x32.v"]

# The partition alone, timed at its lw_* port: first-word latency over the
# phases of clk_vec against clk_core, the restart marker after rst_vec_n,
# resets across flush rounds and word transfers, and back-to-back patterns
# failing on every vector in 9 and in 10 groups, which must drop no window.
# make bench-depth repeats these runs at FIFO_DEPTH 8.
[[extra_bench]]
top = "fbc_channel_tb"
files = ["tb/fbc_channel_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=latency",
  "+test=latency +seed=2 +drift=1 +phase_ps=430",
  "+test=park +seed=3",
  "+test=park +seed=4 +drift=1 +phase_ps=610",
  "+test=flush +seed=5",
  "+test=back_to_back +groups=9 +seed=6",
  "+test=back_to_back +groups=10 +seed=7",
]

[[mode]]
name = "func"
sdc = ["constraints/fbc_channel_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fbc_channel_shift.sdc"]

# Port budgets, derived from the top's in the specification (Port budgets).
# cfg_*, rst_vec_n and rst_core_n are asynchronous, so their 0.30 ns shares
# are set_max_delay bounds in the SDC and have no entry here.
[[timing.port]]
name = ["fv_*"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["lw_word*", "lw_fails*", "lw_valid"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["lw_credit"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["fv_*", "rst_vec_n", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 1.05]
output_ns = [0.0, 1.05]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops after synthesis and stitches the chains after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray*", "u_fifo.read_gray*"]
reason = "FIFO Gray pointers, one bit changes per step and the path is bounded at 0.8 ns"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.hold_vec*", "u_fifo.hold_core*", "u_fifo.ack_core*"]
reason = "FIFO flush handshake flags, each held until the other side has answered"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_entry*"]
reason = "FIFO words, read only behind the synchronized write pointer and held until the read pointer frees them"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_req"]
reason = "request of the four-phase configuration handshake, driven from clk_ctl at the top"

[[crossing]]
scheme = "qualified"
from = ["cfg_we", "cfg_addr", "cfg_wdata"]
reason = "held by the master while cfg_req is high, captured through a clock gate enabled by the synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_vec_n", "rst_core_n"]
reason = "raw asynchronous resets, each into its own fbc_reset_sync"

# One lockup latch where a chain passes from one clock's flops to another's,
# so that the shift path holds across the two trees. Its chain number follows
# where the smaller domain's flops are placed.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch between clock domains in a scan chain"
