name,figure,value
l1d,bench_load_bytes_per_cycle,16
l1d,bench_load_hit_latency_cycles,4
l1d,bench_snoop_cr_latency_cycles,5
l1d,cell_area_um2,683187
l1d,core_area_um2,2.91354e+06
l1d,die_area_um2,2.99017e+06
l1d,excepted_endpoints,11590
l1d,exceptions,10
l1d,hold_slack_ns,0.099767
l1d,max_delays_ns,8.7
l1d,period_ns,8.7
l1d,power_mw,40.6319
l1d,setup_slack_ns,0.782308
l1d,synth_cells,30212
l1d,timed_endpoints,37252
l1d,wire_length_um,3.48888e+06
