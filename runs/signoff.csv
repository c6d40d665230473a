name,figure,value
node_fetcher,bench_ascending_rate,1
node_fetcher,bench_cycles,74164
node_fetcher,bench_descending_rate,0.999525
node_fetcher,bench_least_rays_per_line,4
node_fetcher,bench_miss_burst_rate,0.998576
node_fetcher,bench_pair_rate,1
node_fetcher,bench_random_rate,0.999525
node_fetcher,bench_rays_per_line,4.075
node_fetcher,bench_run_length,19
node_fetcher,bench_short_burst_rate,0.707062
node_fetcher,bench_single_ray_rate,0.868825
node_fetcher,cell_area_um2,9758.22
node_fetcher,cell_power_mw,13.1052
node_fetcher,core_area_um2,45727.5
node_fetcher,die_area_um2,46886.9
node_fetcher,excepted_endpoints,500
node_fetcher,exceptions,11
node_fetcher,hold_slack_ns,0.003338
node_fetcher,max_delays_ns,1.111
node_fetcher,period_ns,1.111
node_fetcher,power_mw,86.8615
node_fetcher,setup_slack_ns,0.113785
node_fetcher,synth_cells,41199
node_fetcher,timed_endpoints,77956
node_fetcher,wire_length_um,679980
node_fetcher_1ghz,bench_ascending_rate,1
node_fetcher_1ghz,bench_cycles,75151
node_fetcher_1ghz,bench_descending_rate,1
node_fetcher_1ghz,bench_least_rays_per_line,4
node_fetcher_1ghz,bench_longest_tie_wait,7
node_fetcher_1ghz,bench_miss_burst_rate,1
node_fetcher_1ghz,bench_pair_rate,1
node_fetcher_1ghz,bench_random_rate,0.999525
node_fetcher_1ghz,bench_rays_per_line,4.075
node_fetcher_1ghz,bench_run_length,19
node_fetcher_1ghz,bench_short_burst_rate,0.708769
node_fetcher_1ghz,bench_single_ray_rate,0.869529
node_fetcher_1ghz,cell_area_um2,9747.42
node_fetcher_1ghz,cell_power_mw,14.4873
node_fetcher_1ghz,core_area_um2,45727.5
node_fetcher_1ghz,die_area_um2,46886.9
node_fetcher_1ghz,excepted_endpoints,528
node_fetcher_1ghz,exceptions,11
node_fetcher_1ghz,hold_slack_ns,0.003287
node_fetcher_1ghz,max_delays_ns,1
node_fetcher_1ghz,period_ns,1
node_fetcher_1ghz,power_mw,96.2911
node_fetcher_1ghz,setup_slack_ns,0.045625
node_fetcher_1ghz,synth_cells,41237
node_fetcher_1ghz,timed_endpoints,78024
node_fetcher_1ghz,wire_length_um,649588
node_fetcher_eco,bench_ascending_rate,1
node_fetcher_eco,bench_cycles,74164
node_fetcher_eco,bench_descending_rate,0.999525
node_fetcher_eco,bench_least_rays_per_line,4
node_fetcher_eco,bench_longest_tie_wait,7
node_fetcher_eco,bench_miss_burst_rate,0.999525
node_fetcher_eco,bench_pair_rate,1
node_fetcher_eco,bench_random_rate,0.999525
node_fetcher_eco,bench_rays_per_line,4.075
node_fetcher_eco,bench_run_length,19
node_fetcher_eco,bench_short_burst_rate,0.707062
node_fetcher_eco,bench_single_ray_rate,0.870235
node_fetcher_eco,cell_area_um2,9783.82
node_fetcher_eco,cell_power_mw,13.1989
node_fetcher_eco,core_area_um2,45727.5
node_fetcher_eco,die_area_um2,46886.9
node_fetcher_eco,excepted_endpoints,528
node_fetcher_eco,exceptions,11
node_fetcher_eco,hold_slack_ns,0.002668
node_fetcher_eco,max_delays_ns,1.111
node_fetcher_eco,period_ns,1.111
node_fetcher_eco,power_mw,86.9677
node_fetcher_eco,setup_slack_ns,0.1014
node_fetcher_eco,synth_cells,41237
node_fetcher_eco,timed_endpoints,78024
node_fetcher_eco,wire_length_um,683467
node_fetcher_metal,bench_ascending_rate,1
node_fetcher_metal,bench_cycles,74164
node_fetcher_metal,bench_descending_rate,0.999525
node_fetcher_metal,bench_least_rays_per_line,4
node_fetcher_metal,bench_miss_burst_rate,0.999525
node_fetcher_metal,bench_pair_rate,1
node_fetcher_metal,bench_random_rate,0.999525
node_fetcher_metal,bench_rays_per_line,4.075
node_fetcher_metal,bench_run_length,19
node_fetcher_metal,bench_short_burst_rate,0.707062
node_fetcher_metal,bench_single_ray_rate,0.870235
node_fetcher_metal,cell_area_um2,9758.22
node_fetcher_metal,cell_power_mw,13.1138
node_fetcher_metal,core_area_um2,45727.5
node_fetcher_metal,die_area_um2,46886.9
node_fetcher_metal,excepted_endpoints,528
node_fetcher_metal,exceptions,11
node_fetcher_metal,hold_slack_ns,0.00274
node_fetcher_metal,max_delays_ns,1.111
node_fetcher_metal,period_ns,1.111
node_fetcher_metal,power_mw,86.87
node_fetcher_metal,setup_slack_ns,0.112155
node_fetcher_metal,synth_cells,41205
node_fetcher_metal,timed_endpoints,77984
node_fetcher_metal,wire_length_um,683725
