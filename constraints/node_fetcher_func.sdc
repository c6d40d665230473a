# ============================================================================
# node_fetcher_func.sdc : functional mode, core clock at 900 MHz
# ============================================================================

# Clocks
set core_period 1111
set ring_period 10000
source [file join [file dirname [info script]] node_fetcher_clocks.sdc]

# Test controls
# Scan shift is off in every functional cycle.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in use in every functional cycle.
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Ray intake
set_input_delay  {*}$core_outside -max 445 [get_ports {ray_valid ray_data[*]}]
set_input_delay  {*}$core_outside -min 0   [get_ports {ray_valid ray_data[*]}]
set_output_delay {*}$core_outside -max 445 [get_ports ray_ready]
set_output_delay {*}$core_outside -min 0   [get_ports ray_ready]

# Node request
set_output_delay {*}$core_outside -max 445 [get_ports {req_valid req_addr[*]}]
set_output_delay {*}$core_outside -min 0   [get_ports {req_valid req_addr[*]}]
set_input_delay  {*}$core_outside -max 445 [get_ports req_ready]
set_input_delay  {*}$core_outside -min 0   [get_ports req_ready]

# Line return and credits
set_input_delay  {*}$core_outside -max 500 [get_ports {line_valid line_data[*]}]
set_input_delay  {*}$core_outside -min 0   [get_ports {line_valid line_data[*]}]
set_output_delay {*}$core_outside -max 445 [get_ports line_credit]
set_output_delay {*}$core_outside -min 0   [get_ports line_credit]

# Pair output
set_output_delay {*}$core_outside -max 555 [get_ports {pair_valid pair_data[*]}]
set_output_delay {*}$core_outside -min 0   [get_ports {pair_valid pair_data[*]}]
set_input_delay  {*}$core_outside -max 555 [get_ports pair_ready]
set_input_delay  {*}$core_outside -min 0   [get_ports pair_ready]

# Control ring
set_input_delay  {*}$ring_outside -max 4000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay  {*}$ring_outside -min 0    [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0    [get_ports {ring_out_valid ring_out_data[*]}]

# Resets
# Both resets change without regard to either clock and reach only the first
# stage of their 2-flop synchronizer. The bound keeps that wire short.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] $crossing_bound
# An asynchronous reset has no hold relation to the clock that samples it.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Scan ports
# With scan_en at 0 the chains carry no data; the shift mode times these ports.
set_false_path -from [get_ports {scan_in[*]}]
# With scan_en at 0 the chains carry no data; the shift mode times these ports.
set_false_path -to [get_ports {scan_out[*]}]
