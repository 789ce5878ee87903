name,figure,value
rsu,bench_chunk_cycles,22741
rsu,bench_round_overhead_cycles,9
rsu,bench_subfield_multipliers,32
rsu,cell_area_um2,14616
rsu,chunk_cycles_beyond_array,6357
rsu,core_area_um2,52950.1
rsu,die_area_um2,55196.2
rsu,excepted_endpoints,112
rsu,exceptions,9
rsu,hold_slack_ns,0.006025
rsu,max_delays_ns,1
rsu,period_ns,1
rsu,power_mw,129.334
rsu,setup_slack_ns,0.077671
rsu,synth_cells,71967
rsu,timed_endpoints,65832
rsu,wire_length_um,1.0598e+06
