set constraints [file dirname [info script]]

# CLOCKS
create_clock -name clk_vec -period 1000 [get_ports clk_vec]
create_clock -name clk_core -period 800 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_vec]
set_clock_uncertainty -setup 24 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Functional mode: the muxes pass the functional clocks and scan is off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# scan_clk is stopped. OpenSTA would pass it through the clock muxes, whose
# select alone does not block the other input.
set_case_analysis 0 [get_ports scan_clk]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# PORTS
source $constraints/fbc_channel_ports.sdc

# SCAN PORTS
# The chain ends carry no data in this mode, but the scan flops keep an SI
# check that no enable condition removes. Once the chains are stitched they
# are bounded like asynchronous pins, at their shift budget, and the zero
# delays only give them an arrival. Before that scan_in drives nothing and
# scan_out is tied low, and the bounds would match no path.
set_input_delay 0 -clock clk_vec [get_ports scan_in*]
if {[llength [get_fanout -from [get_ports scan_in*] -endpoints_only -flat]] > 0} {
  set_max_delay 1050 -ignore_clock_latency -from [get_ports scan_in*]
  # No hold check: scan_in is never captured with scan_en at 0.
  set_false_path -hold -from [get_ports scan_in*]
}

set chain_ends [lmap pin [get_fanin -to [get_ports scan_out*] -startpoints_only -flat] {get_property $pin direction}]
if {"input" in $chain_ends} {
  set_output_delay 0 -clock clk_vec [get_ports scan_out*]
  # Same bound for the chain outputs, which nothing reads in this mode.
  set_max_delay 1050 -ignore_clock_latency -to [get_ports scan_out*]
  # No hold check: scan_out is read only in shift.
  set_false_path -hold -to [get_ports scan_out*]
}

# CROSSINGS
set channel ""
set vec_clock clk_vec
set core_clock clk_core
source $constraints/fbc_channel_crossings.sdc
