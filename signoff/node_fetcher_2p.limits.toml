# node_fetcher_2p: the two-port derivative of the 1 GHz part, limits for sign-off
kind = "block"
kit = "asap7"

# About 48,000 placed cells are planned; this is twice that, as a ceiling.
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks: 1 GHz core and 100 MHz ring in the functional mode, 100 MHz for both in scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Port budgets in the functional mode, by interface: the outside delays of the
# 900 MHz grade, kept absolute, since the neighbours and the wires to them stay
[[timing.port]]
name = "ray_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
against = "mean"

[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
against = "mean"

[[timing.port]]
name = "line_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.445]
against = "mean"

[[timing.port]]
name = "pair_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
against = "mean"

[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 4.0]
against = "mean"

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 4.0]
against = "mean"

# Drivers and loads of every port, in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Throughput: one pair per cycle, sustained, from the workload run's FIGURE pair_rate
[[goal]]
figure = "bench_pair_rate"
min = 1.0

# The order runs, each at four rays a line: no pair lost to a burst of returned lines
[[goal]]
figure = "bench_random_rate"
min = 1.0

[[goal]]
figure = "bench_ascending_rate"
min = 1.0

[[goal]]
figure = "bench_descending_rate"
min = 1.0

[[goal]]
figure = "bench_miss_burst_rate"
min = 1.0

# An outline of its own at the starting utilization, no larger than the base's die
[[goal]]
figure = "die_area_um2"
max = 46887
