set constraints [file dirname [info script]]

# CLOCKS
create_clock -name clk_vec -period 1000 [get_ports clk_vec]
create_clock -name clk_core -period 800 [get_ports clk_core]
create_clock -name scan_clk -period 4000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks clk_vec]
set_clock_uncertainty -setup 24 [get_clocks clk_core]
set_clock_uncertainty -setup 120 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# test_mode and scan_en are left free, so every clock gate passes its clock
# and the shift paths get hold repair. The muxes then pass both a functional
# clock and scan_clk to every flop. They are never live together, and timing
# one against the other would repair hold for the offset between the two
# source trees on every path, so the two are made exclusive.
set_clock_groups -logically_exclusive -group [get_clocks {clk_vec clk_core}] -group [get_clocks scan_clk]

# DESIGN RULES
# The flow's repairs hold every slew to 150 ps, well inside the library's
# 320 ps, because a slow edge costs the next stage more than the buffer that
# sharpens it. Sign-off judges the library's limits, and the timing views
# are written without this one.
if {![info exists ::fbc_timing_view]} {
  set_max_transition 150 [current_design]
}

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# PORTS
source $constraints/fbc_channel_ports.sdc

# SCAN PORTS
source $constraints/fbc_channel_scan_ports.sdc

# CROSSINGS
set channel ""
set vec_clock clk_vec
set core_clock clk_core
source $constraints/fbc_channel_crossings.sdc
