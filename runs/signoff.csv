name,figure,value
fsync,bench_bits_per_cycle,48
fsync,bench_verdict_latency_cycles,8
fsync,cell_area_um2,10212.4
fsync,core_area_um2,46921.1
fsync,die_area_um2,47887.6
fsync,excepted_endpoints,10130
fsync,exceptions,18
fsync,hold_slack_ns,0.008669
fsync,max_delays_ns,0.9645
fsync,period_ns,0.9645
fsync,power_mw,49.2969
fsync,setup_slack_ns,0.021785
fsync,synth_cells,64871
fsync,timed_endpoints,45456
fsync,wire_length_um,585440
fsync_eco,bench_bits_per_cycle,48
fsync_eco,bench_verdict_latency_cycles,8
fsync_eco,cell_area_um2,10212.4
fsync_eco,core_area_um2,46921.1
fsync_eco,die_area_um2,47887.6
fsync_eco,excepted_endpoints,10132
fsync_eco,exceptions,18
fsync_eco,hold_slack_ns,0.008276
fsync_eco,max_delays_ns,0.9645
fsync_eco,period_ns,0.9645
fsync_eco,power_mw,49.2969
fsync_eco,setup_slack_ns,0.021709
fsync_eco,synth_cells,64835
fsync_eco,timed_endpoints,45460
fsync_eco,wire_length_um,585743
