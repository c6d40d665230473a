# ============================================================================
# detail_route.tcl : detailed routing, antennas and DRC clean-up
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/session.tcl
set clock_tree_built 1
open_stage global_route {SS FF}

# ----------------------------------------------------------------------------
# Timing gate
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
read_constraints $sdc_file
set_propagated_clock [all_clocks]
set setup_slack [corner_slack SS max]
set hold_slack [corner_slack FF min]
if {$setup_slack < $route_setup_gate || $hold_slack < $route_hold_gate} {
    error [format "timing on global routes too far off to route: setup %.1f ps at SS, hold %.1f ps at FF" \
               $setup_slack $hold_slack]
}

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
file mkdir $report_dir
set_thread_count $route_thread_count
detailed_route -output_drc $report_dir/detail_route_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
set violations_routed $violations

# Markers the router left are mended in rounds until none is left
set round 0
while {$violations > 0 && $round < $drc_repair_rounds} {
    incr round
    set violations [finish_route]
    puts "DRC clean-up round $round: $violations markers left"
}

# ----------------------------------------------------------------------------
# Timing repair on extracted wires
# ----------------------------------------------------------------------------
# Ends that miss on extracted wires, and broken limits, are repaired, routed
# and extracted again in rounds. A last pass of the router then restores the
# metal patches, which extraction drops, ahead of the checks and the database.
extract_parasitics -for_timing -ext_model_file $rcx_rules
read_constraints $sdc_file
set_propagated_clock [all_clocks]
set routed_slack [list [corner_slack SS max] [corner_slack SS min] [corner_slack FF max] [corner_slack FF min]]
set routed_limits [limit_violations $report_dir/detail_route_limits_before.rpt]

# Hold ends under the margin are repaired here too: on run R4 sign-off's
# timer read hold 0.3 ps below the flow's, and on R8 0.8 ps. Only those ends
# are padded. Without that the repair also pads ends that already meet the
# margin by a few ps, about 1,600 cells in run R9, and their number moved by
# up to 2,000 from run to run.
set routed_setup [tcl::mathfunc::min [lindex $routed_slack 0] [lindex $routed_slack 2]]
set routed_hold [tcl::mathfunc::min [lindex $routed_slack 1] [lindex $routed_slack 3]]
if {$routed_setup < 0 || $routed_hold < $hold_margin || $routed_limits > 0} {
    unset_dont_use [get_lib_cells $hold_cells]
    free_test_inputs
    repair_routed_timing -hold_margin $hold_margin -hold_args {-hold_missed_only} \
        -extract_args [list -ext_model_file $rcx_rules]
    hold_test_inputs
    set_dont_use [get_lib_cells $hold_cells]
    detailed_route -output_drc $report_dir/detail_route_drc.rpt -verbose 1
    set violations [drt::detailed_route_num_drvs]
    while {$violations > 0 && $round < $drc_repair_rounds} {
        incr round
        set violations [finish_route]
        puts "DRC clean-up round $round: $violations markers left"
    }
}
set_thread_count $thread_count

# ----------------------------------------------------------------------------
# Antennas and wiring
# ----------------------------------------------------------------------------
# The kit has no antenna rules; the check runs so that a rule added later is
# not missed.
set antennas [check_antennas -report_file $report_dir/detail_route_antennas.rpt]
set wiring_faults [check_wiring]
check_macros detail_route
check_supplies detail_route

save_stage detail_route

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
# Extraction comes after the database is written, since it drops the
# router's patches.
extract_parasitics -for_timing -ext_model_file $rcx_rules
read_constraints $sdc_file
set_propagated_clock [all_clocks]
foreach corner {SS FF} {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1 > $report_dir/detail_route_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 1 > $report_dir/detail_route_hold_$corner.rpt
}
set limit_faults [limit_violations $report_dir/detail_route_electrical.rpt]
report_wire_length -summary -detailed_route > $report_dir/detail_route_wires.rpt

write_stage_report detail_route "extracted wires" [list \
    "before repair" [format "setup WNS %.1f SS, %.1f FF, hold WNS %.1f SS, %.1f FF ps, %d limit violations" \
                         {*}[lmap index {0 2 1 3} {lindex $routed_slack $index}] $routed_limits] \
    "DRC markers" "$violations_routed after routing, $violations after $round clean-up rounds" \
    "antennas" $antennas "wiring faults" $wiring_faults "limit violations" $limit_faults]

if {$violations > 0 || $antennas > 0 || $wiring_faults > 0} {
    error "detailed route: $violations DRC markers, $antennas antenna violations, $wiring_faults wiring faults"
}
