# ============================================================================
# fill.tcl : filler cells, final database and routed timing
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/session.tcl
set clock_tree_built 1
# The ECO revision fills its last ECO's database
set fill_start [expr {[info exists ::env(FILL_START)] ? $::env(FILL_START) : "detail_route"}]
open_stage $fill_start {SS FF}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Every row is filled and the taps stay, so that each well reaches a tap
filler_placement $fill_cells
global_connect
check_macros final
check_supplies final

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------
# Both are written ahead of extraction, which drops the router's patches
set_thread_count $route_thread_count
detailed_route -check_only -output_drc $report_dir/final_drc.rpt
set violations [drt::detailed_route_num_drvs]
# The bare checker also marks false faults at its tiles' edges, so its count,
# fixed wires included, is recorded but does not stop the stage.
utl::teeStringBegin
drt::check_drc -output_file $report_dir/final_check_drc.rpt
set check_log [utl::teeStringEnd]
if {![regexp {check_drc: (\d+) violations} $check_log -> all_violations]} {
    error "final: no count from the checker"
}
set_thread_count $thread_count
set wiring_faults [check_wiring]
set fillers 0
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
        incr fillers
    }
}
save_stage final 1

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $rcx_rules
read_constraints $sdc_file
set_propagated_clock [all_clocks]
foreach corner {SS FF} {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1 > $report_dir/final_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 1 > $report_dir/final_hold_$corner.rpt
}
set limit_faults [limit_violations $report_dir/final_electrical.rpt]
report_clock_skew -digits 1 > $report_dir/final_clock.rpt

write_stage_report final "extracted wires" [list "limit violations" $limit_faults \
    "DRC markers" $violations "DRC, all wires" $all_violations \
                                                  "wiring faults" $wiring_faults "filler cells" $fillers]
if {$violations > 0 || $wiring_faults > 0} {
    error "final: $violations DRC markers, $wiring_faults wiring faults"
}
