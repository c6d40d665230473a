# ============================================================================
# scan_swap.tcl : plain flops to their scan twins
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/session.tcl
open_stage pdn

set db [ord::get_db]

proc port_net {name} {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $name]
        $bterm connect $net
    }
    return $net
}

proc sync_first_stage_reason {name} {
    foreach entry $::sync_first_stages {
        lassign $entry pattern reason
        if {[regexp $pattern $name]} {
            return $reason
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Scan enable and a temporary scan input
# ----------------------------------------------------------------------------
# Every scan input hangs on one tie cell until the chains are stitched after
# global placement; the net is dont_touch so that placement leaves it whole.
set scan_enable [port_net scan_en]
set tie [odb::dbInst_create [block] [$db findMaster $scan_tie_cell] scan_tie_low]
set scan_tie [odb::dbNet_create [block] scan_tie_low]
[$tie findITerm L] connect $scan_tie

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
set swapped 0
set kept {}
array set counts {}
foreach inst [[block] getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(\w+?)_(ASAP7_75t_\w+)$} $master_name -> kind suffix] || ![info exists scan_twin($kind)]} {
        continue
    }
    set name [$inst getName]
    set reason [sync_first_stage_reason $name]
    if {$reason ne ""} {
        lappend kept [list $name $reason]
        continue
    }

    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create [block] [$db findMaster $scan_twin($kind)_$suffix] $name]
    foreach {pin net} $connections {
        if {$pin eq "Q"} {
            # Twins of Q flops give only QN: an inverter restores Q
            set inverted [odb::dbNet_create [block] ${name}_qn]
            [$twin findITerm QN] connect $inverted
            set inverter [odb::dbInst_create [block] [$db findMaster $scan_inverter] ${name}_q_inv]
            [$inverter findITerm A] connect $inverted
            [$inverter findITerm Y] connect $net
        } else {
            [$twin findITerm $pin] connect $net
        }
    }
    [$twin findITerm SE] connect $scan_enable
    [$twin findITerm SI] connect $scan_tie
    incr swapped
    incr counts($master_name)
}
global_connect
check_supplies scan_swap
set_dont_touch [get_nets scan_tie_low]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
file mkdir $report_dir
set report [open $report_dir/scan_flops.rpt w]
puts $report "scan flops     $swapped"
foreach master_name [lsort [array names counts]] {
    puts $report [format "  %-24s %d" $master_name $counts($master_name)]
}
puts $report "plain flops    [llength $kept]"
foreach entry $kept {
    puts $report [format "  %-48s %s" {*}$entry]
}
close $report
puts "scan swap: $swapped flops swapped, [llength $kept] kept plain"
if {$swapped == 0} {
    error "no flop was swapped"
}

save_stage scan_swap
write_stage_report scan_swap
