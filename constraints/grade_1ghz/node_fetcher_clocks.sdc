# ============================================================================
# node_fetcher_clocks.sdc : clocks, derates and clock crossings of the 1 GHz grade
# ============================================================================

# Core and ring clocks
create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they get 10% both ways. The
# list takes every macro library loaded, which serves the two-port
# derivative's register files too.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fake*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fake*]

# Bound on every crossing, one core period
set crossing_bound 1000

# Ring to core: the configuration toggle and the snapshot request enter 2-flop
# synchronizers, and the configuration they qualify is held until the toggle
# has passed them. The bound keeps the held data ahead of the toggle.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $crossing_bound
# The two clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Core to ring: the reload request and the snapshot acknowledge enter 2-flop
# synchronizers, and the counter snapshot is held until the acknowledge has
# passed them. The bound keeps the held data ahead of the acknowledge.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $crossing_bound
# The two clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
