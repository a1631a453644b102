name,figure,value
reproject,bench_half_pixels_per_cycle,0.5132
reproject,bench_latency_cycles,34
reproject,bench_pixels_per_cycle,1.7246
reproject,bench_scene_pixels_per_cycle,1.6566
reproject,cell_area_um2,20701.9
reproject,core_area_um2,57159.4
reproject,die_area_um2,59256.6
reproject,excepted_endpoints,8152
reproject,exceptions,11
reproject,hold_slack_ns,0.009894
reproject,latency_spread_cycles,0
reproject,max_delays_ns,15.6666
reproject,period_ns,0.6666
reproject,power_mw,204.621
reproject,setup_slack_ns,0.011428
reproject,synth_cells,112395
reproject,timed_endpoints,98904
reproject,wire_length_um,983516
reproject-eco1,bench_half_pixels_per_cycle,0.5132
reproject-eco1,bench_latency_cycles,34
reproject-eco1,bench_pixels_per_cycle,1.7246
reproject-eco1,bench_scene_pixels_per_cycle,1.6566
reproject-eco1,cell_area_um2,20701.9
reproject-eco1,core_area_um2,57159.4
reproject-eco1,die_area_um2,59256.6
reproject-eco1,excepted_endpoints,8152
reproject-eco1,exceptions,11
reproject-eco1,hold_slack_ns,0.009894
reproject-eco1,latency_spread_cycles,0
reproject-eco1,max_delays_ns,15.6666
reproject-eco1,period_ns,0.6666
reproject-eco1,power_mw,204.622
reproject-eco1,setup_slack_ns,0.011428
reproject-eco1,synth_cells,114109
reproject-eco1,timed_endpoints,98904
reproject-eco1,wire_length_um,983732
