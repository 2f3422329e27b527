# Shift budgets against scan_clk, added beside any functional delay so that
# the flow times both.
set scan_arrival [at_mean_arrival scan_clk]
set scan_inputs [get_ports {fv*_* rst_*_n drn_ready reg_req reg_we reg_addr* reg_wdata* scan_en test_mode scan_in*}]
set_input_delay {*}$scan_arrival -max 1000 -add_delay $scan_inputs
set_input_delay {*}$scan_arrival -min 0 -add_delay $scan_inputs
set_output_delay {*}$scan_arrival -max 1000 -add_delay [all_outputs]
set_output_delay {*}$scan_arrival -min 0 -add_delay [all_outputs]
