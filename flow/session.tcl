# ============================================================================
# session.tcl : loading, saving and reporting shared by the stages
# ============================================================================

proc read_libraries {} {
    foreach lib $::liberty_files {
        read_liberty $lib
    }
}

# Derates and uncertainty come with the constraints
proc read_timing {} {
    read_sdc $::sdc_file
    source $::rc_file
    set_dont_use $::dont_use_cells
}

proc open_stage {previous} {
    set_thread_count $::thread_count
    read_db $::layout_dir/$previous.odb
    read_libraries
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

proc write_stage_report {stage {timed 1} {extra {}}} {
    file mkdir $::report_dir
    set figures [layout_figures]
    set lines [list "stage          $stage"]
    lappend lines [format "core           %.2f x %.2f um" [dict get $figures core_width] [dict get $figures core_height]]
    lappend lines [format "cells          %d" [dict get $figures cells]]
    lappend lines [format "cell area      %.1f um2" [dict get $figures cell_area]]
    lappend lines [format "macro area     %.1f um2" [dict get $figures macro_area]]
    lappend lines [format "utilization    %.2f %%" [dict get $figures utilization]]
    if {$timed} {
        set placed 0
        foreach inst [[block] getInsts] {
            if {[[$inst getMaster] getType] eq "CORE"} {
                set placed [$inst isPlaced]
                break
            }
        }
        lappend lines "timed on       [expr {$placed ? {wires estimated from placement} : {zero-length wires}}]"
        lappend lines [format "setup WNS SS   %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
        lappend lines [format "setup TNS SS   %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    }
    foreach {label value} $extra {
        lappend lines [format "%-14s %s" $label $value]
    }
    set report [open $::report_dir/$stage.rpt w]
    puts $report [join $lines \n]
    close $report
    puts [join $lines \n]
}
