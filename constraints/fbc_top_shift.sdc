set constraints [file dirname [info script]]

# HARDENED PARTITIONS
# The timing view of a hardened partition holds the arcs of both modes, and
# an arc from a pin that takes no clock leaves its endpoint unconstrained.
set partitions [get_cells -quiet -filter "ref_name == fbc_channel && is_hierarchical == 0" u_channel?]
set stopped_pins [get_pins -quiet -of_objects $partitions -filter "name == clk_vec || name == clk_core"]

# CLOCKS
# scan_clk replaces every functional clock at the muxes of both levels. It is
# also put on the views' clk_vec and clk_core pins, so that their arcs have a
# clock. Those arcs are disabled below and the clock reaches nothing else there.
create_clock -name scan_clk -period 4000 [concat [get_ports scan_clk] $stopped_pins]
set_clock_uncertainty -setup 120 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# MODE
# Only test_mode is fixed. scan_en stays free so that the capture cycle and
# the clock gates are timed as well as the shift.
set_case_analysis 1 [get_ports test_mode]
# The functional clocks are stopped. OpenSTA would pass them through the
# clock muxes, whose select alone does not block the other input.
set_case_analysis 0 [get_ports {clk_vec0 clk_vec1 clk_vec2 clk_vec3 clk_core clk_ctl}]
foreach block $partitions {
  # test_mode is 1 inside the partition, which its view cannot show.
  set_disable_timing -from clk_vec $block
  # Same for clk_core, see above.
  set_disable_timing -from clk_core $block
}

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The SRAMs have a typical view only, so they take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# PORTS
source $constraints/fbc_port_drivers.sdc
source /opt/signoff/sdc.tcl
source $constraints/fbc_top_scan_ports.sdc
