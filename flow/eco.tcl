# ============================================================================
# eco.tcl : cell insertion, placement and routing of an ECO
# ============================================================================

# ----------------------------------------------------------------------------
# Patch netlist
# ----------------------------------------------------------------------------
# The cells between an ECO's taps come from a small synthesized module. Its
# ports are mapped to nets of the database: each entry of port_nets maps a
# port bit such as equal[3] to a net. Every other net of the module becomes a
# new net. Returns the new instances.
proc insert_patch {netlist prefix port_nets} {
    set channel [open $netlist r]
    set text [read $channel]
    close $channel
    set db [ord::get_db]
    set new_nets [dict create]
    set added {}
    foreach {statement master name pins} [regexp -all -inline {\n\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
        set inst [odb::dbInst_create [block] [$db findMaster $master] ${prefix}_[string trim $name \\]]
        foreach {connection pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins] {
            set net [string trim $net " \\"]
            if {[dict exists $port_nets $net]} {
                set target [dict get $port_nets $net]
            } elseif {[dict exists $new_nets $net]} {
                set target [dict get $new_nets $net]
            } elseif {[regexp {^[\w$]+$} $net]} {
                set target [odb::dbNet_create [block] ${prefix}_$net]
                dict set new_nets $net $target
            } else {
                error "patch $netlist: [$inst getName]/$pin on $net, which is no port bit or wire"
            }
            [$inst findITerm $pin] connect $target
        }
        lappend added $inst
    }
    if {[llength $added] == 0} {
        error "patch $netlist: no cells"
    }
    return $added
}

# Moves every load of a net onto another net
proc move_loads {from to} {
    foreach iterm [$from getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $to
        }
    }
}

# An inverter, for a tap taken behind an odd number of inverters
proc add_inverter {net name} {
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster INVx1_ASAP7_75t_L] $name]
    set output [odb::dbNet_create [block] ${name}_net]
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    return [list $inst $output]
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
# A new flop takes the clock leaf and scan enable of a flop of the same unit,
# and is spliced into that flop's chain right ahead of it
proc add_scan_flop {name neighbour} {
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] $name]
    foreach pin {CLK SE} {
        [$inst findITerm $pin] connect [[$neighbour findITerm $pin] getNet]
    }
    set scan_input [$neighbour findITerm SI]
    set scan_net [$scan_input getNet]
    if {$scan_net eq "NULL"} {
        error "scan flop $name: [$neighbour getName] is on no chain"
    }
    set output [odb::dbNet_create [block] ${name}_scan]
    [$inst findITerm QN] connect $output
    [$inst findITerm SI] connect $scan_net
    $scan_input disconnect
    $scan_input connect $output
    lassign [$neighbour getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Chain index of a flop, by walking its scan inputs back to a scan_in port
# through the flops and any buffers and delay cells between them
proc chain_of {inst} {
    set net [[$inst findITerm SI] getNet]
    for {set step 0} {$step < 4000} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
                return $index
            }
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            error "chain of [$inst getName]: [$net getName] has no driver"
        }
        set source [$driver getInst]
        set pin [expr {[string match SDF* [[$source getMaster] getName]] ? "SI" : "A"}]
        set next [$source findITerm $pin]
        if {$next eq "NULL" || [$next getNet] eq "NULL"} {
            error "chain of [$inst getName]: [$source getName] has no $pin"
        }
        set net [$next getNet]
    }
    error "chain of [$inst getName]: no scan input port found"
}

