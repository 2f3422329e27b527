# Crossings inside one channel. The caller sets channel (instance path with a
# trailing slash, empty in the partition), vec_clock and core_clock.

# FIFO POINTERS
# Gray write pointer into the clk_core synchronizer. Bounded at 800 ps, the
# faster period, so that two successive steps cannot arrive out of order.
set_max_delay 800 -ignore_clock_latency -from [get_clocks $vec_clock] -to [get_pins ${channel}u_fifo/u_write_gray_sync/meta*/D]
# Synchronized crossing: no hold relation between the clocks.
set_false_path -hold -from [get_clocks $vec_clock] -to [get_pins ${channel}u_fifo/u_write_gray_sync/meta*/D]
# Gray read pointer into the clk_vec synchronizer. It moves every 800 ps, so
# it is bounded at 800 ps, not at the 1000 ps of its destination.
set_max_delay 800 -ignore_clock_latency -from [get_clocks $core_clock] -to [get_pins ${channel}u_fifo/u_read_gray_sync/meta*/D]
# Synchronized crossing: no hold relation between the clocks.
set_false_path -hold -from [get_clocks $core_clock] -to [get_pins ${channel}u_fifo/u_read_gray_sync/meta*/D]

# FIFO HANDSHAKE
# hold_vec into the clk_core synchronizer, bounded at the faster period.
set_max_delay 800 -ignore_clock_latency -from [get_clocks $vec_clock] -to [get_pins ${channel}u_fifo/u_hold_vec_sync/meta*/D]
# Synchronized crossing: no hold relation between the clocks.
set_false_path -hold -from [get_clocks $vec_clock] -to [get_pins ${channel}u_fifo/u_hold_vec_sync/meta*/D]
# hold_core and ack_core into the clk_vec synchronizers, bounded at the faster period.
set_max_delay 800 -ignore_clock_latency -from [get_clocks $core_clock] -to [get_pins "${channel}u_fifo/u_hold_core_sync/meta*/D ${channel}u_fifo/u_ack_core_sync/meta*/D"]
# Synchronized crossing: no hold relation between the clocks.
set_false_path -hold -from [get_clocks $core_clock] -to [get_pins "${channel}u_fifo/u_hold_core_sync/meta*/D ${channel}u_fifo/u_ack_core_sync/meta*/D"]

# FIFO ENTRIES
# An entry is read on clk_core only after the synchronized write pointer has
# passed it, and it holds still until the read pointer frees it. The read
# path is bounded at 800 ps so that the word settles within the two
# synchronizer cycles of its pointer.
set_max_delay 800 -ignore_clock_latency -from [get_cells ${channel}u_fifo/g_entry*.entry*] -to [get_clocks $core_clock]
# Qualified data: no hold relation between the clocks.
set_false_path -hold -from [get_cells ${channel}u_fifo/g_entry*.entry*] -to [get_clocks $core_clock]

# SCAN LOCKUP
set lockup_cells ${channel}scan_lockup_*
source $constraints/fbc_scan_lockup.sdc
