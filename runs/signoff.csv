name,figure,value
dog_stripe,bench_tile_cycles,9572
dog_stripe,cell_area_um2,14610.5
dog_stripe,core_area_um2,43745.9
dog_stripe,die_area_um2,44688
dog_stripe,excepted_endpoints,32
dog_stripe,exceptions,3
dog_stripe,hold_slack_ns,-0.089022
dog_stripe,period_ns,0.9375
dog_stripe,power_mw,126.159
dog_stripe,setup_slack_ns,-0.162606
dog_stripe,synth_cells,77360
dog_stripe,timed_endpoints,77004
dog_stripe,wire_length_um,797876
