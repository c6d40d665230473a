# ============================================================================
# floorplan_check.tcl : placed design against floorplan and scan targets
# ============================================================================

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
source $flow_dir/session.tcl
# CI holds the placed layout to the targets, sign-off the final one
set check_stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]
read_db $layout_dir/$check_stage.odb

set failures 0

proc judge {name ok detail} {
    puts [format "%-5s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr ::failures
    }
}

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 - 1e-3 && $bx0 < $ax1 - 1e-3 && $ay0 < $by1 - 1e-3 && $by0 < $ay1 - 1e-3}]
}

set core [box_um [[block] getCoreArea]]
set die  [box_um [[block] getDieArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set macros {}
set cells {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
set figures [layout_figures]
set width [dict get $figures core_width]
set height [dict get $figures core_height]
set aspect [expr {$width / $height}]
judge outline [expr {abs($aspect - $aspect_ratio) < 0.01 * $aspect_ratio}] \
    [format "core %.2f x %.2f um, aspect %.3f, long edges north and south" $width $height $aspect]

# The frozen outline holds the scan netlist at the starting utilization
set start_report $report_dir/scan_swap.rpt
set start_found 0
if {[file readable $start_report]} {
    set channel [open $start_report r]
    set start_found [regexp -line {^utilization\s+([0-9.]+) %$} [read $channel] -> start_percent]
    close $channel
}
if {$start_found} {
    judge start_utilization [expr {abs($start_percent - 100 * $start_utilization) <= 0.5}] \
        [format "%.2f %% after the scan swap, %.0f %% +- 0.5 planned" $start_percent [expr {100 * $start_utilization}]]
} else {
    judge start_utilization 0 "no utilization in $start_report"
}

# Repair and scan add to the starting utilization; more than a few points
# means the outline no longer follows the netlist
set utilization [dict get $figures utilization]
judge utilization [expr {$utilization >= 100 * $start_utilization - 1.0 && $utilization <= 100 * $start_utilization + 6.0}] \
    [format "%.2f %% of the core, started at %.0f %%" $utilization [expr {100 * $start_utilization}]]

# ----------------------------------------------------------------------------
# Threshold voltage mix
# ----------------------------------------------------------------------------
# Standard cells alone: macros, fill and taps are not logic
set logic_cells 0
set slvt_cells 0
foreach inst $cells {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match "FILLER*" [$master getName]]} {
        continue
    }
    incr logic_cells
    if {[string match "*_ASAP7_75t_SL" [$master getName]]} {
        incr slvt_cells
    }
}
set slvt_share [expr {$logic_cells ? 100.0 * $slvt_cells / $logic_cells : 100.0}]
judge slvt_share [expr {$logic_cells > 0 && $slvt_share <= 25.0}] \
    [format "%d of %d standard cells SLVT, %.2f %% (at most 25 %%)" $slvt_cells $logic_cells $slvt_share]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set row_macros [lsort -real -index 1 [lmap inst $macros {
    list $inst [um [lindex [$inst getLocation] 0]]
}]]
set orient_faults {}
set grid_faults {}
set macro_boxes {}
foreach entry $row_macros {
    set inst [lindex $entry 0]
    set box [box_um [$inst getBBox]]
    lappend macro_boxes $box
    if {[$inst getOrient] ni {R0 MY}} {
        lappend orient_faults "[$inst getName] [$inst getOrient]"
    }
    lassign [$inst getLocation] x y
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    if {$x % $grid || $y % $grid || [lindex $box 0] < $core_x0 - 1e-3 || [lindex $box 2] > $core_x1 + 1e-3} {
        lappend grid_faults [$inst getName]
    }
}
judge macro_count [expr {[llength $macros] == 13}] "[llength $macros] macros"
judge macro_orient [expr {[llength $orient_faults] == 0}] "R0 or MY: [llength $orient_faults] faults $orient_faults"
judge macro_grid [expr {[llength $grid_faults] == 0}] "in the core, on the grid: [llength $grid_faults] faults $grid_faults"

set overlap_faults 0
foreach a $macro_boxes {
    foreach b $macro_boxes {
        if {$a ne $b && [overlaps $a $b]} {
            incr overlap_faults
        }
    }
}
judge macro_overlap [expr {$overlap_faults == 0}] "$overlap_faults overlapping pairs"

# Pin edges against the M5 tracks, within half the step of one site
set phase_faults {}
foreach inst $macros {
    set width [um [[$inst getMaster] getWidth]]
    set offset [pin_edge_track_offset [um [[$inst getBBox] xMin]] $width [$inst getOrient]]
    if {abs($offset - $macro_pin_track_offset) > 0.003 + 1e-6} {
        lappend phase_faults [format "%s %.3f" [$inst getName] $offset]
    }
}
judge macro_pin_tracks [expr {[llength $phase_faults] == 0}] \
    "pin edges $macro_pin_track_offset um inside an M5 track: [llength $phase_faults] faults $phase_faults"

# Pins are on the west edge at R0: each macro's pin edge must face a gap that
# is a pin channel or the merge region, never a neighbour or the core edge
set facing_faults {}
set macro_order [lmap entry $row_macros {lindex $entry 0}]
for {set i 0} {$i < [llength $macro_order]} {incr i} {
    set inst [lindex $macro_order $i]
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {[$inst getOrient] eq "R0"} {
        set gap [expr {$i == 0 ? 0 : $x0 - [lindex [box_um [[lindex $macro_order [expr {$i - 1}]] getBBox]] 2]}]
    } else {
        set gap [expr {$i == [llength $macro_order] - 1 ? 0 : [lindex [box_um [[lindex $macro_order [expr {$i + 1}]] getBBox]] 0] - $x1}]
    }
    if {$gap < $pin_channel_width - 0.1} {
        lappend facing_faults [$inst getName]
    }
}
judge macro_pin_edges [expr {[llength $facing_faults] == 0}] "pin edges facing a channel: [llength $facing_faults] faults $facing_faults"

set expected_order [lmap entry $macro_row {
    if {$entry eq "merge"} {
        list match_queue {}
    } else {
        lrange $entry 0 1
    }
}]
set order_faults 0
foreach entry $expected_order inst $macro_order {
    lassign $entry kind index
    if {[catch {find_macro $kind $index} found] || $found ne $inst} {
        incr order_faults
    }
}
judge macro_row [expr {$order_faults == 0}] "west to east as planned: $order_faults out of place"

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
set halo_faults 0
set channel_faults 0
set channels {}
for {set i 0} {$i < [llength $macro_boxes] - 1} {incr i} {
    lassign [lindex $macro_boxes $i] ax0 ay0 ax1 ay1
    lassign [lindex $macro_boxes [expr {$i + 1}]] bx0 by0 bx1 by1
    set gap [expr {$bx0 - $ax1}]
    if {$gap > $macro_back_gap + 0.1 && $gap < $min_cell_channel} {
        lappend channels [list $ax1 [expr {min($ay0, $by0)}] $bx0 [expr {max($ay1, $by1)}]]
    }
}
set halo_boxes [lmap box $macro_boxes {
    lassign $box x0 y0 x1 y1
    list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]
}]
foreach inst $cells {
    set box [box_um [$inst getBBox]]
    foreach halo $halo_boxes {
        if {[overlaps $box $halo]} {
            incr halo_faults
        }
    }
    foreach channel $channels {
        if {[overlaps $box $channel]} {
            incr channel_faults
        }
    }
}
judge macro_halo [expr {$halo_faults == 0}] "$halo_faults cells within $macro_halo um of a macro"
judge narrow_channels [expr {$channel_faults == 0}] "[llength $channels] channels under $min_cell_channel um, $channel_faults cells in them"

