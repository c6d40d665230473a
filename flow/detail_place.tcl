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

# A wide select net can stay over its slew limit where synthesis ties several
# pins of each load cell to it, since repair leaves the ECO taps (the merge's
# head loads) alone. Such a net's loads are split by place into groups behind
# buffers, whole cells together, and repair then sizes the buffers. A tap
# keeps its name and driver, so its dont_touch is lifted only for the split.
estimate_parasitics -placement
free_test_inputs
report_check_types -max_slew -violators > $report_dir/placed_split_slew.rpt
set channel [open $report_dir/placed_split_slew.rpt]
set slew_lines [split [read $channel] "\n"]
close $channel
set slow_nets {}
foreach line $slew_lines {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
        set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
        if {$net ne "" && [lsearch -exact $slow_nets [get_full_name $net]] < 0} {
            lappend slow_nets [get_full_name $net]
        }
    }
}
set split_buffers 0
foreach net_name $slow_nets {
    set loads [get_pins -of_objects [get_nets $net_name] -filter "direction==input"]
    if {[llength $loads] <= $split_group_pins} continue
    set driver [get_pins -of_objects [get_nets $net_name] -filter "direction==output"]
    if {[llength $driver] != 1 || [string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} continue
    set held [[[block] findNet $net_name] isDoNotTouch]
    if {$held} {
        unset_dont_touch [get_nets $net_name]
    }
    set by_cell [dict create]
    foreach pin $loads {
        dict lappend by_cell [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]
    }
    set cells [lsort -real -index 1 [lmap cell_name [dict keys $by_cell] {
        list $cell_name [lindex [[[block] findInst $cell_name] getLocation] 0]}]]
    set group {}
    foreach entry $cells {
        set pins [dict get $by_cell [lindex $entry 0]]
        if {[llength $group] + [llength $pins] > $split_group_pins} {
            insert_buffer -buffer_cell $split_buffer -load_pins $group -buffer_name split_buffer -net_name split_net
            incr split_buffers
            set group {}
        }
        lappend group {*}$pins
    }
    insert_buffer -buffer_cell $split_buffer -load_pins $group -buffer_name split_buffer -net_name split_net
    incr split_buffers
    if {$held} {
        set_dont_touch [get_nets $net_name]
    }
}
if {$split_buffers > 0} {
    estimate_parasitics -placement
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
}
hold_test_inputs
detailed_placement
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
