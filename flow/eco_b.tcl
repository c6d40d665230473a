# ============================================================================
# eco_b.tcl : ECO B, ring-programmable cap on open requests
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/session.tcl
source $flow_dir/eco.tcl
set clock_tree_built 1
set eco_name eco_b

set_thread_count $thread_count
read_db $eco_start_db
read_libraries {SS FF}
read_timing
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------
remove_fillers
set start_places [instance_places]
global_route -start_incremental
set added_cells {}
set port_nets [dict create]

# ----------------------------------------------------------------------------
# Cap registers
# ----------------------------------------------------------------------------
# The ring register joins the ring chain beside the idle close register, and
# its core copy joins a core chain beside the other configuration copy
set ring_neighbour [find_flop "u_ring.u_registers.idle_close\[0\]\$_DFFE_PP_"]
set core_neighbour [find_flop "u_ring.u_config.cfg_idle_close\[0\]\$_DFFE_PP_"]
set ring_chain [chain_of $ring_neighbour]
set core_chain [chain_of $core_neighbour]
foreach {side neighbour pattern} [list \
        ring $ring_neighbour "idle_close\\\[0\\\]" \
        core $core_neighbour "cfg_idle_close\\\[0\\\]"] {
    set start_name [$neighbour getName]
    for {set bit 0} {$bit < 7} {incr bit} {
        set register [expr {$side eq "ring" ? "request_cap" : "cfg_request_cap"}]
        set name [string map [list $pattern "$register\\\[$bit\\\]"] $start_name]
        set flop [add_scan_flop $name $neighbour]
        set neighbour $flop
        lappend added_cells $flop
        dict set port_nets "${side}_cap_n\[$bit\]" [[$flop findITerm QN] getNet]
        set next_net [odb::dbNet_create [block] ${eco_name}_${side}_cap_next_$bit]
        [$flop findITerm D] connect $next_net
        dict set port_nets "${side}_cap_next\[$bit\]" $next_net
    }
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# Ports, behind the buffer that each port meets
dict set port_nets ring_in_valid [true_tap [port_tap ring_in_valid] ${eco_name}_ring_in_valid added_cells]
for {set bit 0} {$bit < 7} {incr bit} {
    dict set port_nets "ring_in_data\[$bit\]" \
        [true_tap [port_tap "ring_in_data\[$bit\]"] ${eco_name}_ring_in_data_$bit added_cells]
}

# Ring node and synchronizers
set node u_ring.u_node
for {set bit 0} {$bit < 3} {incr bit} {
    dict set port_nets "byte_index_n\[$bit\]" [flop_output "$node.byte_index\[$bit\]\$_SDFFE_PP0P_"]
}
for {set bit 0} {$bit < 8} {incr bit} {
    dict set port_nets "address_n\[$bit\]" [flop_output "$node.register_address\[$bit\]\$_DFFE_PP_"]
}
dict set port_nets target_n        [flop_output "$node.target\$_DFFE_PP_"]
dict set port_nets write_command_n [flop_output "$node.write_command\$_DFFE_PP_"]

# Domain resets, taken where every register of the domain takes them
foreach {side synchronizer} {ring u_ring_reset.synced$_DFF_P_ core u_core_reset.synced$_DFF_P_} {
    lassign [domain_reset $synchronizer] reset_net high
    dict set port_nets ${side}_reset [true_tap [list $reset_net [expr {!$high}]] ${eco_name}_${side}_reset added_cells]
}

# The read value of 0x03 joins the ring output register's next state
for {set bit 0} {$bit < 7} {incr bit} {
    lassign [split_d_input [find_flop "$node.ring_out_data\[$bit\]\$_DFF_P_"] ${eco_name}_ring_out_data_$bit] old new
    dict set port_nets "ring_out_data_old\[$bit\]" $old
    dict set port_nets "ring_out_data_next\[$bit\]" $new
}

# Configuration crossing: a cap write flips the toggle, and the core side
# loads its copy with the rest
set config u_ring.u_config
set toggle_flop [find_flop "$config.config_toggle\$_DFFE_PP_"]
dict set port_nets toggle_n [[$toggle_flop findITerm QN] getNet]
lassign [split_d_input $toggle_flop ${eco_name}_toggle_next] old new
dict set port_nets toggle_old $old
dict set port_nets toggle_next $new
dict set port_nets toggle_core_n    [flop_output "$config.u_toggle_sync.q\$_DFF_P_"]
dict set port_nets toggle_seen_n    [flop_output "$config.toggle_seen\$_DFF_P_"]
dict set port_nets loaded_n         [flop_output "$config.loaded\$_DFFE_PP_"]
dict set port_nets reload_request_n [flop_output "$config.reload_request\$_DFF_P_"]

# Requester: the cap term joins the issue_ready flop's next state
set requester u_fetch.u_requester
for {set bit 0} {$bit < 8} {incr bit} {
    dict set port_nets "outstanding_n\[$bit\]" [flop_output "$requester.outstanding\[$bit\]\$_DFFE_PP_"]
}
for {set bit 0} {$bit < 2} {incr bit} {
    dict set port_nets "buffer_count_n\[$bit\]" [flop_output "$requester.buffer_count\[$bit\]\$_DFF_P_"]
}
dict set port_nets req_valid_n [flop_output "$requester.req_valid\$_DFF_P_"]
set ready_flop [find_flop "$requester.issue_ready\$_DFF_P_"]
dict set port_nets issue_ready_n [[$ready_flop findITerm QN] getNet]
lassign [split_d_input $ready_flop ${eco_name}_issue_ready_next] old new
dict set port_nets issue_ready_old $old
dict set port_nets issue_ready_next $new

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
set added_cells [concat $added_cells [insert_patch $eco_patch_netlist $eco_name $port_nets]]

# ----------------------------------------------------------------------------
# Placement, routing and records
# ----------------------------------------------------------------------------
finish_eco $eco_name $added_cells $start_places [dict create $ring_chain 7 $core_chain 7]
