# ============================================================================
# scan_stitch.tcl : scan chains stitched by placed location
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/session.tcl
open_stage spares

proc port_net {name} {
    set bterm [[block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $name]
        $bterm connect $net
    }
    return $net
}

# Clock port behind a clock pin, through clock gates and buffers
proc clock_root {net} {
    while {1} {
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
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] [$inst getName]_scan]
        $iterm connect $net
    }
    return $net
}

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------
set core_flops {}
set ring_flops {}
foreach inst [[block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    switch $root {
        clk      { lappend core_flops [list $inst [um $x] [um $y]] }
        ring_clk { lappend ring_flops [list $inst [um $x] [um $y]] }
        default  { error "scan flop [$inst getName] has no clock port behind it" }
    }
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------
# Flops are taken in vertical stripes from west to east, down one stripe and
# up the next (lsort is stable), and each chain is a run of consecutive flops
# in that order.
proc snake_order {flops} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set stripe [expr {int($x / $::scan_stripe_width)}]
        set along [expr {$stripe % 2 ? -$y : $y}]
        lappend keyed [list $stripe $along $inst]
    }
    set ordered [lsort -real -index 1 $keyed]
    set ordered [lsort -integer -index 0 $ordered]
    return [lmap entry $ordered {lindex $entry 2}]
}

proc split_chains {flops count} {
    set total [llength $flops]
    set chains {}
    for {set i 0} {$i < $count} {incr i} {
        set first [expr {$i * $total / $count}]
        set last [expr {($i + 1) * $total / $count - 1}]
        lappend chains [lrange $flops $first $last]
    }
    return $chains
}

set chains [split_chains [snake_order $core_flops] $core_chain_count]
lappend chains [snake_order $ring_flops]

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
set tie_net [[block] findNet scan_tie_low]
unset_dont_touch [get_nets scan_tie_low]

file mkdir $report_dir
set report [open $report_dir/scan_chains.rpt w]
puts $report [format "%-6s %-9s %6s  %-40s %s" chain clock flops first last]
set index 0
foreach chain $chains {
    set length [llength $chain]
    if {$length == 0 || $length > $max_chain_length} {
        error "scan chain $index holds $length flops"
    }
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $chain {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [output_net $inst]
    }

    set scan_output [[block] findBTerm "scan_out\[$index\]"]
    set old_net [$scan_output getNet]
    $scan_output disconnect
    $scan_output connect $previous
    if {$old_net ne "NULL"} {
        remove_dead_logic $old_net
    }

    set clock [expr {$index == $ring_chain_index ? "ring_clk" : "clk"}]
    puts $report [format "%-6d %-9s %6d  %-40s %s" $index $clock $length \
                      [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
}
close $report

if {[llength [$tie_net getITerms]] > 1} {
    error "scan inputs left on the tie cell"
}
remove_dead_logic $tie_net
puts "scan chains: [llength $core_flops] core flops in $core_chain_count chains, [llength $ring_flops] ring flops in one"

check_endpoints scan_stitch

estimate_parasitics -placement
save_stage scan_stitch
write_stage_report scan_stitch
