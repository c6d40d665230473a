# ============================================================================
# cts.tcl : clock trees, SRAM clock taps and timing repair
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/session.tcl
open_stage placed {SS FF}

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder would give the SRAMs a tree of their own, balanced on their
# Liberty clock delay and so clocked far ahead of the registers. They are
# taken off and hung on the register tree once it stands.
set sram_clock_pins {}
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
            if {[[$iterm getNet] getName] ne "clk"} {
                error "[$inst getName]/[[$iterm getMTerm] getName] is clocked from [[$iterm getNet] getName], not from clk"
            }
            lappend sram_clock_pins $iterm
            $iterm disconnect
        }
    }
}
puts "SRAM clock pins off the tree: [llength $sram_clock_pins]"

# ----------------------------------------------------------------------------
# Spare flops off the tree
# ----------------------------------------------------------------------------
# The core spare flops stand behind spare gates from the scan stitch, which
# orders them by place. A flop behind a shut gate has no clock in either mode
# for the timer, which then leaves the scan input after it untimed, so each
# such flop joins the built tree at the nearest leaf instead, and its gate
# stays in the pool with its inputs tied. Twenty-two more sinks would also
# reshape the whole tree and with it the line inputs' hold repair.
set spare_flops_off {}
foreach inst [[block] getInsts] {
    if {![string match $spare_gate_pattern [$inst getName]]} continue
    set tie_net [[$inst findITerm ENA] getNet]
    set gated [[$inst findITerm GCLK] getNet]
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            lappend spare_flops_off [$iterm getInst]
            $iterm disconnect
        }
    }
    $tie_net setDoNotTouch 0
    foreach pin {CLK SE} {
        [$inst findITerm $pin] disconnect
        [$inst findITerm $pin] connect $tie_net
    }
    $tie_net setDoNotTouch 1
    [$inst findITerm GCLK] disconnect
    odb::dbNet_destroy $gated
    $inst setDoNotTouch 1
}
puts "spare flops off the tree: [llength $spare_flops_off]"

# ----------------------------------------------------------------------------
# Clock gates among their registers
# ----------------------------------------------------------------------------
# Placement leaves the clock nets out, so each gate stands by its enable
# logic, up to 190 um from the middle of its registers for the pair quarters.
# Each gate moves to that middle, so that the tree behind it, which switches
# only while the gate is open, starts there.
set moved_gates 0
foreach inst [[block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match $spare_gate_pattern [$inst getName]]} continue
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {$count == 0} continue
    $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
    incr moved_gates
}
detailed_placement
puts "clock gates moved among their registers: $moved_gates"

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------
# Each clock gate keeps one instance with a tree of its own behind it. Copies
# beside the registers put every gated group's load on the free-running
# tree, which switches in every cycle, while most groups are open 3% of the
# time or less.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -max_skew $cts_max_skew \
    -distance_between_buffers $cts_buffer_distance

foreach flop $spare_flops_off {
    lassign [$flop getLocation] flop_x flop_y
    set nearest ""
    set nearest_distance 1e12
    foreach net [[block] getNets] {
        if {![regexp {^clknet_leaf_\d+_clk$} [$net getName]]} continue
        set driver [net_driver $net]
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
        if {$distance < $nearest_distance} {
            set nearest $net
            set nearest_distance $distance
        }
    }
    [$flop findITerm CLK] connect $nearest
    puts [format "spare flop %s on %s, %.1f um away" [$flop getName] [$nearest getName] [um $nearest_distance]]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Early gates
# ----------------------------------------------------------------------------
# Each gate of an early group moves up its branch to the net that brings its
# clock pin closest to its own arrival less the group's lead. Each net on the
# way up is tried and timed, because the longer wire from a higher buffer
# takes back part of the gain.
set early_gates 0
foreach {pattern lead} $cts_early_gates {
    set gates [lmap inst [[block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]] || ![regexp $pattern [$inst getName]]} continue
        set inst
    }]
    foreach inst $gates {
        set clock_pin [$inst findITerm CLK]
        set sta_pin [get_pins [$inst getName]/CLK]
        set leaf [$clock_pin getNet]
        set before [clock_arrival $sta_pin SS]
        set target [expr {$before - $lead}]
        set best $leaf
        set best_miss $lead
        set net $leaf
        while {1} {
            set driver_pin [net_driver $net]
            if {$driver_pin eq "" || ![string match BUF* [[[$driver_pin getInst] getMaster] getName]]} break
            set net [[[$driver_pin getInst] findITerm A] getNet]
            $clock_pin disconnect
            $clock_pin connect $net
            estimate_parasitics -placement
            set arrival [clock_arrival $sta_pin SS]
            if {abs($arrival - $target) < $best_miss} {
                set best $net
                set best_miss [expr {abs($arrival - $target)}]
            }
            if {$arrival < $target} break
        }
        $clock_pin disconnect
        $clock_pin connect $best
        if {$best eq $leaf} {
            continue
        }

        # A leaf buffer left without loads goes, with its own feed if that empties
        remove_dead_logic $leaf
        estimate_parasitics -placement
        puts [format "early gate: %s from %.1f to %.1f ps" [$inst getName] $before [clock_arrival $sta_pin SS]]
        incr early_gates
    }
}
puts "early gates: $early_gates moved up the tree"

