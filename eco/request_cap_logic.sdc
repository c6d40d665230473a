# ============================================================================
# request_cap_logic.sdc : ECO B cells timed against the requester
# ============================================================================
# Arrivals at the taps and required times at the new next states, in ps
# after the launching clock edge. The ring side runs on the 10 ns ring clock
# and is left to the layout's repair.

create_clock -name clk -period 1111

# Taps
set_input_delay 200 -clock clk [get_ports {outstanding_n buffer_count_n req_valid_n issue_ready_n core_cap_n}]
set_input_delay 200 -clock clk [get_ports {toggle_core_n toggle_seen_n loaded_n reload_request_n core_reset ring_cap_n}]
set_input_delay 750 -clock clk [get_ports issue_ready_old]

# Requester and core copy
set_output_delay 300 -clock clk [get_ports issue_ready_next]
set_output_delay 100 -clock clk [get_ports core_cap_next]
set_load 4 [all_outputs]
