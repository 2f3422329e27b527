source [file join [file dirname [info script]] fbc_port_drivers.sdc]
source /opt/signoff/sdc.tcl

# FAIL VECTORS
foreach index {0 1 2 3} {
  set vec_arrival [at_mean_arrival clk_vec$index]
  set_input_delay {*}$vec_arrival -max 400 [get_ports fv${index}_*]
  set_input_delay {*}$vec_arrival -min 0 [get_ports fv${index}_*]
}

# DRAIN
# The memory controller's 360 ps on drn_data and drn_valid counts from the
# clk_core edge at the die pin, so these outputs take the ideal edge and no
# reference pin.
set_output_delay -clock clk_core -max 360 [get_ports {drn_data* drn_valid}]
set_output_delay -clock clk_core -min 0 [get_ports {drn_data* drn_valid}]
set core_arrival [at_mean_arrival clk_core]
set_input_delay {*}$core_arrival -max 360 [get_ports drn_ready]
set_input_delay {*}$core_arrival -min 0 [get_ports drn_ready]

# REGISTER PORT
set ctl_arrival [at_mean_arrival clk_ctl]
set_input_delay {*}$ctl_arrival -max 5000 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$ctl_arrival -min 0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$ctl_arrival -max 5000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$ctl_arrival -min 0 [get_ports {reg_ack reg_rdata*}]

# RESETS
# Raw resets are asynchronous. The zero delays only give them an arrival,
# and the bounds below take the place of the setup check.
foreach index {0 1 2 3} {
  set_input_delay 0 -clock clk_vec$index [get_ports rst_vec${index}_n]
}
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_ctl [get_ports rst_ctl_n]

# Each reset reaches only the fbc_reset_sync of its domain, in the partitions
# too, and is bounded at one period of that domain.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_vec*_n] -to [get_clocks clk_vec*]
# No hold check: assertion is asynchronous and release is synchronized.
set_false_path -hold -from [get_ports rst_vec*_n] -to [get_clocks clk_vec*]
# rst_core_n, bounded at one clk_core period.
set_max_delay 800 -ignore_clock_latency -from [get_ports rst_core_n] -to [get_clocks clk_core]
# No hold check: assertion is asynchronous and release is synchronized.
set_false_path -hold -from [get_ports rst_core_n] -to [get_clocks clk_core]
# rst_ctl_n, bounded at one clk_ctl period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_ctl_n] -to [get_clocks clk_ctl]
# No hold check: assertion is asynchronous and release is synchronized.
set_false_path -hold -from [get_ports rst_ctl_n] -to [get_clocks clk_ctl]
