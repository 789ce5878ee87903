name,figure,value
rsu,bench_chunk_cycles,22741
rsu,bench_round_overhead_cycles,9
rsu,bench_subfield_multipliers,32
rsu,cell_area_um2,14237.4
rsu,chunk_cycles_beyond_array,6357
rsu,core_area_um2,52950.1
rsu,die_area_um2,55196.2
rsu,excepted_endpoints,112
rsu,exceptions,9
rsu,hold_slack_ns,0.000659
rsu,max_delays_ns,1
rsu,period_ns,1
rsu,power_mw,128.334
rsu,setup_slack_ns,0.057821
rsu,synth_cells,71993
rsu,timed_endpoints,65828
rsu,wire_length_um,938017
rsu_1200,bench_chunk_cycles,22741
rsu_1200,bench_round_overhead_cycles,9
rsu_1200,bench_subfield_multipliers,32
rsu_1200,cell_area_um2,15237.6
rsu_1200,chunk_cycles_beyond_array,6357
rsu_1200,core_area_um2,52950.1
rsu_1200,die_area_um2,55196.2
rsu_1200,excepted_endpoints,112
rsu_1200,exceptions,9
rsu_1200,hold_slack_ns,0.000715
rsu_1200,max_delays_ns,0.833
rsu_1200,period_ns,0.833
rsu_1200,power_mw,155.011
rsu_1200,setup_slack_ns,0.008702
rsu_1200,synth_cells,72572
rsu_1200,timed_endpoints,65828
rsu_1200,wire_length_um,1.01158e+06
rsu_b0,bench_chunk_cycles,22741
rsu_b0,bench_round_overhead_cycles,9
rsu_b0,bench_subfield_multipliers,32
rsu_b0,cell_area_um2,14298.8
rsu_b0,chunk_cycles_beyond_array,6357
rsu_b0,core_area_um2,52950.1
rsu_b0,die_area_um2,55196.2
rsu_b0,excepted_endpoints,112
rsu_b0,exceptions,9
rsu_b0,hold_slack_ns,0.005812
rsu_b0,max_delays_ns,1
rsu_b0,period_ns,1
rsu_b0,power_mw,128.363
rsu_b0,setup_slack_ns,0.057847
rsu_b0,synth_cells,71993
rsu_b0,timed_endpoints,65828
rsu_b0,wire_length_um,938784
rsu_compact,bench_chunk_cycles,22741
rsu_compact,bench_round_overhead_cycles,9
rsu_compact,bench_subfield_multipliers,32
rsu_compact,cell_area_um2,14689.8
rsu_compact,chunk_cycles_beyond_array,6357
rsu_compact,core_area_um2,47517.8
rsu_compact,die_area_um2,49646.8
rsu_compact,excepted_endpoints,112
rsu_compact,exceptions,9
rsu_compact,hold_slack_ns,0.004645
rsu_compact,max_delays_ns,1
rsu_compact,period_ns,1
rsu_compact,power_mw,128.509
rsu_compact,setup_slack_ns,0.09891
rsu_compact,synth_cells,71993
rsu_compact,timed_endpoints,65856
rsu_compact,wire_length_um,992190
rsu_compact_m1,bench_chunk_cycles,22741
rsu_compact_m1,bench_round_overhead_cycles,9
rsu_compact_m1,bench_subfield_multipliers,32
rsu_compact_m1,cell_area_um2,14689.8
rsu_compact_m1,chunk_cycles_beyond_array,6357
rsu_compact_m1,core_area_um2,47517.8
rsu_compact_m1,die_area_um2,49646.8
rsu_compact_m1,excepted_endpoints,112
rsu_compact_m1,exceptions,9
rsu_compact_m1,hold_slack_ns,0.004645
rsu_compact_m1,max_delays_ns,1
rsu_compact_m1,period_ns,1
rsu_compact_m1,power_mw,128.509
rsu_compact_m1,setup_slack_ns,0.09891
rsu_compact_m1,synth_cells,72263
rsu_compact_m1,timed_endpoints,65856
rsu_compact_m1,wire_length_um,992506
