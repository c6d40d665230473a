name,figure,value
node_fetcher,bench_ascending_rate,1
node_fetcher,bench_cycles,13786
node_fetcher,bench_descending_rate,1
node_fetcher,bench_least_rays_per_line,4
node_fetcher,bench_miss_burst_rate,0.991975
node_fetcher,bench_pair_rate,1
node_fetcher,bench_random_rate,0.99955
node_fetcher,bench_rays_per_line,4.068
node_fetcher,bench_run_length,22
node_fetcher,bench_short_burst_rate,0.718051
node_fetcher,bench_single_ray_rate,0.868122
node_fetcher,cell_area_um2,9791.84
node_fetcher,core_area_um2,45727.5
node_fetcher,die_area_um2,46886.9
node_fetcher,excepted_endpoints,500
node_fetcher,exceptions,11
node_fetcher,hold_slack_ns,0.008871
node_fetcher,max_delays_ns,1.111
node_fetcher,period_ns,1.111
node_fetcher,power_mw,87.9667
node_fetcher,setup_slack_ns,0.106083
node_fetcher,synth_cells,41452
node_fetcher,timed_endpoints,76782
node_fetcher,wire_length_um,679626
