name,figure,value
chest,bench_latency_cycles,3851
chest,bench_occasion_cycles,4288
chest,bench_same_context_cycles,5356
chest,bench_tracks,12
chest,cell_area_um2,17623.1
chest,core_area_um2,50746.8
chest,die_area_um2,51738.7
chest,excepted_endpoints,352
chest,exceptions,11
chest,hold_slack_ns,0.003562
chest,latency_margin_cycles,1269
chest,max_delays_ns,1
chest,period_ns,1.01725
chest,power_mw,162.664
chest,setup_slack_ns,0.016001
chest,synth_cells,116627
chest,timed_endpoints,74358
chest,wire_length_um,647543
chest-revb,bench_latency_cycles,3851
chest-revb,bench_occasion_cycles,4288
chest-revb,bench_same_context_cycles,5356
chest-revb,bench_tracks,12
chest-revb,cell_area_um2,17630.9
chest-revb,core_area_um2,50746.8
chest-revb,die_area_um2,51738.7
chest-revb,eco_cells,111
chest-revb,excepted_endpoints,356
chest-revb,exceptions,11
chest-revb,hold_slack_ns,0.00388
chest-revb,latency_margin_cycles,1269
chest-revb,max_delays_ns,1
chest-revb,period_ns,1.01725
chest-revb,power_mw,162.665
chest-revb,setup_slack_ns,0.015992
chest-revb,synth_cells,116706
chest-revb,timed_endpoints,74362
chest-revb,wire_length_um,649595
