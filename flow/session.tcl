# ============================================================================
# session.tcl : loading, saving and reporting shared by the stages
# ============================================================================

set stage_start [clock milliseconds]

# One corner is read plainly; several are defined first and each gets its own
# libraries, so that repair and reports see all of them at once.
proc read_libraries {{corners SS}} {
    set ::corners $corners
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        foreach lib $::liberty_files($corner) {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $lib
            } else {
                read_liberty $lib
            }
        }
    }
}

# Derates and uncertainty come with the constraints. Once the tree is built,
# the constraints are read on estimated wires, since the port budgets count
# from the registers' mean clock arrival.
proc read_timing {} {
    source $::rc_file
    set_wire_rc -clock -layer $::clock_wire_layer
    set_dont_use $::dont_use_cells
    set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
    if {$tree_built} {
        estimate_parasitics -placement
    }
    read_constraints $::sdc_file
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }
}

# A warning while the constraints are read stops the stage: the timer only
# warns about a name that matches nothing, and the constraint is then lost.
# False paths to ports are noted, since the timer lists their ends as
# unconstrained.
proc read_constraints {file} {
    set ::false_path_ends {}
    trace add execution set_false_path enter note_false_path
    utl::teeStringBegin
    set failed [catch {read_sdc $file} message]
    set output [utl::teeStringEnd]
    trace remove execution set_false_path enter note_false_path
    if {$failed} {
        error "constraints [file tail $file]: $message"
    }
    set warnings [regexp -all -inline -line {^\[WARNING [^\]]*\].*$} $output]
    if {[llength $warnings] > 0} {
        error "constraints [file tail $file]: [llength $warnings] warnings, the first: [lindex $warnings 0]"
    }
}

proc note_false_path {command operation} {
    set at [lsearch -exact $command -to]
    if {$at < 0} {
        return
    }
    foreach object [lindex $command [expr {$at + 1}]] {
        if {[catch {get_full_name $object} name] == 0} {
            lappend ::false_path_ends $name
        }
    }
}

proc open_stage {previous {corners SS}} {
    set_thread_count $::thread_count
    read_db $::layout_dir/$previous.odb
    read_libraries $corners
    read_timing
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc save_stage {stage {with_def 0}} {
    write_db $::layout_dir/$stage.odb
    if {$with_def} {
        write_def $::layout_dir/$stage.def
    }
}

proc block {} {
    return [ord::get_db_block]
}

proc um {value} {
    return [expr {double($value) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
    return [expr {round($value * [[block] getDbUnitsPerMicron])}]
}

# A macro is found by its master and the wrapper instance in its name
proc find_macro {kind index} {
    set master $::macro_master($kind)
    set instance u_$kind[expr {$index eq "" ? "" : "_$index"}]
    set pattern "(^|\[./\])$instance\[./\]"
    set found {}
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern $name]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro $instance of $master: [llength $found] matches"
    }
    return [lindex $found 0]
}

# Distance from a macro's pin edge out to the nearest M5 track beyond it, in
# um. The pins are on the west edge at R0 and on the east edge at MY.
proc pin_edge_track_offset {llx width orient} {
    set grid [[block] findTrackGrid [[[ord::get_db] getTech] findLayer M5]]
    lassign [$grid getGridPatternX 0] origin count pitch
    if {$orient eq "MY"} {
        return [um [expr {($origin - [dbu [expr {$llx + $width}]]) % $pitch}]]
    }
    return [um [expr {([dbu $llx] - $origin) % $pitch}]]
}

# Removes cells that drive nothing any more, and what fed only them
proc remove_dead_logic {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return
        }
        set driver [$iterm getInst]
    }
    set inputs {}
    if {$driver ne ""} {
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        remove_dead_logic $input
    }
}

# Every port that switches meets a one-input cell beside its pin, so that the
# parent sees one known pin and drive there. Repair and the hold repair already
# put buffers, inverters or delay cells on most port nets, and can take them
# off again, so this runs after each repair and only where a port still meets
# logic.
proc buffer_bare_ports {} {
    set core [[block] getCoreArea]
    set inset [expr {2 * $::row_height}]
    set added 0
    foreach bterm [[block] getBTerms] {
        set net [$bterm getNet]
        set name [$bterm getName]
        if {$net eq "NULL" || $name in $::clock_ports || [$bterm getSigType] in {POWER GROUND}} continue
        set bare 0
        foreach iterm [$net getITerms] {
            if {![regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
                set bare 1
            }
        }
        if {!$bare} continue

        set box [$bterm getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + [dbu $inset]), [$core yMax] - [dbu $inset])}]
        set label [string map {[ _ ] {}} $name]
        if {[$bterm getIoType] eq "INPUT"} {
            set where [list -net [get_nets [$net getName]]]
        } else {
            set where [list -load_pins [get_ports $name]]
        }
        insert_buffer -buffer_cell $::port_buffer {*}$where -location [list [um $x] [um $y]] \
            -buffer_name port_buffer_$label -net_name port_net_$label
        incr added
    }
    return $added
}

