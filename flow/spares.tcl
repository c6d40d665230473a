# ============================================================================
# spares.tcl : spare cell pool beside ECO B's registers and on a grid
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/session.tcl
open_stage global_place

set db [ord::get_db]
set core [[block] getCoreArea]
set scan_enable [[[block] findBTerm scan_en] getNet]
set scan_tie [[block] findNet scan_tie_low]
$scan_tie setDoNotTouch 0
set core_clock [[[block] findBTerm clk] getNet]
set ring_clock [[[block] findBTerm ring_clk] getNet]

proc master {name} {
    set found [[ord::get_db] findMaster $name]
    if {$found eq "NULL"} {
        error "spares: no cell $name"
    }
    return $found
}

proc place_at {inst x y} {
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
}

# Mean place of the instances whose names match a pattern
proc anchor_of {patterns} {
    set sum_x 0.0
    set sum_y 0.0
    foreach pattern $patterns {
        set pattern_x 0.0
        set pattern_y 0.0
        set count 0
        foreach inst [[block] getInsts] {
            if {![string match $pattern [$inst getName]]} continue
            lassign [$inst getLocation] x y
            set pattern_x [expr {$pattern_x + [um $x]}]
            set pattern_y [expr {$pattern_y + [um $y]}]
            incr count
        }
        if {$count == 0} {
            error "spares: no instance matches $pattern"
        }
        set sum_x [expr {$sum_x + $pattern_x / $count}]
        set sum_y [expr {$sum_y + $pattern_y / $count}]
    }
    set patterns_count [llength $patterns]
    return [list [expr {$sum_x / $patterns_count}] [expr {$sum_y / $patterns_count}]]
}

# ----------------------------------------------------------------------------
# Cluster
# ----------------------------------------------------------------------------
# Logic spares get every input on a tie-low net and no output net, and are
# dont_touch with their ties. Spare flops take D from a tie, SE from the scan
# enable and SI from the scan tie, so that the stitch puts them on a chain.
# Returns the counts by type.
proc add_cluster {name kind centre mix flop_clock flop_count} {
    global db spare_suffix spare_tie_cell spare_tie_fanout spare_flop spare_gate
    global spare_column_pitch spare_columns scan_enable scan_tie core_clock ring_clock
    lassign $centre centre_x centre_y
    set counts [dict create]
    set slot 0
    set tie_index 0
    set tie_loads $spare_tie_fanout
    set tie_net NULL

    set cells {}
    foreach {type count} $mix {
        for {set index 0} {$index < $count} {incr index} {
            lappend cells $type [odb::dbInst_create [block] [master $type$spare_suffix] spare_${name}_${type}_$index]
        }
        dict incr counts $type $count
    }
    set gate ""
    if {$flop_count > 0 && $flop_clock eq "gate"} {
        set gate [odb::dbInst_create [block] [master $spare_gate] spare_${name}_gate]
        lappend cells gate $gate
        dict incr counts gate
    }
    for {set index 0} {$index < $flop_count} {incr index} {
        lappend cells flop [odb::dbInst_create [block] [master $spare_flop] spare_${name}_flop_$index]
    }
    if {$flop_count > 0} {
        dict incr counts flop $flop_count
    }

    # Cells in rows of a few columns, centred on the cluster's place
    set rows [expr {([llength $cells] / 2 + $spare_columns - 1) / $spare_columns}]
    foreach {type inst} $cells {
        set column [expr {$slot % $spare_columns}]
        set row [expr {$slot / $spare_columns}]
        place_at $inst [expr {$centre_x + ($column - $spare_columns / 2.0) * $spare_column_pitch}] \
            [expr {$centre_y + ($row - $rows / 2.0) * 2 * $::row_height}]
        incr slot

        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            if {$type eq "flop" && $pin in {CLK SE SI}} continue
            if {$type eq "gate" && $pin in {CLK SE}} continue
            if {$tie_loads >= $spare_tie_fanout} {
                set tie [odb::dbInst_create [block] [master $spare_tie_cell] spare_${name}_tie_$tie_index]
                set tie_net [odb::dbNet_create [block] spare_${name}_low_$tie_index]
                [$tie findITerm L] connect $tie_net
                place_at $tie [expr {$centre_x + $spare_columns / 2.0 * $spare_column_pitch}] \
                    [expr {$centre_y + ($tie_index - $rows / 2.0) * 2 * $::row_height}]
                $tie setDoNotTouch 1
                lappend ::spare_tie_nets $tie_net
                dict incr counts tie
                incr tie_index
                set tie_loads 0
            }
            $iterm connect $tie_net
            incr tie_loads
        }
        if {$type ni {flop gate}} {
            $inst setDoNotTouch 1
        }
    }

    # Clocks and scan
    if {$gate ne ""} {
        [$gate findITerm CLK] connect $core_clock
        [$gate findITerm SE] connect $scan_enable
        set gated [odb::dbNet_create [block] spare_${name}_clock]
        [$gate findITerm GCLK] connect $gated
    }
    foreach {type inst} $cells {
        if {$type ne "flop"} continue
        if {$flop_clock eq "gate"} {
            [$inst findITerm CLK] connect $gated
        } else {
            [$inst findITerm CLK] connect $ring_clock
        }
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm SI] connect $scan_tie
    }
    return $counts
}