# Chain report of the start layout with the new flops counted in
proc write_chain_report {from to added} {
    set channel [open $from r]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    set out [open $to w]
    foreach line $lines {
        if {[regexp {^(\d+)(\s+\S+\s+)(\d+)(.*)$} $line -> index clock flops rest] && [dict exists $added $index]} {
            set line [format "%-6d %-9s %6d %s" $index [string trim $clock] [expr {$flops + [dict get $added $index]}] [string trim $rest]]
        }
        puts $out $line
    }
    close $out
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# New cells start at the mean place of the cells that they connect, in two
# passes so that chains of new cells settle between their ends, and are then
# legalized with every other cell locked. Nets of many pins, such as the scan
# enable and reset trees, would pull cells to their middle and are left out.
proc place_new_cells {insts} {
    set new [dict create]
    foreach inst $insts {
        dict set new [$inst getName] 1
    }
    set placed [dict create]
    for {set pass 0} {$pass < 8} {incr pass} {
        foreach inst $insts {
            set sum_x 0.0
            set sum_y 0.0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
                    || [llength [$net getITerms]] > $::eco_place_pin_limit} continue
                foreach other [$net getITerms] {
                    set peer [$other getInst]
                    if {$peer eq $inst} continue
                    if {[dict exists $new [$peer getName]] && ![dict exists $placed [$peer getName]]} continue
                    lassign [$peer getLocation] x y
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    incr count
                }
            }
            if {$count > 0} {
                $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
                $inst setPlacementStatus PLACED
                dict set placed [$inst getName] 1
            }
        }
    }
    foreach inst $insts {
        if {![dict exists $placed [$inst getName]]} {
            error "ECO placement: [$inst getName] connects no placed cell"
        }
    }
}

proc legalize_new_cells {insts} {
    set new [dict create]
    foreach inst $insts {
        dict set new [$inst getName] 1
    }
    set held {}
    foreach inst [[block] getInsts] {
        if {[dict exists $new [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}

# Instances of the start database whose place or orientation changed
proc moved_instances {start_places} {
    set moved 0
    dict for {name place} $start_places {
        set inst [[block] findInst $name]
        if {$inst eq "NULL"} continue
        if {[list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
            incr moved
        }
    }
    return $moved
}

proc instance_places {} {
    set places [dict create]
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getType] in {CORE_SPACER}} continue
        dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
proc find_flop {name} {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        error "ECO: no flop $name"
    }
    return $inst
}

proc flop_output {name} {
    return [[[find_flop $name] findITerm QN] getNet]
}

# The net behind the one-input cell that every input port meets, and whether
# that cell inverts
proc port_tap {name} {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "ECO: no net on port $name"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master]} {
            set output [[[$iterm getInst] findITerm Y] getNet]
            return [list $output [string match INV* $master]]
        }
    }
    error "ECO: port $name meets no buffer"
}

# A tap in true polarity, with an inverter where it has none
proc true_tap {tap name cells_var} {
    upvar $cells_var cells
    lassign $tap net inverted
    if {$inverted} {
        lassign [add_inverter $net $name] inverter net
        lappend cells $inverter
    }
    return $net
}

# Moves a flop's D pin onto a new net and returns the old and the new net
proc split_d_input {flop name} {
    set d_pin [$flop findITerm D]
    set old [$d_pin getNet]
    set new [odb::dbNet_create [block] $name]
    $d_pin disconnect
    $d_pin connect $new
    return [list $old $new]
}

