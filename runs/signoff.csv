name,figure,value
mtt,bench_full_load_end_ns,12963
mtt,bench_full_load_start_ns,2963
mtt,bench_hit_latency_cycles,9
mtt,bench_hit_throughput_pct,100
mtt,bench_idle_end_ns,16082
mtt,bench_idle_start_ns,14082
mtt,bench_scan_cycles,1024
mtt,bench_scan_lookup_pct,75
mtt,cell_area_um2,8770.45
mtt,core_area_um2,40576.8
mtt,die_area_um2,42348.4
mtt,excepted_endpoints,984
mtt,exceptions,12
mtt,hold_slack_ns,0.008069
mtt,max_delays_ns,1
mtt,period_ns,1
mtt,power_mw,99.578
mtt,setup_slack_ns,0.010168
mtt,synth_cells,39627
mtt,timed_endpoints,47344
mtt,wire_length_um,694432
mtt_final,bench_full_load_end_ns,12963
mtt_final,bench_full_load_start_ns,2963
mtt_final,bench_hit_latency_cycles,9
mtt_final,bench_hit_throughput_pct,100
mtt_final,bench_idle_end_ns,16082
mtt_final,bench_idle_start_ns,14082
mtt_final,bench_scan_cycles,1024
mtt_final,bench_scan_lookup_pct,75
mtt_final,cell_area_um2,8643.29
mtt_final,core_area_um2,36408.8
mtt_final,die_area_um2,38101
mtt_final,excepted_endpoints,984
mtt_final,exceptions,12
mtt_final,hold_slack_ns,0.00713
mtt_final,max_delays_ns,1
mtt_final,period_ns,1
mtt_final,power_mw,99.0239
mtt_final,setup_slack_ns,0.010482
mtt_final,synth_cells,39627
mtt_final,timed_endpoints,47284
mtt_final,wire_length_um,636532