set blocked 0
foreach channel $channels {
    foreach blockage [[block] getBlockages] {
        set box [box_um [$blockage getBBox]]
        if {![$blockage isSoft] && [overlaps $box $channel]} {
            incr blocked
            break
        }
    }
}
judge channel_blockages [expr {$blocked == [llength $channels]}] "$blocked of [llength $channels] narrow channels under a hard blockage"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc expected_edge {name} {
    switch -glob -- $name {
        ray_* - pair_*                                     { return north }
        req_* - line_*                                     { return south }
        ring_* - clk - rst_n - scan_* - test_mode          { return east }
    }
    return unknown
}

proc pin_place {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            return [list $layer [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
        }
    }
    return {}
}

lassign $die die_x0 die_y0 die_x1 die_y1
set side_faults {}
set layer_faults {}
set quarter_faults {}
set line_boxes {}
for {set q 0} {$q < 4} {incr q} {
    lappend line_boxes [box_um [[find_macro line_lane $q] getBBox]]
}
foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set place [pin_place $bterm]
    if {$place eq ""} {
        lappend side_faults $name
        continue
    }
    lassign $place layer x y
    set edge [expr {abs($y - $die_y1) < 0.5 ? "north" : abs($y - $die_y0) < 0.5 ? "south" :
                    abs($x - $die_x1) < 0.5 ? "east" : abs($x - $die_x0) < 0.5 ? "west" : "inside"}]
    if {$edge ne [expected_edge $name]} {
        lappend side_faults "$name:$edge"
    }
    set layers [expr {$edge in {north south} ? $vertical_pin_layers : $horizontal_pin_layers}]
    if {$layer ni $layers} {
        lappend layer_faults "$name:$layer"
    }

    # Line quarters enter below and leave above their own line buffer
    if {[regexp {^(pair_data|line_data)\[(\d+)\]$} $name -> bus bit]} {
        set offset [expr {$bus eq "pair_data" ? 64 : 0}]
        if {$bit >= $offset} {
            set q [expr {($bit - $offset) / 256}]
            lassign [lindex $line_boxes $q] x0 y0 x1 y1
            if {$x < $x0 || $x > $x1} {
                lappend quarter_faults $name
            }
        }
    }
}
judge pin_sides [expr {[llength $side_faults] == 0}] "[llength $side_faults] ports off their edge [lrange $side_faults 0 4]"
judge pin_layers [expr {[llength $layer_faults] == 0}] "[llength $layer_faults] ports off M5/M7 (north, south) or M4/M6 (east) [lrange $layer_faults 0 4]"
judge line_quarters [expr {[llength $quarter_faults] == 0}] "[llength $quarter_faults] line bits outside their line buffer's span [lrange $quarter_faults 0 4]"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set top_signal [lindex [split $signal_layers -] 1]
judge signal_layers [expr {$top_signal eq "M7"}] "flow routes signals on $signal_layers"

