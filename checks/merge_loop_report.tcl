# ============================================================================
# merge_loop_report.tcl : merge loop and requester paths at SS
# ============================================================================

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
source $flow_dir/session.tcl
set clock_tree_built 1
if {![info exists ::env(LAYOUT_DB)] || ![file readable $::env(LAYOUT_DB)]} {
    error "merge loop report: name a routed database in LAYOUT_DB"
}
set prefix [expr {[info exists ::env(REPORT_PREFIX)] ? $::env(REPORT_PREFIX) : "merge_loop"}]
read_db $::env(LAYOUT_DB)
read_libraries SS
read_timing
extract_parasitics -for_timing -ext_model_file $rcx_rules
read_constraints $sdc_file
set_propagated_clock [all_clocks]

# Loop ends: the head registers, the ECO's tie pointer, and issue_ready
foreach {name pattern} {
    heads       u_sorter.u_merge.head_ray*/D
    tie_pointer u_sorter.u_merge.tie_pointer*/D
    issue_ready u_fetch.u_requester.issue_ready*/D
} {
    set ends [get_pins -quiet -hierarchical $pattern]
    if {[llength $ends] == 0} {
        puts "$name: no such ends"
        continue
    }
    report_checks -path_delay max -to $ends -format full_clock_expanded -digits 1 > ${prefix}_$name.rpt
    set channel [open ${prefix}_$name.rpt r]
    set text [read $channel]
    close $channel
    if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
        error "merge loop report: no slack for $name"
    }
    puts [format "%-12s worst setup slack %.1f ps at SS" $name $slack]
}
