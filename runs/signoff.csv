name,figure,value
tone_mapper,bench_period_cycles,12232
tone_mapper,cell_area_um2,6970.83
tone_mapper,core_area_um2,14066.4
tone_mapper,die_area_um2,71055.4
tone_mapper,excepted_endpoints,13118
tone_mapper,exceptions,11
tone_mapper,hold_slack_ns,0.011266
tone_mapper,max_delays_ns,1
tone_mapper,period_ns,1
tone_mapper,power_mw,260
tone_mapper,setup_slack_ns,0.075399
tone_mapper,synth_cells,36122
tone_mapper,timed_endpoints,30650
tone_mapper,wire_length_um,337150
tone_partition,bench_period_cycles,12232
tone_partition,cell_area_um2,3129.96
tone_partition,core_area_um2,11785.3
tone_partition,die_area_um2,12266.3
tone_partition,excepted_endpoints,276
tone_partition,exceptions,3
tone_partition,hold_slack_ns,0.010875
tone_partition,max_delays_ns,1
tone_partition,period_ns,1
tone_partition,power_mw,56.9698
tone_partition,setup_slack_ns,0.081562
tone_partition,synth_cells,15891
tone_partition,timed_endpoints,13449
tone_partition,wire_length_um,140240