# ----------------------------------------------------------------------------
# SRAM clock taps
# ----------------------------------------------------------------------------
# Taps are the nets of the clk tree that a tree buffer drives, ahead of any
# clock gate. Each SRAM clock pin gets a buffer of its own in the band beside
# the macro, on the tap whose arrival comes closest to the registers' mean
# less the lead.
set clock_tree_built 1
set register_mean(SS) [mean_clock_arrival clk SS]
set register_mean(FF) [mean_clock_arrival clk FF]

set taps {}
set pending [list [[[block] findBTerm clk] getNet]]
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver ne ""} {
        lassign [$driver getAvgXY] found x y
        set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        lappend taps [list $net [um $x] [um $y] [clock_arrival $pin SS]]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]]} {
            lappend pending [[$inst findITerm Y] getNet]
        }
    }
}
puts "clock taps: [llength $taps] nets of the clk tree"

# The buffer and its wire take about 55 ps. Near the middle of the die the
# tree has no net early enough by that much close to the bank, so a delay cell
# may stand ahead of the buffer on an earlier net: each pairing of a tap within
# reach and a delay is priced by the delays measured on the first pin, and the
# best few are measured in turn.
set db [ord::get_db]
set delay_cells [concat {{}} $sram_clock_delay_cells]
set delay_estimate [dict create]
set index 0
set sram_taps {}
set sram_clock_cells {}
foreach iterm $sram_clock_pins {
    set macro [$iterm getInst]
    set pin [get_pins [$macro getName]/[[$iterm getMTerm] getName]]
    set target [expr {$register_mean(SS) - [dict get $sram_clock_lead [[$macro getMaster] getName]]}]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set pin_x [um $pin_x]
    set pin_y [um $pin_y]

    # The pin channels are blocked, so the cells go to the nearer band
    set box [$macro getBBox]
    if {$pin_y - [um [$box yMin]] < [um [$box yMax]] - $pin_y} {
        set buffer_y [expr {[um [$box yMin]] - $macro_halo - $row_height}]
    } else {
        set buffer_y [expr {[um [$box yMax]] + $macro_halo}]
    }
    set buffer [odb::dbInst_create [block] [$db findMaster $sram_clock_buffer] sram_clock_buffer_$index]
    $buffer setLocation [dbu $pin_x] [dbu $buffer_y]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create [block] sram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    set delay_net [odb::dbNet_create [block] sram_clock_delay_net_$index]
    $delay_net setSigType CLOCK

    set pairings {}
    foreach tap $taps {
        lassign $tap tap_net tap_x tap_y arrival
        set distance [expr {abs($tap_x - $pin_x) + abs($tap_y - $buffer_y)}]
        if {$distance > $sram_tap_reach} continue
        foreach cell $delay_cells {
            set estimate [expr {[dict exists $delay_estimate $cell] ? [dict get $delay_estimate $cell]
                                : 55.0 + 15.0 * [lsearch $delay_cells $cell]}]
            lappend pairings [list [expr {abs($arrival + $estimate - $target) + 0.1 * $distance}] $tap_net $arrival $cell]
        }
    }
    if {[llength $pairings] == 0} {
        error "no clock tap within $sram_tap_reach um of [$macro getName]"
    }

    set best ""
    set best_miss 1e9
    set delay ""
    foreach pairing [lrange [lsort -real -index 0 $pairings] 0 [expr {$sram_tap_tries - 1}]] {
        lassign $pairing cost tap_net arrival cell
        if {$delay ne ""} {
            odb::dbInst_destroy $delay
            set delay ""
        }
        [$buffer findITerm A] disconnect
        if {$cell eq ""} {
            [$buffer findITerm A] connect $tap_net
        } else {
            set delay [odb::dbInst_create [block] [$db findMaster $cell] sram_clock_delay_cell_$index]
            $delay setLocation [dbu $pin_x] [dbu $buffer_y]
            $delay setPlacementStatus PLACED
            [$delay findITerm A] connect $tap_net
            [$delay findITerm Y] connect $delay_net
            [$buffer findITerm A] connect $delay_net
        }
        estimate_parasitics -placement
        set arrival_at_pin [clock_arrival $pin SS]
        if {![dict exists $delay_estimate $cell]} {
            dict set delay_estimate $cell [expr {$arrival_at_pin - $arrival}]
        }
        set miss [expr {abs($arrival_at_pin - $target)}]
        if {$miss < $best_miss} {
            set best [list $tap_net $cell]
            set best_miss $miss
        }
    }

    # The best pairing is made again
    if {$delay ne ""} {
        odb::dbInst_destroy $delay
    }
    lassign $best tap_net cell
    [$buffer findITerm A] disconnect
    if {$cell eq ""} {
        [$buffer findITerm A] connect $tap_net
        odb::dbNet_destroy $delay_net
    } else {
        set delay [odb::dbInst_create [block] [$db findMaster $cell] sram_clock_delay_cell_$index]
        $delay setLocation [dbu $pin_x] [dbu $buffer_y]
        $delay setPlacementStatus PLACED
        [$delay findITerm A] connect $tap_net
        [$delay findITerm Y] connect $delay_net
        [$buffer findITerm A] connect $delay_net
        lappend sram_clock_cells $delay
    }
    puts [format "SRAM clock tap: %s/%s on %s%s, %.1f ps off the aim" [$macro getName] [[$iterm getMTerm] getName] \
              [$tap_net getName] [expr {$cell eq "" ? "" : " behind $cell"}] $best_miss]
    lappend sram_taps [list $iterm $buffer]
    lappend sram_clock_cells $buffer
    incr index
}
global_connect
estimate_parasitics -placement

