# ============================================================================
# merge_tie_logic.sdc : ECO A cells timed against the merge loop
# ============================================================================
# Arrivals at the taps and the pointer flop's required time, in ps after the
# launching clock edge, read from the routed base at the slow corner

create_clock -name clk -period 1111

# Taps
set_input_delay 100 -clock clk [get_ports {pointer_n head_valid_n mask_n reset}]
set_input_delay 520 -clock clk [get_ports equal]
set_input_delay 700 -clock clk [get_ports head_load]

# Loop and pointer
set_output_delay 540 -clock clk [get_ports equal_first]
set_output_delay 110 -clock clk [get_ports pointer_next]
set_load 4 [all_outputs]
