set constraints [file dirname [info script]]

# CLOCKS
foreach index {0 1 2 3} {
  create_clock -name clk_vec$index -period 1000 [get_ports clk_vec$index]
}
create_clock -name clk_core -period 800 [get_ports clk_core]
create_clock -name clk_ctl -period 10000 [get_ports clk_ctl]
create_clock -name scan_clk -period 4000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks clk_vec*]
set_clock_uncertainty -setup 24 [get_clocks clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_ctl]
set_clock_uncertainty -setup 120 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# test_mode and scan_en are left free, so every clock gate passes its clock
# and the shift paths get hold repair. The muxes then pass both a functional
# clock and scan_clk to every flop. They are never live together, and timing
# one against the other would repair hold for the offset between the two
# source trees on every path, so the two are made exclusive.
set_clock_groups -logically_exclusive -group [get_clocks {clk_vec* clk_core clk_ctl}] -group [get_clocks scan_clk]

# DESIGN RULES
# The flow's repairs hold every slew to 150 ps, well inside the library's
# 320 ps, because a slow edge costs the next stage more than the buffer that
# sharpens it. Sign-off judges the library's limits, and the timing views
# are written without this one.
if {![info exists ::fbc_timing_view]} {
  set_max_transition 150 [current_design]
}

# CORE RESET BUDGET
# The partition's view checks rst_core_n against its clk_core with a setup of
# about -117 ps at SS, which hands the partition's own insertion to the top,
# and flat timing read the reset 55 ps over its 800 ps bound. The flow holds
# the top's part to 500 ps (about 620 with that setup), which leaves the
# partition's path to its synchronizer inside the bound. Sign-off keeps the
# bound as it is.
set_max_delay 500 -ignore_clock_latency -from [get_ports rst_core_n] -through [get_pins u_channel*/rst_core_n] \
  -to [get_clocks clk_core]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The SRAMs have a typical view only, so they take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# PORTS
source $constraints/fbc_top_ports.sdc

# SCAN PORTS
source $constraints/fbc_top_scan_ports.sdc
# In the shift mode, scan_clk also starts at the partitions' clk_vec and
# clk_core pins, and the mean arrival that the shift budgets count from came
# 35 to 36 ps earlier than here (run H, SS and FF), so the flow read the
# shift hold of reg_addr[2] into u_regs and of rst_core_n into u_channel3
# that much better than sign-off. The flow counts the inputs' shift minimum
# from 40 ps before its mean; sign-off keeps the budget as it is.
set_input_delay {*}$scan_arrival -min -40 -add_delay $scan_inputs

# CROSSINGS
source $constraints/fbc_top_crossings.sdc