# ----------------------------------------------------------------------------
# Clusters beside ECO B's registers
# ----------------------------------------------------------------------------
set clusters {}
set spare_tie_nets {}
foreach {name kind patterns offset} $spare_clusters {
    lassign [anchor_of $patterns] anchor_x anchor_y
    lassign $offset offset_x offset_y
    set flop_clock ""
    set flop_count 0
    if {[info exists spare_flops($kind)]} {
        lassign $spare_flops($kind) flop_clock flop_count
    }
    set centre [list [expr {$anchor_x + $offset_x}] [expr {$anchor_y + $offset_y}]]
    lappend clusters $name $kind $centre [add_cluster $name $kind $centre $spare_mix($kind) $flop_clock $flop_count]
}

# ----------------------------------------------------------------------------
# General grid
# ----------------------------------------------------------------------------
set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]
set core_y0 [um [$core yMin]]
set core_y1 [um [$core yMax]]
foreach band {n s} inset $spare_grid_rows {
    set y [expr {$inset > 0 ? $core_y1 - $inset : $core_y0 - $inset}]
    for {set column 0} {$column < $spare_grid_columns} {incr column} {
        set name general_$band$column
        set x [expr {$core_x0 + ($column + 0.5) * ($core_x1 - $core_x0) / $spare_grid_columns}]
        set flop_count [expr {[dict exists $spare_grid_flops $name] ? [dict get $spare_grid_flops $name] : 0}]
        lappend clusters $name general [list $x $y] \
            [add_cluster $name general [list $x $y] $spare_mix(general) gate $flop_count]
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
foreach net [concat $spare_tie_nets [list $scan_tie]] {
    $net setDoNotTouch 1
}
global_connect
set totals [dict create]
file mkdir $report_dir
set report [open $report_dir/spare_pool.rpt w]
puts $report [format "%-14s %-10s %8s %8s  %s" cluster kind x y cells]
foreach {name kind centre counts} $clusters {
    set cells 0
    dict for {type count} $counts {
        dict incr totals $type $count
        incr cells $count
    }
    puts $report [format "%-14s %-10s %8.2f %8.2f  %d  %s" $name $kind {*}$centre $cells $counts]
}
set total 0
puts $report "\ntype        count"
foreach type [lsort [dict keys $totals]] {
    puts $report [format "%-10s %6d" $type [dict get $totals $type]]
    incr total [dict get $totals $type]
}
puts $report [format "%-10s %6d" total $total]
close $report
puts "spares: $total cells in [expr {[llength $clusters] / 4}] clusters"

estimate_parasitics -placement
save_stage spares
write_stage_report spares
