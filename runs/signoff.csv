name,figure,value
fbc_channel,bench_dense_word_rate,2
fbc_channel,bench_sparse_vector_rate,1
fbc_channel,cell_area_um2,4294.61
fbc_channel,core_area_um2,7227.25
fbc_channel,die_area_um2,7622.54
fbc_channel,excepted_endpoints,340
fbc_channel,exceptions,29
fbc_channel,hold_slack_ns,0.001898
fbc_channel,max_delays_ns,2.15
fbc_channel,period_ns,1
fbc_channel,power_mw,2.73817
fbc_channel,setup_slack_ns,0.029004
fbc_channel,synth_cells,23222
fbc_channel,timed_endpoints,31075
fbc_channel,wire_length_um,126713
fbc_top,bench_dense_word_rate,2
fbc_top,bench_sparse_vector_rate,1
fbc_top,cell_area_um2,3004.82
fbc_top,core_area_um2,46364.4
fbc_top,die_area_um2,47323.2
fbc_top,excepted_endpoints,1276
fbc_top,exceptions,28
fbc_top,hold_slack_ns,0.004152
fbc_top,max_delays_ns,11.8
fbc_top,period_ns,0.8
fbc_top,power_mw,79.6819
fbc_top,setup_slack_ns,0.000314
fbc_top,synth_cells,15813
fbc_top,timed_endpoints,17734
fbc_top,wire_length_um,287525
