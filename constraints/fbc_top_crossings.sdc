set constraints [file dirname [info script]]

# CHANNELS
# A partition read as a netlist brings its own crossings, and its replies
# start at its cfg_ack and cfg_rdata flops. A hardened partition is one cell
# timed by its view, and the crossings name its pins.
set masters [get_cells {u_regs/cfg_req* u_regs/cfg_we* u_regs/cfg_addr* u_regs/cfg_wdata*}]
foreach index {0 1 2 3} {
  set block [get_cells -quiet -filter "ref_name == fbc_channel && is_hierarchical == 0" u_channel$index]
  if {[llength $block] > 0} {
    set request_path [list -from [get_clocks clk_ctl] -to [get_pins -of_objects $block -filter "name =~ cfg_* && direction == input"]]
    set reply_path [list -through [get_pins -of_objects $block -filter "name =~ cfg_* && direction == output"]]
  } else {
    set channel u_channel$index/
    set vec_clock clk_vec$index
    set core_clock clk_core
    source $constraints/fbc_channel_crossings.sdc
    set request_path [list -from $masters -to [get_clocks clk_vec$index]]
    set reply_path [list -from [get_cells "${channel}u_cfg/cfg_ack* ${channel}u_cfg/cfg_rdata*"]]
  }

  # cfg_req is synchronized in the partition and the fields are held while it
  # is high. The 1000 ps bound is the faster period, clk_vec.
  set_max_delay 1000 -ignore_clock_latency {*}$request_path
  # Synchronized and qualified: no hold relation between the clocks.
  set_false_path -hold {*}$request_path
  # cfg_ack is synchronized in fbc_regs and cfg_rdata is held while it is
  # high. The 1000 ps bound is the faster period, clk_vec.
  set_max_delay 1000 -ignore_clock_latency {*}$reply_path -to [get_clocks clk_ctl]
  # Synchronized and qualified: no hold relation between the clocks.
  set_false_path -hold {*}$reply_path -to [get_clocks clk_ctl]
}

# CORE REGISTER REQUEST
# core_req is synchronized in fbc_merge, and the fields are held while it is
# high. The 800 ps bound is the faster period, clk_core.
set requests [get_cells {u_regs/core_req* u_regs/core_we* u_regs/core_addr* u_regs/core_wdata*}]
set_max_delay 800 -ignore_clock_latency -from $requests -to [get_clocks clk_core]
# Synchronized and qualified: no hold relation between the clocks.
set_false_path -hold -from $requests -to [get_clocks clk_core]

# core_ack is synchronized in fbc_regs, and core_rdata is held while it is
# high. Bounded at the faster period, like the request.
set answers [get_cells {u_merge/core_ack* u_merge/core_rdata*}]
set_max_delay 800 -ignore_clock_latency -from $answers -to [get_clocks clk_ctl]
# Synchronized and qualified: no hold relation between the clocks.
set_false_path -hold -from $answers -to [get_clocks clk_ctl]

# SCAN LOCKUP
set lockup_cells scan_lockup_*
source $constraints/fbc_scan_lockup.sdc
