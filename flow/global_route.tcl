# ============================================================================
# global_route.tcl : global routes, congestion and timing on routes
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/session.tcl
set clock_tree_built 1
open_stage cts {SS FF}

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
# The route is allowed to end with overflow so that its congestion report is
# written; the stage then fails on the overflow below.
file mkdir $report_dir
utl::teeStringBegin
global_route -allow_congestion -congestion_report_file $report_dir/global_route_overflow.rpt -verbose
set route_log [utl::teeStringEnd]
set overflow [route_overflow $route_log $report_dir/global_route_congestion.rpt]

# ----------------------------------------------------------------------------
# Timing on global routes
# ----------------------------------------------------------------------------
# Routed clock wires add about 40 ps to the tree, so the constraints are read
# again on these wires: the reference register of the port budgets is the one
# nearest the mean on the wires at hand.
estimate_parasitics -global_routing
read_constraints $sdc_file
set_propagated_clock [all_clocks]
set before [dict create]
foreach corner {SS FF} {
    dict set before $corner [list [corner_slack $corner max] [corner_slack $corner max 1] [corner_slack $corner min]]
}

global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
set_dont_use [get_lib_cells $hold_cells]
set port_buffers [buffer_bare_ports]
detailed_placement
global_connect
utl::teeStringBegin
global_route -end_incremental
set route_log [utl::teeStringEnd]
estimate_parasitics -global_routing
check_macros global_route
check_supplies global_route

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
foreach corner {SS FF} {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1 > $report_dir/global_route_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 1 > $report_dir/global_route_hold_$corner.rpt
}
set limit_faults [limit_violations $report_dir/global_route_electrical.rpt]
report_wire_length -summary -global_route > $report_dir/global_route_wires.rpt

set figures [list overflow $overflow "port buffers added" $port_buffers "limit violations" $limit_faults]
foreach corner {SS FF} {
    lassign [dict get $before $corner] wns tns hold
    lappend figures "before repair $corner" [format "setup WNS %.1f, TNS %.1f, hold WNS %.1f ps" $wns $tns $hold]
}
write_stage_report global_route "global routes" $figures
if {$overflow ne "0"} {
    error "global route: overflow $overflow, see global_route_congestion.rpt"
}
save_stage global_route
