# node_fetcher_1ghz: the 1 GHz speed grade of the next stepping, limits for sign-off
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

# The same slot in the GPU: die 429.84 x 109.08 um, as the 900 MHz grade
[[goal]]
figure = "die_area_um2"
min = 46886
max = 46887
