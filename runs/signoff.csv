name,figure,value
reproject,bench_half_pixels_per_cycle,0.4995
reproject,bench_latency_cycles,34
reproject,bench_pixels_per_cycle,1.7517
reproject,bench_scene_pixels_per_cycle,1.6768
reproject,cell_area_um2,21188.4
reproject,core_area_um2,57159.4
reproject,die_area_um2,59256.6
reproject,excepted_endpoints,9246
reproject,exceptions,11
reproject,hold_slack_ns,0.009843
reproject,latency_spread_cycles,0
reproject,max_delays_ns,15.6666
reproject,period_ns,0.6666
reproject,power_mw,205.9
reproject,setup_slack_ns,0.004253
reproject,synth_cells,113241
reproject,timed_endpoints,99322
reproject,wire_length_um,993017
