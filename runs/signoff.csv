name,figure,value
pie_tile,bench_atoms_per_cycle,0.9808
pie_tile,bench_cycles,2088
pie_tile,bench_interactions_per_cycle,7.8161
pie_tile,bench_sorted_atoms_per_cycle,0.6432
pie_tile,cell_area_um2,13136.7
pie_tile,core_area_um2,20685.4
pie_tile,die_area_um2,21453.4
pie_tile,excepted_endpoints,0
pie_tile,exceptions,4
pie_tile,hold_slack_ns,0.006956
pie_tile,period_ns,0.909
pie_tile,power_mw,10.2849
pie_tile,setup_slack_ns,0.027571
pie_tile,synth_cells,61941
pie_tile,timed_endpoints,74944
pie_tile,wire_length_um,653623
