# ============================================================================
# node_fetcher_shift.sdc : scan shift mode of the 1 GHz grade, both clocks at 100 MHz
# ============================================================================

# Clocks
set core_period 10000
set ring_period 10000
source [file join [file dirname [info script]] node_fetcher_clocks.sdc]

# Test controls
# Scan shift is on, which also holds every clock gate open.
set_case_analysis 1 [get_ports scan_en]
# The reset synchronizers are bypassed, so the tester drives reset directly.
set_case_analysis 1 [get_ports test_mode]
# The tester holds both resets released while the chains shift. Resets
# through the bypass are applied between shifts, as in the capture cycles.
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Tester budgets, from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]
set tester_delay 4000

# Core interfaces and chains 0 to 22
set core_inputs  {ray_valid ray_data[*] req_ready line_valid line_data[*] pair_ready}
set core_outputs {ray_ready req_valid req_addr[*] line_credit pair_valid pair_data[*]}
for {set chain 0} {$chain < 23} {incr chain} {
    lappend core_inputs  "scan_in\[$chain\]"
    lappend core_outputs "scan_out\[$chain\]"
}
set_input_delay  {*}$core_outside -max $tester_delay [get_ports $core_inputs]
set_input_delay  {*}$core_outside -min 0             [get_ports $core_inputs]
set_output_delay {*}$core_outside -max $tester_delay [get_ports $core_outputs]
set_output_delay {*}$core_outside -min 0             [get_ports $core_outputs]

# Control ring and chain 23
set ring_inputs  {ring_in_valid ring_in_data[*] scan_in[23]}
set ring_outputs {ring_out_valid ring_out_data[*] scan_out[23]}
set_input_delay  {*}$ring_outside -max $tester_delay [get_ports $ring_inputs]
set_input_delay  {*}$ring_outside -min 0             [get_ports $ring_inputs]
set_output_delay {*}$ring_outside -max $tester_delay [get_ports $ring_outputs]
set_output_delay {*}$ring_outside -min 0             [get_ports $ring_outputs]
