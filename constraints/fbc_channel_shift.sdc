set constraints [file dirname [info script]]

# CLOCKS
# scan_clk replaces both functional clocks at the partition's muxes.
create_clock -name scan_clk -period 4000 [get_ports scan_clk]
set_clock_uncertainty -setup 120 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# MODE
# Only test_mode is fixed. scan_en stays free so that the capture cycle and
# the clock gates are timed as well as the shift.
set_case_analysis 1 [get_ports test_mode]
# The functional clocks are stopped. OpenSTA would pass them through the
# clock muxes, whose select alone does not block the other input.
set_case_analysis 0 [get_ports {clk_vec clk_core}]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# PORTS
source $constraints/fbc_port_drivers.sdc
source /opt/signoff/sdc.tcl
source $constraints/fbc_channel_scan_ports.sdc