foreach cell $sram_clock_cells {
    set_dont_touch [get_cells [$cell getName]]
    set_dont_touch [get_nets [[[$cell findITerm Y] getNet] getName]]
}

# ----------------------------------------------------------------------------
# Scan chains along the tree
# ----------------------------------------------------------------------------
# Chains stitched by location join neighbours on different branches of the
# tree, whose derated skew beats the shift path's hold at the fast corner in
# thousands of places. Within each chain the flops are put in the order in
# which a depth-first walk of the tree meets their leaf nets, so that most
# shift paths share their clock up to the last buffer. The first and last flop
# of each chain stay, and with them the scan ports' wiring.
set leaf_order [dict create]
foreach clock_port {clk ring_clk} {
    set stack [list [[[block] findBTerm $clock_port] getNet]]
    while {[llength $stack] > 0} {
        set net [lindex $stack end]
        set stack [lreplace $stack end end]
        dict set leaf_order [$net getName] [dict size $leaf_order]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
                set output [expr {[$inst findITerm GCLK] ne "NULL" ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
                if {[$output getNet] ne "NULL"} {
                    lappend stack [$output getNet]
                }
            }
        }
    }
}

set reordered 0
for {set index 0} {$index <= $ring_chain_index} {incr index} {
    set flops [chain_flops $index]
    set keyed [lmap inst [lrange $flops 1 end-1] {
        lassign [$inst getLocation] x y
        list [dict get $leaf_order [[[$inst findITerm CLK] getNet] getName]] $x $y $inst
    }]
    set order [concat [lindex $flops 0] [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 3}] [lindex $flops end]]
    set loose_nets {}
    for {set i 1} {$i < [llength $order]} {incr i} {
        set scan_input [[lindex $order $i] findITerm SI]
        set previous [[[lindex $order [expr {$i - 1}]] findITerm QN] getNet]
        if {[$scan_input getNet] eq $previous} continue
        lappend loose_nets [$scan_input getNet]
        $scan_input disconnect
        $scan_input connect $previous
        incr reordered
    }

    # Buffers that repair put on a shift path may now drive nothing
    foreach net [lsort -unique $loose_nets] {
        set driver [lindex [lmap iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            $iterm getInst
        }] 0]
        if {$driver ne "" && [regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
            remove_dead_logic $net
        }
    }
    if {[llength [chain_flops $index]] != [llength $flops]} {
        error "scan chain $index lost flops in reordering"
    }
}
puts "scan chains along the tree: $reordered shift connections changed"
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------
# Read again with the tree built, so that the port budgets count from the
# registers' mean arrival at each corner.
read_constraints $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
check_endpoints cts