# ----------------------------------------------------------------------------
# Routing and records
# ----------------------------------------------------------------------------
# Only the nets on the new cells lose their wires and are routed again. The
# database is saved ahead of extraction, which drops the router's patches.
proc finish_eco {eco_name added_cells start_places chains_added} {
    global_connect
    place_new_cells $added_cells
    legalize_new_cells $added_cells

    # Limit and setup repair size and buffer the new cells and their nets
    # alone: every other cell and net is held by dont_touch for the while
    set held {}
    set own_nets [dict create]
    foreach inst $added_cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set own_nets [[$iterm getNet] getName] 1
            }
        }
    }
    foreach inst [[block] getInsts] {
        if {[dict exists $start_places [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    foreach net [[block] getNets] {
        if {![dict exists $own_nets [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    estimate_parasitics -placement
    file mkdir $::report_dir
    report_checks -path_delay max -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 \
        > $::report_dir/${eco_name}_placed_setup.rpt
    repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin
    repair_timing -setup -setup_margin $::setup_margin -skip_pin_swap
    foreach inst $held {
        $inst setDoNotTouch 0
    }
    set added_cells {}
    foreach inst [[block] getInsts] {
        if {![dict exists $start_places [$inst getName]]} {
            lappend added_cells $inst
        }
    }
    legalize_new_cells $added_cells
    global_connect

    set touched [dict create]
    foreach inst $added_cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    file mkdir $::report_dir
    set_thread_count $::route_thread_count
    detailed_route -output_drc $::report_dir/${eco_name}_drc.rpt -verbose 1
    set violations [drt::detailed_route_num_drvs]
    set_thread_count $::thread_count

    set moved [moved_instances $start_places]
    set added [expr {[dict size [instance_places]] - [dict size $start_places]}]
    write_chain_report $::eco_start_chains $::report_dir/scan_chains.rpt $chains_added
    set wiring_faults [check_wiring]
    save_stage $eco_name 1
    write_verilog $::layout_dir/${eco_name}.v

    extract_parasitics -for_timing -ext_model_file $::rcx_rules
    read_constraints $::sdc_file
    set_propagated_clock [all_clocks]
    foreach corner {SS FF} {
        report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded \
            -fields {slew capacitance fanout} -digits 1 > $::report_dir/${eco_name}_setup_$corner.rpt
        report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 1 > $::report_dir/${eco_name}_hold_$corner.rpt
    }
    set limit_faults [limit_violations $::report_dir/${eco_name}_electrical.rpt]
    write_stage_report $eco_name "extracted wires" [list \
        "cells added" $added "instances moved" $moved "nets rerouted" [dict size $touched] \
        "DRC markers" $violations "wiring faults" $wiring_faults "limit violations" $limit_faults]
    if {$violations > 0 || $wiring_faults > 0} {
        error "$eco_name: $violations DRC markers and $wiring_faults wiring faults after routing"
    }
}

# The reset net of a clock domain: the first cell behind the domain's reset
# synchronizer that also reads test_mode, whose output every register of the
# domain takes. Its polarity comes from the cell's function with test_mode
# low and the synchronizer in reset, whatever the reset pin. Returns the net
# and whether it is high in reset.
proc domain_reset {synchronizer} {
    set flop [find_flop $synchronizer]
    set test_net [[[block] findBTerm test_mode] getNet]
    set pending [list [list [[$flop findITerm QN] getNet] 1]]
    for {set step 0} {$step < 64 && [llength $pending] > 0} {incr step} {
        lassign [lindex $pending 0] net synced_value
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                set value [expr {[string match *INV* $master] ? !$synced_value : $synced_value}]
                lappend pending [list [[$inst findITerm Y] getNet] $value]
                continue
            }
            if {[string match SDF* $master]} continue
            set values [dict create [[$iterm getMTerm] getName] $synced_value]
            set free {}
            set output ""
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal]} {
                    set output $pin
                    continue
                }
                if {![$pin isInputSignal] || $pin eq $iterm} continue
                lassign [tap_root [$pin getNet]] root inverted
                if {$root eq $test_net} {
                    dict set values [[$pin getMTerm] getName] $inverted
                } else {
                    lappend free [[$pin getMTerm] getName]
                }
            }
            if {$output eq "" || [dict size $values] < 2} continue
            set function [get_property [lindex [get_lib_pins */$master/[[$output getMTerm] getName]] 0] function]
            set results {}
            foreach level {0 1} {
                set expression $function
                dict for {pin value} $values {
                    regsub -all "\\m$pin\\M" $expression $value expression
                }
                foreach pin $free {
                    regsub -all "\\m$pin\\M" $expression $level expression
                }
                lappend results [expr [string map {* && + ||} $expression] ? 1 : 0]
            }
            if {[lindex $results 0] != [lindex $results 1]} {
                error "ECO: the reset of $synchronizer at [$inst getName] depends on the reset pin in reset"
            }
            return [list [$output getNet] [lindex $results 0]]
        }
    }
    error "ECO: no reset gate behind $synchronizer"
}

# The net behind buffers and inverters, and whether an odd number invert
proc tap_root {net} {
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
    return [list $net $inverted]
}
