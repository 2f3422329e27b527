name,figure,value
fbc_channel,bench_dense_word_rate,2
fbc_channel,bench_sparse_vector_rate,1
fbc_channel,cell_area_um2,4233.26
fbc_channel,core_area_um2,7243.34
fbc_channel,die_area_um2,7639.22
fbc_channel,excepted_endpoints,340
fbc_channel,exceptions,29
fbc_channel,hold_slack_ns,0.002005
fbc_channel,max_delays_ns,2.15
fbc_channel,period_ns,1
fbc_channel,power_mw,2.75525
fbc_channel,setup_slack_ns,0.035158
fbc_channel,synth_cells,22688
fbc_channel,timed_endpoints,30830
fbc_channel,wire_length_um,123619
