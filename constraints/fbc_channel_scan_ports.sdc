# Shift budgets against scan_clk, added beside any functional delay so that
# the flow times both.
set scan_arrival [at_mean_arrival scan_clk]

# South edge, 50 ps beyond the top's 1000 ps for its port buffers
set south_inputs [get_ports {fv_* rst_vec_n scan_in*}]
set_input_delay {*}$scan_arrival -max 1050 -add_delay $south_inputs
set_input_delay {*}$scan_arrival -min 0 -add_delay $south_inputs
set_output_delay {*}$scan_arrival -max 1050 -add_delay [get_ports scan_out*]
set_output_delay {*}$scan_arrival -min 0 -add_delay [get_ports scan_out*]

# North edge, with the route to the east end of the die
set north_inputs [get_ports {lw_credit cfg_req cfg_we cfg_addr* cfg_wdata* rst_core_n scan_en test_mode}]
set north_outputs [get_ports {lw_word* lw_fails* lw_valid cfg_ack cfg_rdata*}]
set_input_delay {*}$scan_arrival -max 1500 -add_delay $north_inputs
set_input_delay {*}$scan_arrival -min 0 -add_delay $north_inputs
set_output_delay {*}$scan_arrival -max 1500 -add_delay $north_outputs
set_output_delay {*}$scan_arrival -min 0 -add_delay $north_outputs
