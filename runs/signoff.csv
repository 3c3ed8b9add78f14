name,figure,value
l1d,bench_load_bytes_per_cycle,16
l1d,bench_load_hit_latency_cycles,4
l1d,bench_snoop_cr_latency_cycles,5
l1d,cell_area_um2,662084
l1d,core_area_um2,2.91354e+06
l1d,die_area_um2,2.99017e+06
l1d,excepted_endpoints,94
l1d,exceptions,11
l1d,hold_slack_ns,0.094001
l1d,max_delays_ns,8.7
l1d,period_ns,8.7
l1d,power_mw,26.6552
l1d,setup_slack_ns,0.534204
l1d,synth_cells,28455
l1d,timed_endpoints,31595
l1d,wire_length_um,3.45483e+06
l1d_130,bench_load_bytes_per_cycle,16
l1d_130,bench_load_hit_latency_cycles,4
l1d_130,bench_snoop_cr_latency_cycles,6
l1d_130,cell_area_um2,675741
l1d_130,core_area_um2,2.91354e+06
l1d_130,die_area_um2,2.99017e+06
l1d_130,excepted_endpoints,94
l1d_130,exceptions,11
l1d_130,hold_slack_ns,0.098102
l1d_130,max_delays_ns,7.69
l1d_130,period_ns,7.69
l1d_130,power_mw,29.7711
l1d_130,setup_slack_ns,0.169634
l1d_130,synth_cells,28486
l1d_130,timed_endpoints,31817
l1d_130,wire_length_um,3.58155e+06
l1d_32k,bench_load_bytes_per_cycle,16
l1d_32k,bench_load_hit_latency_cycles,4
l1d_32k,bench_readonce_upgrades,0
l1d_32k,bench_snoop_cr_latency_cycles,5
l1d_32k,cell_area_um2,719910
l1d_32k,core_area_um2,4.42677e+06
l1d_32k,die_area_um2,4.52113e+06
l1d_32k,excepted_endpoints,94
l1d_32k,exceptions,11
l1d_32k,hold_slack_ns,0.10243
l1d_32k,max_delays_ns,8.7
l1d_32k,period_ns,8.7
l1d_32k,power_mw,32.4165
l1d_32k,setup_slack_ns,0.50135
l1d_32k,synth_cells,32104
l1d_32k,timed_endpoints,33792
l1d_32k,wire_length_um,3.9658e+06
l1d_dual,bench_load_bytes_per_cycle,16
l1d_dual,bench_load_hit_latency_cycles,4
l1d_dual,bench_snoop_cr_latency_cycles,5
l1d_dual,cell_area_um2,666774
l1d_dual,core_area_um2,2.91033e+06
l1d_dual,die_area_um2,2.9843e+06
l1d_dual,excepted_endpoints,94
l1d_dual,exceptions,11
l1d_dual,hold_slack_ns,0.089535
l1d_dual,max_delays_ns,8.7
l1d_dual,period_ns,8.7
l1d_dual,power_mw,26.4805
l1d_dual,setup_slack_ns,0.803506
l1d_dual,synth_cells,28514
l1d_dual,timed_endpoints,31568
l1d_dual,wire_length_um,3.46807e+06
l1d_eco,bench_load_bytes_per_cycle,16
l1d_eco,bench_load_hit_latency_cycles,4
l1d_eco,bench_snoop_cr_latency_cycles,5
l1d_eco,cell_area_um2,662151
l1d_eco,core_area_um2,2.91354e+06
l1d_eco,die_area_um2,2.99017e+06
l1d_eco,excepted_endpoints,94
l1d_eco,exceptions,11
l1d_eco,hold_slack_ns,0.05188
l1d_eco,max_delays_ns,8.7
l1d_eco,period_ns,8.7
l1d_eco,power_mw,26.6567
l1d_eco,setup_slack_ns,0.176109
l1d_eco,synth_cells,28455
l1d_eco,timed_endpoints,31595
l1d_eco,wire_length_um,3.47203e+06
l1d_eco_metal,bench_load_bytes_per_cycle,16
l1d_eco_metal,bench_load_hit_latency_cycles,4
l1d_eco_metal,bench_snoop_cr_latency_cycles,5
l1d_eco_metal,cell_area_um2,662151
l1d_eco_metal,core_area_um2,2.91354e+06
l1d_eco_metal,die_area_um2,2.99017e+06
l1d_eco_metal,excepted_endpoints,94
l1d_eco_metal,exceptions,11
l1d_eco_metal,hold_slack_ns,0.05188
l1d_eco_metal,max_delays_ns,8.7
l1d_eco_metal,period_ns,8.7
l1d_eco_metal,power_mw,26.6613
l1d_eco_metal,setup_slack_ns,0.176109
l1d_eco_metal,synth_cells,28367
l1d_eco_metal,timed_endpoints,31595
l1d_eco_metal,wire_length_um,3.47239e+06
l1d_eco_readonce,bench_load_bytes_per_cycle,16
l1d_eco_readonce,bench_load_hit_latency_cycles,4
l1d_eco_readonce,bench_readonce_upgrades,0
l1d_eco_readonce,bench_snoop_cr_latency_cycles,5
l1d_eco_readonce,cell_area_um2,662305
l1d_eco_readonce,core_area_um2,2.91354e+06
l1d_eco_readonce,die_area_um2,2.99017e+06
l1d_eco_readonce,excepted_endpoints,94
l1d_eco_readonce,exceptions,11
l1d_eco_readonce,hold_slack_ns,0.047093
l1d_eco_readonce,max_delays_ns,8.7
l1d_eco_readonce,period_ns,8.7
l1d_eco_readonce,power_mw,27.0377
l1d_eco_readonce,setup_slack_ns,0.173863
l1d_eco_readonce,synth_cells,28439
l1d_eco_readonce,timed_endpoints,31595
l1d_eco_readonce,wire_length_um,3.4809e+06
l1d_metal,bench_load_bytes_per_cycle,16
l1d_metal,bench_load_hit_latency_cycles,4
l1d_metal,bench_snoop_cr_latency_cycles,5
l1d_metal,cell_area_um2,662084
l1d_metal,core_area_um2,2.91354e+06
l1d_metal,die_area_um2,2.99017e+06
l1d_metal,excepted_endpoints,94
l1d_metal,exceptions,11
l1d_metal,hold_slack_ns,0.094001
l1d_metal,max_delays_ns,8.7
l1d_metal,period_ns,8.7
l1d_metal,power_mw,26.6598
l1d_metal,setup_slack_ns,0.534204
l1d_metal,synth_cells,28367
l1d_metal,timed_endpoints,31595
l1d_metal,wire_length_um,3.45519e+06
