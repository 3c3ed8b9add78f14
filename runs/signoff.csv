name,figure,value
l1d,cell_area_um2,666168
l1d,core_area_um2,2.91354e+06
l1d,die_area_um2,2.99017e+06
l1d,excepted_endpoints,94
l1d,exceptions,11
l1d,hold_slack_ns,0.09686
l1d,max_delays_ns,8.7
l1d,period_ns,8.7
l1d,setup_slack_ns,0.666359
l1d,synth_cells,28359
l1d,timed_endpoints,31595
l1d,wire_length_um,3.55713e+06
l1d_130,cell_area_um2,682229
l1d_130,core_area_um2,2.91354e+06
l1d_130,die_area_um2,2.99017e+06
l1d_130,excepted_endpoints,94
l1d_130,exceptions,11
l1d_130,hold_slack_ns,0.08257
l1d_130,max_delays_ns,7.69
l1d_130,period_ns,7.69
l1d_130,setup_slack_ns,0.335018
l1d_130,synth_cells,28470
l1d_130,timed_endpoints,31817
l1d_130,wire_length_um,3.65836e+06
l1d_32k,bench_load_bytes_per_cycle,16
l1d_32k,bench_load_hit_latency_cycles,4
l1d_32k,bench_snoop_cr_latency_cycles,5
l1d_32k,cell_area_um2,722846
l1d_32k,core_area_um2,4.42677e+06
l1d_32k,die_area_um2,4.52113e+06
l1d_32k,excepted_endpoints,94
l1d_32k,exceptions,11
l1d_32k,hold_slack_ns,0.074498
l1d_32k,max_delays_ns,8.7
l1d_32k,period_ns,8.7
l1d_32k,power_mw,32.6301
l1d_32k,setup_slack_ns,0.49414
l1d_32k,synth_cells,32202
l1d_32k,timed_endpoints,33792
l1d_32k,wire_length_um,3.993e+06
l1d_dual,cell_area_um2,669581
l1d_dual,core_area_um2,2.91033e+06
l1d_dual,die_area_um2,2.9843e+06
l1d_dual,excepted_endpoints,94
l1d_dual,exceptions,11
l1d_dual,hold_slack_ns,0.093915
l1d_dual,max_delays_ns,8.7
l1d_dual,period_ns,8.7
l1d_dual,power_mw,26.8764
l1d_dual,setup_slack_ns,0.72984
l1d_dual,synth_cells,28990
l1d_dual,timed_endpoints,31568
l1d_dual,wire_length_um,3.43966e+06
l1d_eco,cell_area_um2,666226
l1d_eco,core_area_um2,2.91354e+06
l1d_eco,die_area_um2,2.99017e+06
l1d_eco,excepted_endpoints,94
l1d_eco,exceptions,11
l1d_eco,hold_slack_ns,0.086156
l1d_eco,max_delays_ns,8.7
l1d_eco,period_ns,8.7
l1d_eco,setup_slack_ns,0.064387
l1d_eco,synth_cells,28359
l1d_eco,timed_endpoints,31595
l1d_eco,wire_length_um,3.56807e+06
l1d_eco_metal,cell_area_um2,666226
l1d_eco_metal,core_area_um2,2.91354e+06
l1d_eco_metal,die_area_um2,2.99017e+06
l1d_eco_metal,excepted_endpoints,94
l1d_eco_metal,exceptions,11
l1d_eco_metal,hold_slack_ns,0.086207
l1d_eco_metal,max_delays_ns,8.7
l1d_eco_metal,period_ns,8.7
l1d_eco_metal,setup_slack_ns,0.064308
l1d_eco_metal,synth_cells,28426
l1d_eco_metal,timed_endpoints,31595
l1d_eco_metal,wire_length_um,3.56984e+06
l1d_eco_readonce,cell_area_um2,666369
l1d_eco_readonce,core_area_um2,2.91354e+06
l1d_eco_readonce,die_area_um2,2.99017e+06
l1d_eco_readonce,excepted_endpoints,94
l1d_eco_readonce,exceptions,11
l1d_eco_readonce,hold_slack_ns,0.086613
l1d_eco_readonce,max_delays_ns,8.7
l1d_eco_readonce,period_ns,8.7
l1d_eco_readonce,setup_slack_ns,0.064368
l1d_eco_readonce,synth_cells,28394
l1d_eco_readonce,timed_endpoints,31595
l1d_eco_readonce,wire_length_um,3.5783e+06
l1d_metal,cell_area_um2,666168
l1d_metal,core_area_um2,2.91354e+06
l1d_metal,die_area_um2,2.99017e+06
l1d_metal,excepted_endpoints,94
l1d_metal,exceptions,11
l1d_metal,hold_slack_ns,0.09686
l1d_metal,max_delays_ns,8.7
l1d_metal,period_ns,8.7
l1d_metal,setup_slack_ns,0.666327
l1d_metal,synth_cells,28426
l1d_metal,timed_endpoints,31595
l1d_metal,wire_length_um,3.5589e+06
