name,figure,value
fsync,bench_bits_per_cycle,48
fsync,bench_verdict_latency_cycles,8
fsync,cell_area_um2,8181.42
fsync,core_area_um2,42534.5
fsync,die_area_um2,43454.8
fsync,excepted_endpoints,5410
fsync,exceptions,18
fsync,hold_slack_ns,0.008762
fsync,max_delays_ns,0.9645
fsync,period_ns,0.9645
fsync,power_mw,44.5359
fsync,setup_slack_ns,0.034661
fsync,synth_cells,43583
fsync,timed_endpoints,45092
fsync,wire_length_um,500299
