name,figure,value
fsync,bench_bits_per_cycle,48
fsync,bench_verdict_latency_cycles,8
fsync,cell_area_um2,8416.64
fsync,core_area_um2,42534.5
fsync,die_area_um2,43454.8
fsync,excepted_endpoints,5592
fsync,exceptions,18
fsync,hold_slack_ns,0.005838
fsync,max_delays_ns,0.9645
fsync,period_ns,0.9645
fsync,power_mw,45.7555
fsync,setup_slack_ns,0.112341
fsync,synth_cells,45055
fsync,timed_endpoints,45456
fsync,wire_length_um,503220
fsync_1140,bench_bits_per_cycle,48
fsync_1140,bench_verdict_latency_cycles,8
fsync_1140,cell_area_um2,8416.64
fsync_1140,core_area_um2,42534.5
fsync_1140,die_area_um2,43454.8
fsync_1140,excepted_endpoints,5592
fsync_1140,exceptions,18
fsync_1140,hold_slack_ns,0.005838
fsync_1140,max_delays_ns,0.8768
fsync_1140,period_ns,0.8768
fsync_1140,power_mw,50.1173
fsync_1140,setup_slack_ns,0.024641
fsync_1140,synth_cells,45055
fsync_1140,timed_endpoints,45456
fsync_1140,wire_length_um,503220
fsync_corner,bench_bits_per_cycle,48
fsync_corner,bench_verdict_latency_cycles,8
fsync_corner,cell_area_um2,8397
fsync_corner,core_area_um2,42863.9
fsync_corner,die_area_um2,43763
fsync_corner,excepted_endpoints,5592
fsync_corner,exceptions,18
fsync_corner,hold_slack_ns,0.005746
fsync_corner,max_delays_ns,0.9645
fsync_corner,period_ns,0.9645
fsync_corner,power_mw,45.1847
fsync_corner,setup_slack_ns,0.037475
fsync_corner,synth_cells,45055
fsync_corner,timed_endpoints,45456
fsync_corner,wire_length_um,568058
