set constraints [file dirname [info script]]

# CLOCKS
foreach index {0 1 2 3} {
  create_clock -name clk_vec$index -period 1000 [get_ports clk_vec$index]
}
create_clock -name clk_core -period 800 [get_ports clk_core]
create_clock -name clk_ctl -period 10000 [get_ports clk_ctl]
set_clock_uncertainty -setup 30 [get_clocks clk_vec*]
set_clock_uncertainty -setup 24 [get_clocks clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_ctl]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Functional mode: the muxes pass the functional clocks and scan is off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# scan_clk is stopped. OpenSTA would pass it through the clock muxes, whose
# select alone does not block the other input.
set_case_analysis 0 [get_ports scan_clk]

# HARDENED PARTITIONS
# The timing view of a hardened partition holds the arcs of both modes, and
# an arc from a pin that takes no clock leaves its endpoint unconstrained.
set partitions [get_cells -quiet -filter "ref_name == fbc_channel && is_hierarchical == 0" u_channel?]
if {[llength $partitions] > 0} {
  # The views' scan_clk pins get scan_clk so that their arcs have a clock.
  # The arcs are disabled below, and the clock reaches nothing else.
  create_clock -name scan_clk -period 4000 [get_pins -of_objects $partitions -filter "name == scan_clk"]
  set_clock_uncertainty -setup 120 [get_clocks scan_clk]
  set_clock_uncertainty -hold 10 [get_clocks scan_clk]
}
foreach block $partitions {
  # test_mode is 0 inside the partition, which its view cannot show.
  set_disable_timing -from scan_clk $block
}

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The SRAMs have a typical view only, so they take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# PORTS
source $constraints/fbc_top_ports.sdc

# SCAN PORTS
# The chain ends carry no data in this mode, but the scan flops keep an SI
# check that no enable condition removes. Once the chains are stitched they
# are bounded like asynchronous pins, at their shift budget, and the zero
# delays only give them an arrival. Before that scan_in drives nothing and
# scan_out is tied low, and the bounds would match no path.
set_input_delay 0 -clock clk_core [get_ports scan_in*]
if {[llength [get_fanout -from [get_ports scan_in*] -endpoints_only -flat]] > 0} {
  set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_in*]
  # No hold check: scan_in is never captured with scan_en at 0.
  set_false_path -hold -from [get_ports scan_in*]
}

set chain_ends [lmap pin [get_fanin -to [get_ports scan_out*] -startpoints_only -flat] {get_property $pin direction}]
if {"input" in $chain_ends} {
  set_output_delay 0 -clock clk_core [get_ports scan_out*]
  # Same bound for the chain outputs, which nothing reads in this mode.
  set_max_delay 1000 -ignore_clock_latency -to [get_ports scan_out*]
  # No hold check: scan_out is read only in shift.
  set_false_path -hold -to [get_ports scan_out*]
}

# CROSSINGS
source $constraints/fbc_top_crossings.sdc
