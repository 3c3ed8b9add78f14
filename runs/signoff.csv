name,figure,value
l1d,bench_load_bytes_per_cycle,16
l1d,bench_load_hit_latency_cycles,4
l1d,bench_snoop_cr_latency_cycles,5
l1d,cell_area_um2,654518
l1d,core_area_um2,2.91354e+06
l1d,die_area_um2,2.99017e+06
l1d,excepted_endpoints,94
l1d,exceptions,11
l1d,hold_slack_ns,0.094983
l1d,max_delays_ns,8.7
l1d,period_ns,8.7
l1d,power_mw,25.9538
l1d,setup_slack_ns,0.748106
l1d,synth_cells,28508
l1d,timed_endpoints,31605
l1d,wire_length_um,3.53878e+06
l1d_eco,bench_load_bytes_per_cycle,16
l1d_eco,bench_load_hit_latency_cycles,4
l1d_eco,bench_snoop_cr_latency_cycles,5
l1d_eco,cell_area_um2,654548
l1d_eco,core_area_um2,2.91354e+06
l1d_eco,die_area_um2,2.99017e+06
l1d_eco,excepted_endpoints,94
l1d_eco,exceptions,11
l1d_eco,hold_slack_ns,0.0461
l1d_eco,max_delays_ns,8.7
l1d_eco,period_ns,8.7
l1d_eco,power_mw,25.9536
l1d_eco,setup_slack_ns,0.129599
l1d_eco,synth_cells,28508
l1d_eco,timed_endpoints,31605
l1d_eco,wire_length_um,3.55102e+06
