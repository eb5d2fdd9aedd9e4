name,figure,value
dog_stripe,bench_tile_cycles,7971
dog_stripe,cell_area_um2,13890.2
dog_stripe,core_area_um2,43745.9
dog_stripe,die_area_um2,44688
dog_stripe,excepted_endpoints,32
dog_stripe,exceptions,3
dog_stripe,hold_slack_ns,0.000749
dog_stripe,period_ns,0.9375
dog_stripe,power_mw,121.337
dog_stripe,setup_slack_ns,0.001424
dog_stripe,synth_cells,79722
dog_stripe,timed_endpoints,77664
dog_stripe,wire_length_um,786147
dog_top,bench_tile_cycles,8944
dog_top,cell_area_um2,9167.6
dog_top,core_area_um2,213088
dog_top,die_area_um2,215110
dog_top,excepted_endpoints,756
dog_top,exceptions,14
dog_top,hold_slack_ns,0.007897
dog_top,max_delays_ns,10.9375
dog_top,period_ns,0.9375
dog_top,power_mw,550.776
dog_top,setup_slack_ns,0.007865
dog_top,synth_cells,52439
dog_top,timed_endpoints,56330
dog_top,wire_length_um,547262
