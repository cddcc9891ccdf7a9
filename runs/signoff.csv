name,figure,value
oolong_pie,bench_atoms_per_cycle,0.9808
oolong_pie,bench_cycles,2088
oolong_pie,bench_interactions_per_cycle,7.8161
oolong_pie,bench_sorted_atoms_per_cycle,0.6333
oolong_pie,bench_stream_end_ns,4450.92
oolong_pie,bench_stream_start_ns,2553.84
oolong_pie,cell_area_um2,7302.2
oolong_pie,core_area_um2,240252
oolong_pie,die_area_um2,242377
oolong_pie,excepted_endpoints,4646
oolong_pie,exceptions,18
oolong_pie,hold_slack_ns,0.008727
oolong_pie,max_delays_ns,17.454
oolong_pie,own_power_mw,30.3736
oolong_pie,period_ns,0.909
oolong_pie,power_mw,297.696
oolong_pie,setup_slack_ns,0.015575
oolong_pie,synth_cells,27953
oolong_pie,timed_endpoints,49178
oolong_pie,wire_length_um,1.08929e+06
oolong_pie_eco,bench_atoms_per_cycle,0.9808
oolong_pie_eco,bench_cycles,2088
oolong_pie_eco,bench_interactions_per_cycle,7.8161
oolong_pie_eco,bench_sorted_atoms_per_cycle,0.6333
oolong_pie_eco,cell_area_um2,8018.08
oolong_pie_eco,core_area_um2,240252
oolong_pie_eco,die_area_um2,242377
oolong_pie_eco,excepted_endpoints,2724
oolong_pie_eco,exceptions,15
oolong_pie_eco,hold_slack_ns,0.008073
oolong_pie_eco,max_delays_ns,17.454
oolong_pie_eco,period_ns,0.909
oolong_pie_eco,power_mw,189.447
oolong_pie_eco,setup_slack_ns,0.018716
oolong_pie_eco,synth_cells,28716
oolong_pie_eco,timed_endpoints,49126
oolong_pie_eco,wire_length_um,1.11418e+06
pie_tile,bench_atoms_per_cycle,0.9808
pie_tile,bench_cycles,2088
pie_tile,bench_interactions_per_cycle,7.8161
pie_tile,bench_sorted_atoms_per_cycle,0.6333
pie_tile,bench_stream_end_ns,4450.92
pie_tile,bench_stream_start_ns,2553.84
pie_tile,cell_area_um2,13054.1
pie_tile,core_area_um2,20685.4
pie_tile,die_area_um2,21453.4
pie_tile,excepted_endpoints,0
pie_tile,exceptions,4
pie_tile,hold_slack_ns,0.007712
pie_tile,period_ns,0.909
pie_tile,power_mw,22.3266
pie_tile,setup_slack_ns,0.017109
pie_tile,synth_cells,62117
pie_tile,timed_endpoints,74962
pie_tile,wire_length_um,653410
