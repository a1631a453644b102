name,figure,value
reproject,bench_half_pixels_per_cycle,0.5132
reproject,bench_latency_cycles,34
reproject,bench_pixels_per_cycle,1.7246
reproject,bench_scene_pixels_per_cycle,1.6567
reproject,cell_area_um2,22365.6
reproject,core_area_um2,60676.1
reproject,die_area_um2,62836.3
reproject,excepted_endpoints,8986
reproject,exceptions,11
reproject,hold_slack_ns,0.009647
reproject,latency_spread_cycles,0
reproject,max_delays_ns,15.6666
reproject,period_ns,0.6666
reproject,power_mw,205.49
reproject,setup_slack_ns,0.012047
reproject,synth_cells,123772
reproject,timed_endpoints,106219
reproject,wire_length_um,1.0307e+06
