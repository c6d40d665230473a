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
node_fetcher,cell_area_um2,9684.91
node_fetcher,cell_power_mw,13.1292
node_fetcher,core_area_um2,45727.5
node_fetcher,die_area_um2,46886.9
node_fetcher,excepted_endpoints,498
node_fetcher,exceptions,11
node_fetcher,hold_slack_ns,0.002172
node_fetcher,max_delays_ns,1.111
node_fetcher,period_ns,1.111
node_fetcher,power_mw,86.8911
node_fetcher,setup_slack_ns,0.109983
node_fetcher,synth_cells,41030
node_fetcher,timed_endpoints,77779
node_fetcher,wire_length_um,674963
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
node_fetcher_eco,cell_area_um2,9709.93
node_fetcher_eco,cell_power_mw,13.2199
node_fetcher_eco,core_area_um2,45727.5
node_fetcher_eco,die_area_um2,46886.9
node_fetcher_eco,excepted_endpoints,526
node_fetcher_eco,exceptions,11
node_fetcher_eco,hold_slack_ns,0.002172
node_fetcher_eco,max_delays_ns,1.111
node_fetcher_eco,period_ns,1.111
node_fetcher_eco,power_mw,86.9952
node_fetcher_eco,setup_slack_ns,0.066204
node_fetcher_eco,synth_cells,41215
node_fetcher_eco,timed_endpoints,77847
node_fetcher_eco,wire_length_um,678153
