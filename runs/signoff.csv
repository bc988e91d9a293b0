name,figure,value
tone_mapper,bench_period_cycles,12160
tone_mapper,cell_area_um2,4108.59
tone_mapper,core_area_um2,9821.74
tone_mapper,die_area_um2,65156.8
tone_mapper,excepted_endpoints,8284
tone_mapper,exceptions,11
tone_mapper,hold_slack_ns,0.010318
tone_mapper,max_delays_ns,11
tone_mapper,period_ns,1
tone_mapper,power_mw,171.097
tone_mapper,setup_slack_ns,0.08109
tone_mapper,synth_cells,22239
tone_mapper,timed_endpoints,17382
tone_mapper,wire_length_um,252325
tone_partition,bench_period_cycles,12160
tone_partition,cell_area_um2,3014.33
tone_partition,core_area_um2,11417
tone_partition,die_area_um2,11889.3
tone_partition,excepted_endpoints,276
tone_partition,exceptions,3
tone_partition,hold_slack_ns,0.011998
tone_partition,max_delays_ns,11
tone_partition,period_ns,1
tone_partition,power_mw,38.8797
tone_partition,setup_slack_ns,0.084134
tone_partition,synth_cells,16013
tone_partition,timed_endpoints,13497
tone_partition,wire_length_um,144241