set tech [[ord::get_db] getTech]
set top_routing [[$tech findRoutingLayer [[block] getMaxRoutingLayer]] getName]
judge routing_limit [expr {[[$tech findLayer $top_routing] getRoutingLevel] <= 7}] "database routes signals up to $top_routing"

set upper_signal 0
set mesh_layers {}
foreach net [[block] getNets] {
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                set layer [$wire getTechLayer]
                if {$layer ne "NULL" && [$layer getName] in {M8 M9}} {
                    if {[$net getSigType] ni {POWER GROUND}} {
                        incr upper_signal
                    }
                    lappend mesh_layers [$layer getName]
                }
            }
        }
    } elseif {[$net getWire] ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin [$net getWire]
        while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
            if {[$decoder getLayer] ne "NULL" && [[$decoder getLayer] getRoutingLevel] > 7} {
                incr upper_signal
                break
            }
        }
    }
}
set mesh_layers [lsort -unique $mesh_layers]
judge supply_mesh [expr {$mesh_layers eq {M8 M9} && $upper_signal == 0}] "M8 and M9 carry supply alone: mesh on $mesh_layers, $upper_signal signal wires"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# The next scan flop behind a net, through the buffers and inverters that
# repair may have put on the shift path
proc next_scan_flop {net} {
    set pending [list $net]
    set found {}
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                set output [$inst findITerm Y]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $found
}

set scan_flops 0
foreach inst $cells {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}

set chain_faults {}
set chained 0
set lengths {}
for {set index 0} {$index <= $ring_chain_index} {incr index} {
    set expected_clock [expr {$index == $ring_chain_index ? "ring_clk" : "clk"}]
    set port [[block] findBTerm "scan_in\[$index\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set length 0
    set last ""
    while {$net ne "NULL"} {
        set next [next_scan_flop $net]
        if {[llength $next] == 0} break
        if {[llength $next] > 1} {
            lappend chain_faults "chain $index forks"
            break
        }
        set last [lindex $next 0]
        incr length
        if {[clock_root [[$last findITerm CLK] getNet]] ne $expected_clock} {
            lappend chain_faults "chain $index holds [$last getName] of another clock"
        }
        set net [[$last findITerm QN] getNet]
        if {$length > 2 * $max_chain_length} break
    }
    lappend lengths $length
    incr chained $length

    # The chain must end at its scan output, from a scan flop
    set out_port [[block] findBTerm "scan_out\[$index\]"]
    set out_net [expr {$out_port eq "NULL" ? "NULL" : [$out_port getNet]}]
    # The last flop's output may also feed logic through inverters, so every
    # buffer and inverter branch is followed a few levels deep
    set ends_right 0
    if {$last ne "" && $out_net ne "NULL"} {
        set level [list [[$last findITerm QN] getNet]]
        for {set depth 0} {$depth < 16 && !$ends_right && [llength $level] > 0} {incr depth} {
            set next_level {}
            foreach net $level {
                if {$net eq $out_net} {
                    set ends_right 1
                }
                foreach iterm [$net getITerms] {
                    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
                        lappend next_level [[[$iterm getInst] findITerm Y] getNet]
                    }
                }
            }
            set level $next_level
        }
    }
    if {!$ends_right} {
        lappend chain_faults "chain $index does not end at scan_out\[$index\]"
    }
    if {$length == 0 || $length > $max_chain_length} {
        lappend chain_faults "chain $index holds $length flops"
    }
}
judge scan_chains [expr {[llength $chain_faults] == 0}] \
    "[expr {$ring_chain_index + 1}] chains, longest [tcl::mathfunc::max {*}$lengths] flops, ring chain [lindex $lengths end] [lrange $chain_faults 0 3]"
judge scan_coverage [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on a chain"

puts ""
if {$failures > 0} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: all passed"
