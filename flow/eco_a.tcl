# ============================================================================
# eco_a.tcl : ECO A, rotating tie priority in the merge unit
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/session.tcl
source $flow_dir/eco.tcl
set clock_tree_built 1
set eco_name eco_a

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

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# The taps are held from every repair by dont_touch, which also bars the
# edits below, so they are freed here and held again once connected
set taps [dict create]
set channel [open $eco_taps_file r]
foreach line [split [string trim [read $channel]] \n] {
    lassign $line key name inverted
    set net [[block] findNet $name]
    if {$net eq "NULL" || ![$net isDoNotTouch]} {
        error "ECO A: tap $key ($name) is gone or no longer held"
    }
    dict set taps $key [list $net $inverted]
}
close $channel
if {[dict size $taps] != 36} {
    error "ECO A: [dict size $taps] taps listed in $eco_taps_file, not 36"
}
dict for {key tap} $taps {
    [lindex $tap 0] setDoNotTouch 0
}
set merge u_sorter.u_merge
proc merge_flop {name} {
    set inst [[block] findInst "$::merge.$name"]
    if {$inst eq "NULL"} {
        error "ECO A: no flop $::merge.$name"
    }
    return $inst
}

# The core reset reaches the head valid flop's next-state gate on its B pin,
# active high
lassign [head_valid_gate [merge_flop "head_valid\[0\]\$_DFF_P_"]] head_gate load_inverted
if {$load_inverted} {
    error "ECO A: the next state of head valid 0 comes from [[$head_gate getMaster] getName], whose reset input is active low"
}
set reset_net [[$head_gate findITerm B] getNet]

# ----------------------------------------------------------------------------
# Tie pointer
# ----------------------------------------------------------------------------
# Three scan flops on the clock leaf of the generation mask, spliced into the
# mask flop's chain
set mask_flop [merge_flop "mask\[3\]\$_DFF_P_"]
set chain [chain_of $mask_flop]
set neighbour $mask_flop
set added_cells {}
set port_nets [dict create]
for {set bit 0} {$bit < 3} {incr bit} {
    set name [string map [list "mask\\\[3\\\]\$_DFF_P_" "tie_pointer\\\[$bit\\\]\$_DFFE_PP_"] [$mask_flop getName]]
    set flop [add_scan_flop $name $neighbour]
    set neighbour $flop
    lappend added_cells $flop
    dict set port_nets "pointer_n\[$bit\]" [[$flop findITerm QN] getNet]
    set next_net [odb::dbNet_create [block] ${eco_name}_pointer_next_$bit]
    [$flop findITerm D] connect $next_net
    dict set port_nets "pointer_next\[$bit\]" $next_net
}

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
# The old loads of each equal net move to the rotated equal, which the patch
# drives from the equal net and the pointer
set pair 0
for {set i 0} {$i < 7} {incr i} {
    for {set j [expr {$i + 1}]} {$j < 8} {incr j} {
        set equal_net [lindex [dict get $taps equal,$i,$j] 0]
        set first_net [odb::dbNet_create [block] ${eco_name}_equal_first_$pair]
        move_loads $equal_net $first_net
        dict set port_nets "equal\[$pair\]" $equal_net
        dict set port_nets "equal_first\[$pair\]" $first_net
        incr pair
    }
}
for {set bank 0} {$bank < 8} {incr bank} {
    lassign [dict get $taps head_load,$bank] load_net inverted
    if {$inverted} {
        lassign [add_inverter $load_net ${eco_name}_head_load_$bank] inverter load_net
        lappend added_cells $inverter
    }
    dict set port_nets "head_load\[$bank\]" $load_net
    dict set port_nets "head_valid_n\[$bank\]" [[[merge_flop "head_valid\[$bank\]\$_DFF_P_"] findITerm QN] getNet]
    dict set port_nets "mask_n\[$bank\]" [[[merge_flop "mask\[$bank\]\$_DFF_P_"] findITerm QN] getNet]
}
dict set port_nets reset $reset_net
set added_cells [concat $added_cells [insert_patch $eco_patch_netlist $eco_name $port_nets]]
dict for {key tap} $taps {
    [lindex $tap 0] setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Placement, routing and records
# ----------------------------------------------------------------------------
finish_eco $eco_name $added_cells $start_places [dict create $chain 3]
