# ============================================================================
# detail_place.tcl : repair, legal placement and placed timing
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/session.tcl
open_stage scan_stitch

# ----------------------------------------------------------------------------
# Repair and legalize
# ----------------------------------------------------------------------------
# Repair runs with the test inputs free, so that the scan enable and test
# mode trees are built to their real slews, and keeps a margin on the limits
# for the routes to come.
estimate_parasitics -placement
free_test_inputs
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
hold_test_inputs
detailed_placement
improve_placement -random_seed $place_seed
global_connect
check_macros placed
check_supplies placed
check_endpoints placed

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
file mkdir $report_dir
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $report_dir/placed_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/placed_hold.rpt
report_tns -digits 1 > $report_dir/placed_tns.rpt
report_worst_slack -max -digits 1 >> $report_dir/placed_tns.rpt
set limit_faults [limit_violations $report_dir/placed_electrical.rpt]
report_design_area > $report_dir/placed_area.rpt

# Buffer tree behind the scan enable port
set tree_cells 0
set largest_fanout 0
set pending [list [[[block] findBTerm scan_en] getNet]]
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
            incr tree_cells
            lappend pending [[$inst findITerm Y] getNet]
        }
    }
    set largest_fanout [expr {max($largest_fanout, $loads)}]
}
set scan_tree "$tree_cells buffers and inverters, largest fanout $largest_fanout"

set routable [check_routability -allow_congestion -report_file $report_dir/placed_congestion.rpt]
set congestion [expr {$routable ? "routes clean" : "congested, see placed_congestion.rpt"}]

save_stage placed 1
write_verilog $layout_dir/placed.v
write_stage_report placed 1 [list "scan enable" $scan_tree "congestion" $congestion \
                                "limit violations" $limit_faults]
