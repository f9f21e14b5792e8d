name,figure,value
dac_channel,bench_latency_cycles,9
dac_channel,bench_latency_spread_cycles,0
dac_channel,bench_samples_per_cycle,8
dac_channel,bench_windows_per_sweep,4
dac_channel,cell_area_um2,5678.72
dac_channel,core_area_um2,10098
dac_channel,die_area_um2,10553.6
dac_channel,excepted_endpoints,1136
dac_channel,exceptions,26
dac_channel,hold_slack_ns,0.011608
dac_channel,max_delays_ns,1
dac_channel,period_ns,1
dac_channel,power_mw,16.8945
dac_channel,setup_slack_ns,0.056277
dac_channel,synth_cells,32129
dac_channel,timed_endpoints,32854
dac_channel,wire_length_um,213646