# ----------------------------------------------------------------------------
# Timing repair at both corners
# ----------------------------------------------------------------------------
set cells_before [llength [[block] getInsts]]
repair_timing -setup -setup_margin $setup_margin
set cells_after_setup [llength [[block] getInsts]]
# The registers of an extra group take its extra hold margin in this repair,
# as more hold uncertainty on their clock pins, which is put back after it.
set extra_pins {}
foreach {pattern extra} $cts_hold_extra {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] == 0} {
        error "tree hold margin: no register matches $pattern"
    }
    set pins [get_pins -of_objects $cells -filter "is_clock"]
    set path [lindex [find_timing_paths -path_delay min -to $cells] 0]
    set before [sta::time_sta_ui [$path slack]]
    set_clock_uncertainty -hold 0 $pins
    set path [lindex [find_timing_paths -path_delay min -to $cells] 0]
    set uncertainty [expr {[sta::time_sta_ui [$path slack]] - $before}]
    set_clock_uncertainty -hold [expr {$uncertainty + $extra}] $pins
    puts [format "tree hold margin: %d clock pins of %s at %.1f ps of hold uncertainty, %.1f more" \
              [llength $pins] $pattern [expr {$uncertainty + $extra}] $extra]
    lappend extra_pins $pins $uncertainty
}
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
set_dont_use [get_lib_cells $hold_cells]
foreach {pins uncertainty} $extra_pins {
    set_clock_uncertainty -hold $uncertainty $pins
}
set hold_buffers [expr {[llength [[block] getInsts]] - $cells_after_setup}]
set port_buffers [buffer_bare_ports]
detailed_placement
global_connect
check_macros cts
check_supplies cts
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
file mkdir $report_dir
foreach corner {SS FF} {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1 > $report_dir/cts_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
        -digits 1 > $report_dir/cts_hold_$corner.rpt
}
set limit_faults [limit_violations $report_dir/cts_electrical.rpt]

# Registers of the clk ports, whose arrival the port budgets count from
set port_registers {}
set interface_inputs [get_ports {ray_valid ray_data[*] req_ready line_valid line_data[*] pair_ready}]
set interface_outputs [get_ports {ray_ready req_valid req_addr[*] line_credit pair_valid pair_data[*]}]
foreach pin [concat [get_fanout -from $interface_inputs -endpoints_only] [get_fanin -to $interface_outputs -startpoints_only]] {
    if {[get_property $pin is_port]} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst ne "NULL" && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        dict set port_registers [$inst getName] [get_pins [$inst getName]/CLK]
    }
}

set clock_report [open $report_dir/cts_clock.rpt w]
set stage_figures {}
foreach corner {SS FF} {
    set mean [mean_clock_arrival clk $corner]
    set spread 0.0
    foreach clock_pin [dict values $port_registers] {
        set spread [expr {max($spread, abs([clock_arrival $clock_pin $corner] - $mean))}]
    }
    set leads {}
    foreach entry $sram_taps {
        set iterm [lindex $entry 0]
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        lappend leads [format %.1f [expr {$mean - [clock_arrival $pin $corner]}]]
    }
    puts $clock_report [format "%-3s insertion delay, registers' mean   %6.1f ps" $corner $mean]
    puts $clock_report [format "%-3s port registers, largest offset     %6.1f ps over %d registers" \
                            $corner $spread [dict size $port_registers]]
    puts $clock_report [format "%-3s SRAM clock lead on the mean         %s ps" $corner [join [lsort -real $leads] " "]]
    lappend stage_figures "lead $corner" "[tcl::mathfunc::min {*}$leads] to [tcl::mathfunc::max {*}$leads] ps"
    lappend stage_figures "insertion $corner" [format "%.1f ps" $mean]
    lappend stage_figures "port offset $corner" [format "%.1f ps" $spread]
}
close $clock_report
report_clock_skew -digits 1 >> $report_dir/cts_clock.rpt
report_clock_latency -digits 1 >> $report_dir/cts_clock.rpt

save_stage cts
write_stage_report cts 1 [concat $stage_figures [list "hold buffers" $hold_buffers \
                                                        "setup repair" "[expr {$cells_after_setup - $cells_before}] cells" \
                                                        "early gates" $early_gates \
                                                        "port buffers added" $port_buffers \
                                                        "limit violations" $limit_faults]]
