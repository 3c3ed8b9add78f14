name,figure,value
l1d,bench_load_bytes_per_cycle,16
l1d,bench_load_hit_latency_cycles,4
l1d,bench_snoop_cr_latency_cycles,5
l1d,cell_area_um2,671263
l1d,core_area_um2,2.91354e+06
l1d,die_area_um2,2.99017e+06
l1d,excepted_endpoints,94
l1d,exceptions,11
l1d,hold_slack_ns,0.095661
l1d,max_delays_ns,8.7
l1d,period_ns,8.7
l1d,power_mw,26.7754
l1d,setup_slack_ns,0.859954
l1d,synth_cells,28485
l1d,timed_endpoints,31595
l1d,wire_length_um,3.5376e+06
l1d_130,bench_load_bytes_per_cycle,16
l1d_130,bench_load_hit_latency_cycles,4
l1d_130,bench_snoop_cr_latency_cycles,6
l1d_130,cell_area_um2,673416
l1d_130,core_area_um2,2.91354e+06
l1d_130,die_area_um2,2.99017e+06
l1d_130,excepted_endpoints,94
l1d_130,exceptions,11
l1d_130,hold_slack_ns,0.091412
l1d_130,max_delays_ns,7.69
l1d_130,period_ns,7.69
l1d_130,power_mw,29.5384
l1d_130,setup_slack_ns,0.278162
l1d_130,synth_cells,28484
l1d_130,timed_endpoints,31817
l1d_130,wire_length_um,3.6286e+06
l1d_32k,bench_load_bytes_per_cycle,16
l1d_32k,bench_load_hit_latency_cycles,4
l1d_32k,bench_readonce_upgrades,0
l1d_32k,bench_snoop_cr_latency_cycles,5
l1d_32k,cell_area_um2,718432
l1d_32k,core_area_um2,4.42677e+06
l1d_32k,die_area_um2,4.52113e+06
l1d_32k,excepted_endpoints,94
l1d_32k,exceptions,11
l1d_32k,hold_slack_ns,0.103968
l1d_32k,max_delays_ns,8.7
l1d_32k,period_ns,8.7
l1d_32k,power_mw,32.2472
l1d_32k,setup_slack_ns,0.443782
l1d_32k,synth_cells,32149
l1d_32k,timed_endpoints,33792
l1d_32k,wire_length_um,3.92236e+06
l1d_dual,bench_load_bytes_per_cycle,16
l1d_dual,bench_load_hit_latency_cycles,4
l1d_dual,bench_snoop_cr_latency_cycles,5
l1d_dual,cell_area_um2,665994
l1d_dual,core_area_um2,2.91033e+06
l1d_dual,die_area_um2,2.9843e+06
l1d_dual,excepted_endpoints,94
l1d_dual,exceptions,11
l1d_dual,hold_slack_ns,0.099132
l1d_dual,max_delays_ns,8.7
l1d_dual,period_ns,8.7
l1d_dual,power_mw,26.3751
l1d_dual,setup_slack_ns,0.58406
l1d_dual,synth_cells,28429
l1d_dual,timed_endpoints,31568
l1d_dual,wire_length_um,3.64419e+06
l1d_eco,bench_load_bytes_per_cycle,16
l1d_eco,bench_load_hit_latency_cycles,4
l1d_eco,bench_snoop_cr_latency_cycles,5
l1d_eco,cell_area_um2,671312
l1d_eco,core_area_um2,2.91354e+06
l1d_eco,die_area_um2,2.99017e+06
l1d_eco,excepted_endpoints,94
l1d_eco,exceptions,11
l1d_eco,hold_slack_ns,0.082796
l1d_eco,max_delays_ns,8.7
l1d_eco,period_ns,8.7
l1d_eco,power_mw,26.7754
l1d_eco,setup_slack_ns,0.088644
l1d_eco,synth_cells,28485
l1d_eco,timed_endpoints,31595
l1d_eco,wire_length_um,3.55017e+06
l1d_eco_metal,bench_load_bytes_per_cycle,16
l1d_eco_metal,bench_load_hit_latency_cycles,4
l1d_eco_metal,bench_snoop_cr_latency_cycles,5
l1d_eco_metal,cell_area_um2,671312
l1d_eco_metal,core_area_um2,2.91354e+06
l1d_eco_metal,die_area_um2,2.99017e+06
l1d_eco_metal,excepted_endpoints,94
l1d_eco_metal,exceptions,11
l1d_eco_metal,hold_slack_ns,0.08281
l1d_eco_metal,max_delays_ns,8.7
l1d_eco_metal,period_ns,8.7
l1d_eco_metal,power_mw,26.78
l1d_eco_metal,setup_slack_ns,0.088645
l1d_eco_metal,synth_cells,28383
l1d_eco_metal,timed_endpoints,31595
l1d_eco_metal,wire_length_um,3.55056e+06
l1d_eco_readonce,bench_load_bytes_per_cycle,16
l1d_eco_readonce,bench_load_hit_latency_cycles,4
l1d_eco_readonce,bench_readonce_upgrades,0
l1d_eco_readonce,bench_snoop_cr_latency_cycles,5
l1d_eco_readonce,cell_area_um2,671428
l1d_eco_readonce,core_area_um2,2.91354e+06
l1d_eco_readonce,die_area_um2,2.99017e+06
l1d_eco_readonce,excepted_endpoints,94
l1d_eco_readonce,exceptions,11
l1d_eco_readonce,hold_slack_ns,0.083202
l1d_eco_readonce,max_delays_ns,8.7
l1d_eco_readonce,period_ns,8.7
l1d_eco_readonce,power_mw,27.157
l1d_eco_readonce,setup_slack_ns,0.088487
l1d_eco_readonce,synth_cells,28379
l1d_eco_readonce,timed_endpoints,31595
l1d_eco_readonce,wire_length_um,3.55344e+06
l1d_metal,bench_load_bytes_per_cycle,16
l1d_metal,bench_load_hit_latency_cycles,4
l1d_metal,bench_snoop_cr_latency_cycles,5
l1d_metal,cell_area_um2,671263
l1d_metal,core_area_um2,2.91354e+06
l1d_metal,die_area_um2,2.99017e+06
l1d_metal,excepted_endpoints,94
l1d_metal,exceptions,11
l1d_metal,hold_slack_ns,0.095629
l1d_metal,max_delays_ns,8.7
l1d_metal,period_ns,8.7
l1d_metal,power_mw,26.7801
l1d_metal,setup_slack_ns,0.859954
l1d_metal,synth_cells,28383
l1d_metal,timed_endpoints,31595
l1d_metal,wire_length_um,3.53799e+06
