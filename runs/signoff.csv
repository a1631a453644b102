name,figure,value
reproject,bench_half_pixels_per_cycle,0.5132
reproject,bench_latency_cycles,34
reproject,bench_pixels_per_cycle,1.7246
reproject,bench_scene_pixels_per_cycle,1.6566
reproject,cell_area_um2,20652.7
reproject,core_area_um2,57159.4
reproject,die_area_um2,59256.6
reproject,excepted_endpoints,8152
reproject,exceptions,11
reproject,hold_slack_ns,0.00958
reproject,latency_spread_cycles,0
reproject,max_delays_ns,15.6666
reproject,period_ns,0.6666
reproject,power_mw,204.061
reproject,setup_slack_ns,0.011813
reproject,synth_cells,112395
reproject,timed_endpoints,98904
reproject,wire_length_um,986626
