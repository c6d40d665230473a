# ============================================================================
# node_fetcher_func.sdc : functional mode of the 1 GHz grade, core clock at 1.0 GHz
# ============================================================================

# Clocks
set core_period 1000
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
# Chains 0 to 22 shift on clk and chain 23 on ring_clk
set core_chains {}
for {set chain 0} {$chain < 23} {incr chain} {
    lappend core_chains $chain
}
set core_scan_in  [get_ports [lmap chain $core_chains {string cat "scan_in\[$chain\]"}]]
set core_scan_out [get_ports [lmap chain $core_chains {string cat "scan_out\[$chain\]"}]]

# With scan_en at 0 no scan input reaches a register. The delays keep every
# input constrained, and the shift mode times the chains.
set_input_delay  {*}$core_outside -max 500  $core_scan_in
set_input_delay  {*}$core_outside -min 0    $core_scan_in
set_input_delay  {*}$ring_outside -max 5000 [get_ports {scan_in[23]}]
set_input_delay  {*}$ring_outside -min 0    [get_ports {scan_in[23]}]

# Each scan output follows the last register of its chain. It carries no
# functional data, so it is held to half a period of that chain's clock.
set_output_delay {*}$core_outside -max 500  $core_scan_out
set_output_delay {*}$core_outside -min 0    $core_scan_out
set_output_delay {*}$ring_outside -max 5000 [get_ports {scan_out[23]}]
set_output_delay {*}$ring_outside -min 0    [get_ports {scan_out[23]}]