# The timer gives no slew to a net that case analysis holds constant, so the
# limits of the scan enable and test mode trees are judged and repaired with
# both inputs free. Neither has an input delay in the functional mode, so
# freeing them adds no timed path.
proc free_test_inputs {} {
    unset_case_analysis [get_ports $::test_inputs]
}

proc hold_test_inputs {} {
    set_case_analysis 0 [get_ports $::test_inputs]
}

# Slew, capacitance and fanout violations, written to a report and counted
proc limit_violations {file} {
    free_test_inputs
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
    hold_test_inputs
    set channel [open $file]
    set text [read $channel]
    close $channel
    return [regexp -all {VIOLATED} $text]
}

# Scan flops of one chain in shift order, from its scan input through the
# buffers and inverters that repair may have put on the shift path
proc chain_flops {index} {
    set flops {}
    set net [[[block] findBTerm "scan_in\[$index\]"] getNet]
    set pending [list $net]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend flops $inst
                lappend pending [[$inst findITerm QN] getNet]
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $flops
}

# Total overflow from the final congestion table of a global route, which is
# also kept, with the tightest area, as the stage's congestion summary
proc route_overflow {route_log summary} {
    set start [string last {[INFO GRT-0096]} $route_log]
    set table [string range $route_log $start end]
    if {$start < 0 || ![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $table total overflow]} {
        error "no congestion table in the global route's output"
    }
    set channel [open $summary w]
    puts $channel [string range $table 0 [expr {[string first $total $table] + [string length $total] - 1}]]
    puts $channel [join [regexp -all -inline -line {^\[INFO GRT-(?:9011|9038|0018)\].*$} $route_log] \n]
    close $channel
    return $overflow
}

# Clock arrival of a rising edge at a pin, midway between early and late, in ps
proc clock_arrival {pin corner {clock clk}} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no arrival of $clock at [get_full_name $pin] in $corner"
    }
    return [expr {($early + $late) / 2.0}]
}

proc master_area {master} {
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Counts and areas by the sign-off definition: cells, taps and macros over the core
proc layout_figures {} {
    set cells 0
    set cell_area 0.0
    set tap_area 0.0
    set macro_area 0.0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        set type [$master getType]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + [master_area $master]}]
        } elseif {$type eq "CORE_WELLTAP"} {
            set tap_area [expr {$tap_area + [master_area $master]}]
        } elseif {![string match CORE_SPACER $type] && ![string match *FILLER* [$master getName]]} {
            incr cells
            set cell_area [expr {$cell_area + [master_area $master]}]
        }
    }
    set core [[block] getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
    return [dict create cells $cells cell_area $cell_area tap_area $tap_area macro_area $macro_area \
                core_width [um [$core dx]] core_height [um [$core dy]] utilization $utilization]
}

