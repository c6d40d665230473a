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
# Decap
# ----------------------------------------------------------------------------
# Occupied ranges of each row line, from every placed instance but those
# named by skip, and from hard blockages and macro halos. A row line may hold
# several rows where macros cut it.
proc row_occupancy {{skip {}}} {
    set rows [[block] getRows]
    set row_base [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
    set row_pitch [dbu $::row_height]
    set line_count 0
    foreach row $rows {
        set offset [expr {[[$row getBBox] yMin] - $row_base}]
        if {$offset % $row_pitch} {
            error "decap: row [$row getName] is not on the row pitch"
        }
        set line_count [expr {max($line_count, $offset / $row_pitch + 1)}]
    }
    set areas {}
    foreach inst [[block] getInsts] {
        if {![$inst isPlaced] || [string match $skip [$inst getName]]} continue
        set box [$inst getBBox]
        lappend areas [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            lappend areas [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                                [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
        }
    }
    foreach blockage [[block] getBlockages] {
        if {![$blockage isSoft]} {
            set box [$blockage getBBox]
            lappend areas [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set occupied [dict create]
    foreach area $areas {
        lassign $area x0 y0 x1 y1
        set first_line [expr {max(0, ($y0 - $row_base) / $row_pitch)}]
        set last_line [expr {min($line_count - 1, ($y1 - 1 - $row_base) / $row_pitch)}]
        for {set line $first_line} {$line <= $last_line} {incr line} {
            dict lappend occupied $line [list $x0 $x1]
        }
    }
    return [list $rows $row_base $row_pitch $occupied]
}

# Decap goes in before detailed routing, so that the router sees it. In each
# row it takes at most decap_row_share of the free sites, and keeps
# decap_keep_sites free beside every cell, so that the routed repair finds a
# legal site next to the cells that it buffers or upsizes. The cells are
# fixed; fillers take the rest of the row after the repair.
proc place_decap {} {
    set masters {}
    foreach name $::decap_cells {
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} {
            error "decap: no cell $name"
        }
        lappend masters [list [expr {[$master getWidth] / [dbu $::site_width]}] $master]
    }
    set masters [lsort -integer -decreasing -index 0 $masters]
    set site [dbu $::site_width]
    set keep $::decap_keep_sites

    lassign [row_occupancy] rows row_base row_pitch occupied

    set placed 0
    set area 0.0
    set free_total 0
    set index 0
    foreach row $rows {
        incr index
        set box [$row getBBox]
        set x0 [$box xMin]
        set line [expr {([$box yMin] - $row_base) / $row_pitch}]
        set spans {}
        if {[dict exists $occupied $line]} {
            foreach span [lsort -integer -index 0 [dict get $occupied $line]] {
                lassign $span start end
                if {$end > $x0 && $start < [$box xMax]} {
                    lappend spans [list [expr {max($start, $x0)}] [expr {min($end, [$box xMax])}]]
                }
            }
        }
        lappend spans [list [$box xMax] [$box xMax]]
        # Free gaps in sites, between the cells of the row
        set gaps {}
        set free 0
        set cursor $x0
        foreach span $spans {
            lassign $span start end
            if {$start > $cursor} {
                lappend gaps [list [expr {($cursor - $x0 + $site - 1) / $site}] [expr {($start - $x0) / $site}]]
                incr free [expr {($start - $cursor) / $site}]
            }
            set cursor [expr {max($cursor, $end)}]
        }
        incr free_total $free
        set budget [expr {int($free * $::decap_row_share)}]
        foreach gap $gaps {
            lassign $gap first last
            set first [expr {$first + $keep}]
            set last [expr {$last - $keep}]
            foreach entry $masters {
                lassign $entry width master
                while {$last - $first >= $width && $budget >= $width} {
                    set inst [odb::dbInst_create [block] $master decap_${index}_$first]
                    $inst setOrient [$row getOrient]
                    $inst setLocation [expr {$x0 + $first * $site}] [$box yMin]
                    $inst setPlacementStatus FIRM
                    incr first $width
                    incr budget -$width
                    incr placed
                    set area [expr {$area + [master_area $master]}]
                }
            }
        }
    }
    global_connect
    return [list $placed $area $free_total]
}

# Ends captured at the named macros, or at the registers that a pattern
# names, are padded further in the routed repair: their clock pins take a
# hold uncertainty of their own, the constraints' hold uncertainty there plus
# the extra. The constraints' value is read from the timer as the rise of the
# group's worst hold slack with the pins' own uncertainty at 0. Returns the
# pins, whose own uncertainty is removed after the repair.
proc raise_macro_hold_margin {extras} {
    set raised {}
    dict for {group extra} $extras {
        set cells [get_cells -quiet -hierarchical -filter "ref_name == $group"]
        if {[llength $cells] == 0} {
            set cells [get_cells -quiet $group]
        }
        if {[llength $cells] == 0} {
            error "routed hold margin: no instance of $group"
        }
        set clock_pins [get_pins -of_objects $cells -filter "direction == input && is_clock"]
        set before [macro_hold_slack $cells]
        set_clock_uncertainty -hold 0 $clock_pins
        set uncertainty [expr {[macro_hold_slack $cells] - $before}]
        set_clock_uncertainty -hold [expr {$uncertainty + $extra}] $clock_pins
        puts [format "routed hold margin: %d clock pins of %s at %.1f ps of hold uncertainty, the constraints' %.1f plus %.1f" \
                  [llength $clock_pins] $group [expr {$uncertainty + $extra}] $uncertainty $extra]
        lappend raised {*}$clock_pins
    }
    return $raised
}

proc macro_hold_slack {macros} {
    set path [lindex [find_timing_paths -path_delay min -to $macros] 0]
    if {$path eq ""} {
        error "routed hold margin: no hold check at [get_full_name [lindex $macros 0]]"
    }
    return [sta::time_sta_ui [$path slack]]
}

# The fixed decap would leave the repair's legalizer no way to close up
# one-site gaps beside its new cells (DPL-0002 undid the repair's round on
# trial G2), so it is lifted for the repair and put back where its sites are
# still free. Every decap put back stands where the router saw it.
proc lift_decap {} {
    set lifted {}
    foreach inst [[block] getInsts] {
        if {![string match decap_* [$inst getName]]} continue
        lappend lifted [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
    }
    return $lifted
}

proc restore_decap {lifted} {
    if {[llength $lifted] == 0} {
        return 0
    }
    lassign [row_occupancy decap_*] rows row_base row_pitch occupied
    set dropped 0
    foreach entry $lifted {
        lassign $entry name master_name x y orient
        set master [[ord::get_db] findMaster $master_name]
        set line [expr {($y - $row_base) / $row_pitch}]
        set x1 [expr {$x + [$master getWidth]}]
        set free 1
        if {[dict exists $occupied $line]} {
            foreach span [dict get $occupied $line] {
                if {[lindex $span 0] < $x1 && [lindex $span 1] > $x} {
                    set free 0
                    break
                }
            }
        }
        if {!$free} {
            incr dropped
            continue
        }
        set inst [odb::dbInst_create [block] $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
    }
    global_connect
    return $dropped
}

set decap_figures {0 0.0 0}
if {[llength $decap_cells] > 0} {
    set decap_figures [place_decap]
    puts [format "decap: %d cells, %.1f um2" {*}[lrange $decap_figures 0 1]]
    check_placement -verbose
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
set raised_pins [raise_macro_hold_margin $routed_hold_extra]
set routed_slack [list [corner_slack SS max] [corner_slack SS min] [corner_slack FF max] [corner_slack FF min]]
set routed_limits [limit_violations $report_dir/detail_route_limits_before.rpt]

# Hold ends under the margin are repaired here too: on run R4 sign-off's
# timer read hold 0.3 ps below the flow's, and on R8 0.8 ps. Only those ends
# are padded. Without that the repair also pads ends that already meet the
# margin by a few ps, about 1,600 cells in run R9, and their number moved by
# up to 2,000 from run to run.
set routed_setup [tcl::mathfunc::min [lindex $routed_slack 0] [lindex $routed_slack 2]]
set routed_hold [tcl::mathfunc::min [lindex $routed_slack 1] [lindex $routed_slack 3]]
set repair_cells 0
set decap_dropped 0
if {$routed_setup < 0 || $routed_hold < $routed_hold_margin || $routed_limits > 0} {
    set decap_removed [lift_decap]
    set cells_before [llength [[block] getInsts]]
    unset_dont_use [get_lib_cells $hold_cells]
    free_test_inputs
    repair_routed_timing -hold_margin $routed_hold_margin -hold_args {-hold_missed_only} \
        -extract_args [list -ext_model_file $rcx_rules]
    hold_test_inputs
    set_dont_use [get_lib_cells $hold_cells]
    set repair_cells [expr {[llength [[block] getInsts]] - $cells_before}]
    set decap_dropped [restore_decap $decap_removed]
    detailed_route -output_drc $report_dir/detail_route_drc.rpt -verbose 1
    set violations [drt::detailed_route_num_drvs]
    while {$violations > 0 && $round < $drc_repair_rounds} {
        incr round
        set violations [finish_route]
        puts "DRC clean-up round $round: $violations markers left"
    }
}
if {[llength $raised_pins] > 0} {
    unset_clock_uncertainty -hold $raised_pins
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
    "antennas" $antennas "wiring faults" $wiring_faults "limit violations" $limit_faults \
    "decap" [format "%d cells, %.1f um2" {*}[lrange $decap_figures 0 1]] \
    "routed repair" "$repair_cells cells added, $decap_dropped decap cells given up" \
    "hold margin" [join [concat [list "$routed_hold_margin ps"] \
                           [lmap {master extra} $routed_hold_extra {string cat "$extra ps more at $master"}]] ", "]]

if {$violations > 0 || $antennas > 0 || $wiring_faults > 0} {
    error "detailed route: $violations DRC markers, $antennas antenna violations, $wiring_faults wiring faults"
}
