# ============================================================================
# metal_final.tcl : metal revision's database, checks and extracted timing
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/session.tcl
set clock_tree_built 1

# The spliced DEF is the revision's layout, read as it stands
set_thread_count $thread_count
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $layout_dir/final.def
read_libraries {SS FF}
read_timing
set_routing_layers -signal $signal_layers -clock $clock_layers
check_macros final
check_supplies final

set_thread_count $route_thread_count
detailed_route -check_only -output_drc $report_dir/final_drc.rpt
set violations [drt::detailed_route_num_drvs]
utl::teeStringBegin
drt::check_drc -output_file $report_dir/final_check_drc.rpt
set check_log [utl::teeStringEnd]
if {![regexp {check_drc: (\d+) violations} $check_log -> all_violations]} {
    error "final: no count from the checker"
}
set_thread_count $thread_count
set wiring_faults [check_wiring]
save_stage final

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
report_checks -path_delay max -scenes SS -to [get_pins {u_fetch.u_requester.issue_ready$_DFF_P_/D}] \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $report_dir/metal_cap_path_routed.rpt
set limit_faults [limit_violations $report_dir/final_electrical.rpt]
report_clock_skew -digits 1 > $report_dir/final_clock.rpt

write_stage_report final "extracted wires" [list "limit violations" $limit_faults \
    "DRC markers" $violations "DRC, all wires" $all_violations "wiring faults" $wiring_faults]
if {$violations > 0 || $wiring_faults > 0} {
    error "final: $violations DRC markers, $wiring_faults wiring faults"
}
