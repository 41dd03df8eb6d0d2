name,figure,value
ibague_corr,bench_block_cycles,1234
ibague_corr,bench_power_from_ns,842446
ibague_corr,bench_power_to_ns,992445
ibague_corr,cell_area_um2,1.14504e+06
ibague_corr,core_area_um2,2.24029e+06
ibague_corr,die_area_um2,5.04901e+06
ibague_corr,excepted_endpoints,20046
ibague_corr,exceptions,23
ibague_corr,hold_slack_ns,0.050164
ibague_corr,max_delays_ns,75.036
ibague_corr,multicycles,7
ibague_corr,period_ns,7.518
ibague_corr,power_mw,17.46
ibague_corr,setup_slack_ns,0
ibague_corr,synth_cells,51269
ibague_corr,timed_endpoints,95126
ibague_corr,wire_length_um,3.98527e+06
