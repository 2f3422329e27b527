source [file join [file dirname [info script]] fbc_port_drivers.sdc]
source /opt/signoff/sdc.tcl

# VECTOR INPUTS
set vec_arrival [at_mean_arrival clk_vec]
set_input_delay {*}$vec_arrival -max 450 [get_ports fv_*]
set_input_delay {*}$vec_arrival -min 0 [get_ports fv_*]

# CHANNEL LINK
set core_arrival [at_mean_arrival clk_core]
set_output_delay {*}$core_arrival -max 500 [get_ports {lw_word* lw_fails* lw_valid}]
set_output_delay {*}$core_arrival -min 0 [get_ports {lw_word* lw_fails* lw_valid}]
set_input_delay {*}$core_arrival -max 500 [get_ports lw_credit]
set_input_delay {*}$core_arrival -min 0 [get_ports lw_credit]

# CONFIGURATION PORT
# The configuration masters run on clk_ctl at the top, so these ports are
# asynchronous here. A zero delay against clk_vec only gives them an arrival,
# and the set_max_delay below takes the place of the setup check.
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata*}]
set_input_delay 0 -clock clk_vec $cfg_inputs
set_output_delay 0 -clock clk_vec $cfg_outputs

# The crossing's 1000 ps is split into 700 ps at the top and 300 ps here, pin
# to first flop and last flop to pin.
set_max_delay 300 -ignore_clock_latency -from $cfg_inputs -to [get_clocks clk_vec]
# No hold check: cfg_req is synchronized and the fields are held while it is high.
set_false_path -hold -from $cfg_inputs -to [get_clocks clk_vec]
# Partition share of the clk_vec to clk_ctl crossing, see above. It ends at
# the clk_vec delays, so that the scan_clk delays of the flow are left alone.
set_max_delay 300 -ignore_clock_latency -through $cfg_outputs -to [get_clocks clk_vec]
# No hold check: cfg_ack is synchronized at the top and cfg_rdata is held.
set_false_path -hold -through $cfg_outputs -to [get_clocks clk_vec]

# RESETS
set_input_delay 0 -clock clk_vec [get_ports rst_vec_n]
set_input_delay 0 -clock clk_core [get_ports rst_core_n]

# Raw resets are asynchronous and reach only their fbc_reset_sync. The
# partition's share of the one-period bound is 300 ps, pin to synchronizer.
set_max_delay 300 -ignore_clock_latency -from [get_ports rst_vec_n] -to [get_clocks clk_vec]
# No hold check: assertion is asynchronous and release is synchronized.
set_false_path -hold -from [get_ports rst_vec_n] -to [get_clocks clk_vec]
# rst_core_n, with the same share as rst_vec_n.
set_max_delay 300 -ignore_clock_latency -from [get_ports rst_core_n] -to [get_clocks clk_core]
# No hold check: assertion is asynchronous and release is synchronized.
set_false_path -hold -from [get_ports rst_core_n] -to [get_clocks clk_core]
