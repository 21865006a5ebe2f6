name,figure,value
deodar_uls,bench_cut_through_cycles,4
deodar_uls,bench_north_throughput_pct,100
deodar_uls,bench_one_beat_drop_idle_cycles,5
deodar_uls,bench_one_beat_throughput_pct,100
deodar_uls,cell_area_um2,14128.8
deodar_uls,core_area_um2,64647.6
deodar_uls,die_area_um2,66863.1
deodar_uls,excepted_endpoints,190
deodar_uls,exceptions,14
deodar_uls,hold_slack_ns,0.003851
deodar_uls,max_delays_ns,5
deodar_uls,period_ns,1
deodar_uls,power_mw,129.683
deodar_uls,setup_slack_ns,0.010934
deodar_uls,synth_cells,90531
deodar_uls,timed_endpoints,66065
deodar_uls,wire_length_um,1.08863e+06
