name,figure,value
node_fetcher,bench_ascending_rate,1
node_fetcher,bench_cycles,73840
node_fetcher,bench_descending_rate,1
node_fetcher,bench_least_rays_per_line,4
node_fetcher,bench_miss_burst_rate,0.991975
node_fetcher,bench_pair_rate,1
node_fetcher,bench_random_rate,0.99955
node_fetcher,bench_rays_per_line,4.068
node_fetcher,bench_run_length,22
node_fetcher,bench_short_burst_rate,0.718051
node_fetcher,bench_single_ray_rate,0.868122
node_fetcher,cell_area_um2,9760.26
node_fetcher,core_area_um2,45727.5
node_fetcher,die_area_um2,46886.9
node_fetcher,excepted_endpoints,500
node_fetcher,exceptions,11
node_fetcher,hold_slack_ns,0.001965
node_fetcher,max_delays_ns,1.111
node_fetcher,period_ns,1.111
node_fetcher,power_mw,88.2863
node_fetcher,setup_slack_ns,0.105651
node_fetcher,synth_cells,41452
node_fetcher,timed_endpoints,78160
node_fetcher,wire_length_um,664927
node_fetcher_eco,bench_ascending_rate,1
node_fetcher_eco,bench_cycles,73840
node_fetcher_eco,bench_descending_rate,1
node_fetcher_eco,bench_least_rays_per_line,4
node_fetcher_eco,bench_longest_tie_wait,7
node_fetcher_eco,bench_miss_burst_rate,0.984513
node_fetcher_eco,bench_pair_rate,1
node_fetcher_eco,bench_random_rate,0.99955
node_fetcher_eco,bench_rays_per_line,4.068
node_fetcher_eco,bench_run_length,22
node_fetcher_eco,bench_short_burst_rate,0.718051
node_fetcher_eco,bench_single_ray_rate,0.868122
node_fetcher_eco,cell_area_um2,9785.37
node_fetcher_eco,core_area_um2,45727.5
node_fetcher_eco,die_area_um2,46886.9
node_fetcher_eco,excepted_endpoints,528
node_fetcher_eco,exceptions,11
node_fetcher_eco,hold_slack_ns,0.002001
node_fetcher_eco,max_delays_ns,1.111
node_fetcher_eco,period_ns,1.111
node_fetcher_eco,power_mw,88.3903
node_fetcher_eco,setup_slack_ns,0.100168
node_fetcher_eco,synth_cells,41592
node_fetcher_eco,timed_endpoints,78228
node_fetcher_eco,wire_length_um,668475
