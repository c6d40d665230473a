# ============================================================================
# path_classes.tcl : worst setup path of each path class
# ============================================================================

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
source $flow_dir/session.tcl

# STAGE_DB names the database, and WIRES how its wires are timed: placement
# (ideal clocks), tree (estimated wires, built tree), global (global routes)
# or extracted
foreach name {STAGE_DB WIRES} {
    if {![info exists ::env($name)]} {
        error "path classes: set $name"
    }
}
set wires $::env(WIRES)
read_db $::env(STAGE_DB)
read_libraries SS
set clock_tree_built [expr {$wires ne "placement"}]
read_timing
switch -- $wires {
    placement { estimate_parasitics -placement }
    tree      { estimate_parasitics -placement }
    global    { estimate_parasitics -global_routing }
    extracted { extract_parasitics -for_timing -ext_model_file $rcx_rules }
    default   { error "path classes: unknown wires $wires" }
}
read_constraints $sdc_file
if {$clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Classes
set macro_cells [get_cells -quiet -filter "ref_name =~ fake*" *]
set macro_outputs [get_pins -quiet -of_objects $macro_cells -filter "direction == output"]
set macro_inputs [get_pins -quiet -of_objects $macro_cells -filter "direction == input && name != clk"]
set classes [list \
    merge_loop   [list -to [get_pins -hierarchical {u_sorter.u_merge.head_ray*/D u_sorter.u_merge.head_valid*/D u_sorter.u_merge.tie_pointer*/D}]] \
    sram_read    [list -from $macro_outputs] \
    sram_write   [list -to $macro_inputs] \
    pair_ready   [list -from [get_ports pair_ready]] \
    line_valid   [list -from [get_ports line_valid]] \
    req_ready    [list -from [get_ports req_ready]] \
    line_capture [list -from [get_ports line_data*]] \
    pair_out     [list -to [get_ports {pair_valid pair_data*}]]]

set lines [list [format "%-14s %9s  %s" class slack endpoint]]
foreach {class selection} $classes {
    set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$selection]
    if {[llength $paths] == 0} {
        error "path classes: no path in class $class"
    }
    set path [lindex $paths 0]
    lappend lines [format "%-14s %9.1f  %s" $class [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
}
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$report_dir/path_classes.rpt"}]
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
