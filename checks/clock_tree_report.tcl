# ============================================================================
# clock_tree_report.tcl : insertion delay and skew by clock gate
# ============================================================================

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
source $flow_dir/session.tcl

if {![info exists ::env(LAYOUT_DB)] || ![file readable $::env(LAYOUT_DB)]} {
    error "clock tree report: set LAYOUT_DB to a readable layout database"
}
set_thread_count $thread_count
read_db $::env(LAYOUT_DB)
read_libraries {SS FF}
set clock_tree_built 1
read_timing

# Routed wires are extracted as after detailed routing, others estimated
set routed 0
foreach net [[block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -for_timing -ext_model_file $rcx_rules
    read_constraints $sdc_file
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Clock network walk
# ----------------------------------------------------------------------------
# Buffers, inverters and delay cells pass the clock on, a clock gate starts a
# group of its own, and any other clock pin is a sink. Gate groups are named
# by the gate's instance with its indices left out, and a copy that the tree
# builder made of a gate joins the group of its original.
set originals [dict create]
foreach inst [[block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        dict set originals [string map {\\\[ _ \\\] _ . _} [$inst getName]] [$inst getName]
    }
}

proc gate_group {inst} {
    set name [$inst getName]
    if {[regexp {^clone_[0-9]+_(.*)$} $name -> flat] && [dict exists $::originals $flat]} {
        set name [dict get $::originals $flat]
    }
    return [regsub {\.u_icg$} [regsub -all {\\\[[0-9]+\\\]} $name {[*]}] {}]
}

set sinks [dict create]
set tree_cells [dict create]
foreach clock $clock_ports {
    dict set tree_cells $clock 0
    set pending [list [list [[[block] findBTerm $clock] getNet] free ""]]
    while {[llength $pending] > 0} {
        lassign [lindex $pending end] net group gate
        set pending [lreplace $pending end end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                dict incr tree_cells $clock
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending [list $output $group $gate]
                }
            } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set output [[$inst findITerm GCLK] getNet]
                if {$output ne "NULL"} {
                    lappend pending [list $output [gate_group $inst] [$inst getName]]
                }
            } elseif {[[$inst getMaster] isBlock]} {
                dict lappend sinks $clock [list [$inst getName]/[[$iterm getMTerm] getName] macros $gate]
            } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
                dict lappend sinks $clock [list [$inst getName]/[[$iterm getMTerm] getName] $group $gate]
            }
        }
    }
    if {![dict exists $sinks $clock]} {
        error "clock tree report: clock $clock reaches no register"
    }
    if {[dict get $tree_cells $clock] == 0} {
        error "clock tree report: clock $clock has no tree, [llength [dict get $sinks $clock]] sinks hang on its port"
    }
}

# ----------------------------------------------------------------------------
# Hold misses by group
# ----------------------------------------------------------------------------
set group_of [dict create]
dict for {clock entries} $sinks {
    foreach entry $entries {
        lassign $entry pin group
        dict set group_of [string map {\\ {}} [file dirname $pin]] [list $clock $group]
    }
}
foreach corner {SS FF} {
    set hold_misses($corner) [dict create]
    foreach end [find_timing_paths -path_delay min -scenes $corner -slack_max 0 -group_path_count 1000000 \
                     -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set name [get_full_name [$end pin]]
        set instance [string map {\\ {}} [file dirname $name]]
        set group [expr {[dict exists $group_of $instance] ? [dict get $group_of $instance] : "other ends"}]
        dict lappend hold_misses($corner) $group [sta::time_sta_ui [$end slack]]
    }
}

# ----------------------------------------------------------------------------
# Arrival by clock and group
# ----------------------------------------------------------------------------
# Arrivals are midway between early and late. The offset of a group is its
# mean less that of the clock's ungated registers, and its misses are the
# hold ends under 0 ps among its own registers.
proc figures {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list $low $mean $high [expr {$high - $low}]]
}

puts [format "clock tree report on %s, %s" [file tail $::env(LAYOUT_DB)] \
          [expr {$routed ? "extracted wires" : "wires estimated from placement"}]]
set header [format "%-8s %-4s %-56s %5s %6s %7s %7s %7s %6s %7s %6s %7s" \
                clock scene group gates sinks min mean max skew offset misses worst]
foreach corner {SS FF} {
    puts ""
    puts $header
    dict for {clock entries} $sinks {
        set arrivals [dict create]
        set gates [dict create]
        foreach entry $entries {
            lassign $entry pin group gate
            dict lappend arrivals $group [clock_arrival [get_pins $pin] $corner $clock]
            dict set gates $group $gate 1
        }
        set all [concat {*}[lmap group [dict keys $arrivals] {
            if {$group eq "macros"} continue
            dict get $arrivals $group
        }]]
        lassign [figures $all] low mean high skew
        puts [format "%-8s %-4s %-56s %5s %6d %7.1f %7.1f %7.1f %6.1f" $clock $corner "all registers" \
                  "" [llength $all] $low $mean $high $skew]
        set free_mean $mean
        if {[dict exists $arrivals free]} {
            set free_mean [lindex [figures [dict get $arrivals free]] 1]
        }
        foreach group [lsort [dict keys $arrivals]] {
            set values [dict get $arrivals $group]
            lassign [figures $values] low mean high skew
            set key [list $clock $group]
            set misses [expr {[dict exists $hold_misses($corner) $key] ? [dict get $hold_misses($corner) $key] : {}}]
            set worst [expr {[llength $misses] ? [format %.1f [tcl::mathfunc::min {*}$misses]] : "-"}]
            set gate_count [expr {$group in {free macros} ? "" : [dict size [dict get $gates $group]]}]
            puts [format "%-8s %-4s %-56s %5s %6d %7.1f %7.1f %7.1f %6.1f %7.1f %6d %7s" $clock $corner $group \
                      $gate_count [llength $values] $low $mean $high $skew [expr {$mean - $free_mean}] \
                      [llength $misses] $worst]
        }
    }
    if {[dict exists $hold_misses($corner) "other ends"]} {
        set misses [dict get $hold_misses($corner) "other ends"]
        puts [format "%-8s %-4s %-56s %5s %6s %7s %7s %7s %6s %7s %6d %7.1f" - $corner "other ends" \
                  "" "" "" "" "" "" "" [llength $misses] [tcl::mathfunc::min {*}$misses]]
    }
}