# Slack of one corner in ps: side max is setup, min is hold
proc corner_slack {corner side {total 0}} {
    set scene [lindex [sta::scenes] 0]
    foreach candidate [sta::scenes] {
        if {[$candidate name] eq $corner} {
            set scene $candidate
        }
    }
    if {$total} {
        return [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    return [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
}

# Timed tells what the wires are taken from; 1 finds it from the placement
proc write_stage_report {stage {timed 1} {extra {}}} {
    file mkdir $::report_dir
    set figures [layout_figures]
    set lines [list "stage          $stage"]
    lappend lines [format "core           %.2f x %.2f um" [dict get $figures core_width] [dict get $figures core_height]]
    lappend lines [format "cells          %d" [dict get $figures cells]]
    lappend lines [format "cell area      %.1f um2" [dict get $figures cell_area]]
    lappend lines [format "macro area     %.1f um2" [dict get $figures macro_area]]
    lappend lines [format "utilization    %.2f %%" [dict get $figures utilization]]
    if {$timed ne "0"} {
        set placed 0
        foreach inst [[block] getInsts] {
            if {[[$inst getMaster] getType] eq "CORE"} {
                set placed [$inst isPlaced]
                break
            }
        }
        if {$timed eq "1"} {
            set timed [expr {$placed ? {wires estimated from placement} : {zero-length wires}}]
        }
        lappend lines "timed on       $timed"
        foreach corner $::corners {
            lappend lines [format "setup WNS %-4s %.1f ps" $corner [corner_slack $corner max]]
            lappend lines [format "setup TNS %-4s %.1f ps" $corner [corner_slack $corner max 1]]
            lappend lines [format "hold WNS %-5s %.1f ps" $corner [corner_slack $corner min]]
            lappend lines [format "hold TNS %-5s %.1f ps" $corner [corner_slack $corner min 1]]
        }
    }
    foreach {label value} $extra {
        lappend lines [format "%-14s %s" $label $value]
    }
    lappend lines [format "run time       %.0f s" [expr {([clock milliseconds] - $::stage_start) / 1000.0}]]
    set report [open $::report_dir/$stage.rpt w]
    puts $report [join $lines \n]
    close $report
    puts [join $lines \n]
}

# ----------------------------------------------------------------------------
# Stage checks
# ----------------------------------------------------------------------------
# An end that the timer lists as unconstrained passes only if a timed path
# reaches it after all (a bound from set_max_delay), no path reaches it (cut
# by a false path from its start), or a false path names it.
proc check_endpoints {stage} {
    file mkdir $::report_dir
    set listing $::report_dir/${stage}_unconstrained.rpt
    check_setup -unconstrained_endpoints -verbose > $listing
    set channel [open $listing]
    set names [regexp -all -inline -line {^  \S+$} [read $channel]]
    close $channel
    set faults {}
    foreach name $names {
        set name [string trim $name]
        if {$name in $::false_path_ends} continue
        set spare 0
        foreach pattern $::spare_untimed_ends {
            if {[string match $pattern $name]} {
                set spare 1
            }
        }
        if {$spare} continue
        set object [get_pins -quiet $name]
        if {$object eq ""} {
            set object [get_ports -quiet $name]
        }
        set untimed 0
        foreach end [find_timing_paths -to $object -path_delay min_max -unconstrained] {
            if {[$end is_unconstrained]} {
                set untimed 1
            } else {
                set untimed 0
                break
            }
        }
        if {$untimed} {
            lappend faults $name
        }
    }
    puts "unconstrained ends: [llength $names] listed, [llength $faults] without a constraint or exception"
    if {[llength $faults] > 0} {
        error "$stage: [llength $faults] unconstrained endpoints, such as [lrange $faults 0 4]"
    }
}

# Each macro is fixed, inside the core, on the manufacturing and macro grids,
# and overlaps nothing. Once the cells are placed, check_placement covers the
# overlaps with every cell too.
proc check_macros {stage {cells_placed 1}} {
    set core [[block] getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set faults {}
    set boxes {}
    foreach inst [[block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$inst getPlacementStatus]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name leaves the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid || $x % [dbu $::macro_grid_x] || $y % [dbu $::macro_grid_y]} {
            lappend faults "$name is off the grid at [um $x] [um $y]"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name $box
    }
    puts "macros: [expr {[llength $boxes] / 2}] placed, [llength $faults] faults"
    if {[llength $faults] > 0} {
        error "$stage: [llength $faults] macro faults: [lrange $faults 0 4]"
    }
    if {[llength $boxes] == 0} {
        error "$stage: no macro found"
    }
    if {$cells_placed} {
        check_placement -verbose
    }
}

# Every supply pin of every instance is on the net of its kind, and both grids
# are whole; check_power_grid alone passes a cell whose rail pin hangs free.
proc check_supplies {stage} {
    set nets [dict create POWER VDD GROUND VSS]
    set faults {}
    foreach inst [[block] getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {![dict exists $nets $kind]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ne [dict get $nets $kind]} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    puts "supply pins: [llength $faults] not on their net"
    if {[llength $faults] > 0} {
        error "$stage: [llength $faults] supply pins not on VDD or VSS, such as [lrange $faults 0 4]"
    }
    check_power_grid -net VDD
    check_power_grid -net VSS
}

# ----------------------------------------------------------------------------
# ECO taps
# ----------------------------------------------------------------------------
# The nets that the ECO scripts tap in the merge unit: the equal net of each
# bank pair (kept by name from synthesis) and each bank's head load enable.
# The head load is the input of the head valid flop's next-state gate that
# is neither the prefetch queue's nonempty flag nor the core reset, and is
# taken behind any buffers and inverters. Its polarity follows from the
# next-state gate as synthesized, which repair may later rebuild, so the
# taps are found once at the floorplan and listed for the ECO scripts. Returns a dict
# of equal,I,J and head_load,B to {net inverted}.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The first cell behind a net that is not a buffer or a delay cell
proc logic_driver {net} {
    while {1} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
}

# The gate that sets a head valid flop's next state, seen through inverters,
# and whether its load input is the complement of the head load. Synthesis
# gives either next = !(nonempty_n & load | reset), as an AOI21 or an AO21
# behind an inverter, or next = (nonempty | !load) & !reset, as an OA21 or
# an OAI21 behind an inverter.
proc head_valid_gate {flop} {
    set net [[$flop findITerm D] getNet]
    set inverted 0
    while {1} {
        set gate [logic_driver $net]
        if {$gate eq "" || ![regexp {^(INV|CKINV)} [[$gate getMaster] getName]]} break
        set net [[$gate findITerm A] getNet]
        set inverted [expr {!$inverted}]
    }
    set master [expr {$gate eq "" ? "nothing" : [[$gate getMaster] getName]}]
    switch -glob $inverted,$master {
        0,AOI21* - 1,AO21*  { return [list $gate 0] }
        0,OA21*  - 1,OAI21* { return [list $gate 1] }
        default {
            error "ECO taps: the next state of [$flop getName] comes from $master"
        }
    }
}

proc eco_taps {} {
    set taps [dict create]
    for {set i 0} {$i < 7} {incr i} {
        for {set j [expr {$i + 1}]} {$j < 8} {incr j} {
            set net [[block] findNet "u_sorter.u_merge.equal\[[expr {8 * $i + $j}]\]"]
            if {$net eq "NULL"} {
                error "ECO taps: no equal net of banks $i and $j"
            }
            dict set taps equal,$i,$j [list $net 0]
        }
    }
    for {set bank 0} {$bank < 8} {incr bank} {
        set flop [[block] findInst "u_sorter.u_merge.head_valid\[$bank\]\$_DFF_P_"]
        set nonempty [[block] findInst "u_sorter.u_merge.g_bank\[$bank\].u_prefetch.nonempty\$_DFF_P_"]
        if {$flop eq "NULL" || $nonempty eq "NULL"} {
            error "ECO taps: no head valid or nonempty flop of bank $bank"
        }
        lassign [head_valid_gate $flop] gate gate_inverts
        set found {}
        foreach iterm [$gate getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            set inverted 0
            while {1} {
                set driver [net_driver $net]
                if {$driver eq ""} break
                set master [[[$driver getInst] getMaster] getName]
                if {[regexp {^(BUF|HB)} $master]} {
                    set net [[[$driver getInst] findITerm A] getNet]
                } elseif {[regexp {^(INV|CKINV)} $master]} {
                    set net [[[$driver getInst] findITerm A] getNet]
                    set inverted [expr {!$inverted}]
                } else {
                    break
                }
            }
            set driver [net_driver $net]
            if {$driver eq ""} continue
            set source [$driver getInst]
            if {$source eq $nonempty || [string match "SDF*" [[$source getMaster] getName]]
                || [string match "DFF*" [[$source getMaster] getName]]} continue
            # The reset gate reads the reset pin itself, two cells or more back.
            # The load gate reads the flop, directly or through inverters.
            set reads_flop 0
            foreach input [$source getITerms] {
                if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
                set input_net [$input getNet]
                while {1} {
                    set input_driver [net_driver $input_net]
                    if {$input_driver eq ""} break
                    set input_inst [$input_driver getInst]
                    if {[$input_inst getName] eq [$flop getName]} {
                        set reads_flop 1
                        break
                    }
                    if {![regexp {^(BUF|HB|INV|CKINV)} [[$input_inst getMaster] getName]]} break
                    set input_net [[$input_inst findITerm A] getNet]
                }
            }
            if {$reads_flop} {
                lappend found [list $net [expr {$inverted ^ $gate_inverts}]]
            }
        }
        if {[llength $found] != 1} {
            error "ECO taps: [llength $found] head load candidates for bank $bank"
        }
        dict set taps head_load,$bank [lindex $found 0]
    }
    return $taps
}
