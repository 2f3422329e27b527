kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 3.0, fakeram7_256x32 = 1.5 }

[[timing.clock]]
name = "clk_vec*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.010, 0.024]

[[timing.clock]]
name = "clk_ctl"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.120]

[[timing.port]]
name = ["fv0_*", "fv1_*", "fv2_*", "fv3_*"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["drn_data*", "drn_valid"]
modes = ["func"]
output_ns = [0.0, 0.36]
against = "pin"

[[timing.port]]
name = ["drn_ready"]
modes = ["func"]
input_ns = [0.0, 0.36]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_sparse_vector_rate"
min = 1.0

[[goal]]
figure = "bench_dense_word_rate"
min = 2.0

# Outline at RTL freeze: the die that the 54% starting utilization of the
# top's own area gives around four 52% partitions (272.160 x 173.880 um,
# 47,323 um2), with 1% for the grid steps of the floorplan.
[[goal]]
figure = "die_area_um2"
max = 47800
