name,figure,value
ibague_corr,bench_block_cycles,1234
ibague_corr,bench_power_from_ns,810094
ibague_corr,bench_power_to_ns,1.01496e+06
ibague_corr,cell_area_um2,1.11323e+06
ibague_corr,core_area_um2,2.24029e+06
ibague_corr,die_area_um2,5.04901e+06
ibague_corr,excepted_endpoints,19712
ibague_corr,exceptions,23
ibague_corr,hold_slack_ns,0.004013
ibague_corr,max_delays_ns,75.036
ibague_corr,multicycles,7
ibague_corr,period_ns,7.518
ibague_corr,power_mw,20.2214
ibague_corr,setup_slack_ns,0
ibague_corr,synth_cells,49113
ibague_corr,timed_endpoints,93420
ibague_corr,wire_length_um,3.87928e+06
