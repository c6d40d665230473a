# ============================================================================
# metal.tcl : ECO B wired into the base's spare cells
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/session.tcl
source $flow_dir/eco.tcl
set clock_tree_built 1
set eco_name metal

set_thread_count $thread_count
read_db $metal_start_db
read_libraries {SS FF}
read_timing

# ----------------------------------------------------------------------------
# Free spares
# ----------------------------------------------------------------------------
# A logic spare is free while no output has a net. A spare flop is free while
# its D input is tied.
set free [dict create]
set pool_flops [dict create]
set pool_gates [dict create]
foreach inst [[block] getInsts] {
    if {![regexp {^spare_(\w+?)_(\w+)_(\d+)$} [$inst getName]] && ![string match $spare_gate_pattern [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^spare_(.+)_(gate|flop_\d+|tie_\d+|\w+_\d+)$} [$inst getName] -> cluster what]} continue
    if {[string match tie_* $what]} continue
    if {$what eq "gate"} {
        dict set pool_gates $cluster $inst
        continue
    }
    if {[string match flop_* $what]} {
        dict lappend pool_flops $cluster $inst
        continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set used 1
        }
    }
    set side ""
    foreach pattern $spare_eco_b_clusters {
        if {[string match $pattern $cluster]} {
            set side other
        }
    }
    foreach pattern $spare_compare_clusters {
        if {[string match $pattern $cluster]} {
            set side compare
        }
    }
    if {!$used && $side ne ""} {
        dict lappend free "$side $master" $inst
    }
}
# The pool's dont_touch is lifted while the change is wired, and put back on
# the spares and ties left over
set tie_nets [lmap net [[block] getNets] {
    if {![string match spare_*_low_* [$net getName]]} continue
    set net
}]
foreach net $tie_nets {
    $net setDoNotTouch 0
}
foreach inst [[block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}

set pool_before [dict create]
dict for {key insts} $free {
    dict set pool_before $key [llength $insts]
}

# Nets whose connections change, and the cells that now carry the change
set changed [dict create]
set used_spares {}
set register_map {}

proc mark {net} {
    if {$net ne "NULL"} {
        dict set ::changed [$net getName] $net
    }
}

proc reconnect {iterm net} {
    mark [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    mark $net
}

proc new_net {name} {
    set net [odb::dbNet_create [block] ${::eco_name}_$name]
    mark $net
    return $net
}

proc place_of {inst} {
    lassign [$inst getLocation] x y
    return [list [um $x] [um $y]]
}

proc nearest_cluster {clusters pattern} {
    lassign [anchor_place $pattern] x y
    set best ""
    set best_distance 1e9
    foreach cluster $clusters {
        set inst [lindex [dict get $::pool_flops $cluster] 0]
        lassign [place_of $inst] cluster_x cluster_y
        set distance [expr {abs($cluster_x - $x) + abs($cluster_y - $y)}]
        if {$distance < $best_distance} {
            set best $cluster
            set best_distance $distance
        }
    }
    return $best
}

proc anchor_place {pattern} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [[block] getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        lassign [place_of $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# ----------------------------------------------------------------------------
# Cap registers in spare flops
# ----------------------------------------------------------------------------
# The ring register takes the flops of the ring cluster nearest the ring
# registers, and the core copy those of the crossing cluster nearest the
# configuration crossing. Both hold their value through the patch's logic.
set port_nets [dict create]
set ring_cluster [nearest_cluster [lsearch -all -inline [dict keys $pool_flops] ring_*] {u_ring.u_registers.*}]
set core_cluster [nearest_cluster [lsearch -all -inline [dict keys $pool_flops] crossing_*] {u_ring.u_config.*}]
foreach {side cluster register} [list \
        ring $ring_cluster u_ring.u_registers.request_cap \
        core $core_cluster u_ring.u_config.cfg_request_cap] {
    set flops [lsort -dictionary [lmap inst [dict get $pool_flops $cluster] {$inst getName}]]
    for {set bit 0} {$bit < 7} {incr bit} {
        set flop [find_flop [lindex $flops $bit]]
        dict set port_nets "${side}_cap_n\[$bit\]" [[$flop findITerm QN] getNet]
        set next_net [new_net ${side}_cap_next_$bit]
        reconnect [$flop findITerm D] $next_net
        dict set port_nets "${side}_cap_next\[$bit\]" $next_net
        lappend used_spares $flop
        lappend register_map [list [$flop getName] "$register\[$bit\]"]
    }
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# Taps that come inverted get a spare inverter, listed with the patch's cells
set tap_inverters {}
proc true_tap_net {tap name} {
    lassign $tap net inverted
    if {!$inverted} {
        return $net
    }
    set output [new_net $name]
    lappend ::tap_inverters [list ${name}_inverter INVx1_ASAP7_75t_L [list A $net Y $output]]
    return $output
}

dict set port_nets ring_in_valid [true_tap_net [port_tap ring_in_valid] ring_in_valid]
for {set bit 0} {$bit < 7} {incr bit} {
    dict set port_nets "ring_in_data\[$bit\]" [true_tap_net [port_tap "ring_in_data\[$bit\]"] ring_in_data_$bit]
}

set node u_ring.u_node
for {set bit 0} {$bit < 3} {incr bit} {
    dict set port_nets "byte_index_n\[$bit\]" [flop_output "$node.byte_index\[$bit\]\$_SDFFE_PP0P_"]
}
for {set bit 0} {$bit < 8} {incr bit} {
    dict set port_nets "address_n\[$bit\]" [flop_output "$node.register_address\[$bit\]\$_DFFE_PP_"]
}
dict set port_nets target_n        [flop_output "$node.target\$_DFFE_PP_"]
dict set port_nets write_command_n [flop_output "$node.write_command\$_DFFE_PP_"]

foreach {side synchronizer} {ring u_ring_reset.synced$_DFF_P_ core u_core_reset.synced$_DFF_P_} {
    lassign [domain_reset $synchronizer] reset_net high
    dict set port_nets ${side}_reset [true_tap_net [list $reset_net [expr {!$high}]] ${side}_reset]
}

# Next states that the patch extends: each flop's D moves onto a new net
proc split_flop_input {flop name} {
    set d_pin [$flop findITerm D]
    set old [$d_pin getNet]
    set new [new_net $name]
    reconnect $d_pin $new
    return [list $old $new]
}

for {set bit 0} {$bit < 7} {incr bit} {
    lassign [split_flop_input [find_flop "$node.ring_out_data\[$bit\]\$_DFF_P_"] ring_out_data_$bit] old new
    dict set port_nets "ring_out_data_old\[$bit\]" $old
    dict set port_nets "ring_out_data_next\[$bit\]" $new
}

set config u_ring.u_config
set toggle_flop [find_flop "$config.config_toggle\$_DFFE_PP_"]
dict set port_nets toggle_n [[$toggle_flop findITerm QN] getNet]
lassign [split_flop_input $toggle_flop toggle_next] old new
dict set port_nets toggle_old $old
dict set port_nets toggle_next $new
dict set port_nets toggle_core_n    [flop_output "$config.u_toggle_sync.q\$_DFF_P_"]
dict set port_nets toggle_seen_n    [flop_output "$config.toggle_seen\$_DFF_P_"]
dict set port_nets loaded_n         [flop_output "$config.loaded\$_DFFE_PP_"]
dict set port_nets reload_request_n [flop_output "$config.reload_request\$_DFF_P_"]

set requester u_fetch.u_requester
for {set bit 0} {$bit < 8} {incr bit} {
    dict set port_nets "outstanding_n\[$bit\]" [flop_output "$requester.outstanding\[$bit\]\$_DFFE_PP_"]
}
for {set bit 0} {$bit < 2} {incr bit} {
    dict set port_nets "buffer_count_n\[$bit\]" [flop_output "$requester.buffer_count\[$bit\]\$_DFF_P_"]
}
dict set port_nets req_valid_n [flop_output "$requester.req_valid\$_DFF_P_"]
set ready_flop [find_flop "$requester.issue_ready\$_DFF_P_"]
dict set port_nets issue_ready_n [[$ready_flop findITerm QN] getNet]
lassign [split_flop_input $ready_flop issue_ready_next] old new
dict set port_nets issue_ready_old $old
dict set port_nets issue_ready_next $new

# ----------------------------------------------------------------------------
# Patch cells
# ----------------------------------------------------------------------------
# Each cell of the patch netlist, all of spare types, becomes a list of its
# name, cell and pin to net pairs. Wires of the patch become new nets.
set patch_cells $tap_inverters
set channel [open $metal_patch_netlist r]
set text [read $channel]
close $channel
set wires [dict create]
foreach {statement master name pins} [regexp -all -inline {\n\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
    set connections {}
    foreach {connection pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins] {
        set net [string trim $net " \\"]
        if {[dict exists $port_nets $net]} {
            set target [dict get $port_nets $net]
        } elseif {[dict exists $wires $net]} {
            set target [dict get $wires $net]
        } elseif {[regexp {^[\w$]+$} $net]} {
            set target [new_net patch_$net]
            dict set wires $net $target
        } else {
            error "metal patch: [string trim $name \\]/$pin on $net, which is no port bit or wire"
        }
        lappend connections $pin $target
    }
    lappend patch_cells [list patch_[string trim $name \\] $master $connections]
}
puts "patch cells: [llength $patch_cells], [llength $tap_inverters] of them tap inverters"

# ----------------------------------------------------------------------------
# Choice of spares
# ----------------------------------------------------------------------------
# Each patch cell has an aim: the mean place of the pins that it connects,
# the existing cells' and the already chosen spares'. Nets of many pins, such
# as the resets, count by their driver alone. Cells are taken in order of
# how many existing pins they see, and each takes the free spare of its type
# nearest its aim; two more rounds let every cell move to a nearer free spare
# once its neighbours stand.
set chosen [dict create]
proc cell_aim {cell} {
    lassign $cell name master connections
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach {pin net} $connections {
        set points {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[llength [$net getITerms]] > $::eco_place_pin_limit && ![$iterm isOutputSignal]} continue
            lappend points [place_of $inst]
        }
        dict for {other spare} $::chosen {
            if {$other eq $name} continue
            foreach {other_pin other_net} [lindex [dict get $::cells_by_name $other] 2] {
                if {$other_net eq $net} {
                    lappend points [place_of $spare]
                }
            }
        }
        foreach point $points {
            lassign $point x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    if {$count == 0} {
        return ""
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
}

proc take_nearest {master aim} {
    lassign $aim x y
    set best ""
    set best_distance 1e9
    if {![dict exists $::free $master]} {
        error "metal patch: the pool has no [lindex $master 1] on the [lindex $master 0] side"
    }
    foreach inst [dict get $::free $master] {
        lassign [place_of $inst] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "metal patch: no free spare $master left"
    }
    dict set ::free $master [lsearch -all -inline -not -exact [dict get $::free $master] $best]
    return $best
}

# The compare's cells: the fan-in of the ready flop's next state among the
# patch cells
set db [ord::get_db]
set driver_of [dict create]
foreach cell $patch_cells {
    lassign $cell name master connections
    foreach {pin net} $connections {
        if {[[[$db findMaster $master] findMTerm $pin] getIoType] eq "OUTPUT"} {
            dict set driver_of [$net getName] $name
        }
    }
}
set compare [dict create]
set pending [list [[dict get $port_nets issue_ready_next] getName]]
while {[llength $pending] > 0} {
    set net_name [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {![dict exists $driver_of $net_name]} continue
    set name [dict get $driver_of $net_name]
    if {[dict exists $compare $name]} continue
    dict set compare $name 1
    foreach cell $patch_cells {
        if {[lindex $cell 0] ne $name} continue
        foreach {pin net} [lindex $cell 2] {
            if {[[[$db findMaster [lindex $cell 1]] findMTerm $pin] getIoType] ne "OUTPUT"} {
                lappend pending [$net getName]
            }
        }
    }
}
puts "compare cells: [dict size $compare]"

# A compare cell whose type the requester's clusters lack is split into two
# that they hold, so that the carry chain does not leave them
set split_types {
    NAND2x1_ASAP7_75t_L {AND2x2_ASAP7_75t_L {A A B B} Y INVx1_ASAP7_75t_L}
    NOR2x1_ASAP7_75t_L  {OR2x2_ASAP7_75t_L {A A B B} Y INVx1_ASAP7_75t_L}
}
set split_cells {}
foreach cell $patch_cells {
    lassign $cell name master connections
    if {![dict exists $compare $name] || [dict exists $pool_before "compare $master"]
        || ![dict exists $split_types $master]} {
        lappend split_cells $cell
        continue
    }
    lassign [dict get $split_types $master] first pin_map first_output second
    set middle [new_net ${name}_split]
    set first_connections {}
    set output ""
    foreach {pin net} $connections {
        if {[dict exists $pin_map $pin]} {
            lappend first_connections [dict get $pin_map $pin] $net
        } else {
            set output $net
        }
    }
    lappend first_connections $first_output $middle
    lappend split_cells [list ${name}_a $first $first_connections] [list ${name}_b $second [list A $middle Y $output]]
    dict set compare ${name}_a 1
    dict set compare ${name}_b 1
    puts "compare cell $name split into [lindex [split $first _] 0] and [lindex [split $second _] 0]"
}
set patch_cells $split_cells

set cells_by_name [dict create]
set chosen_by_inst [dict create]
foreach cell $patch_cells {
    lassign $cell name master
    set side [expr {[dict exists $compare $name] ? "compare" : "other"}]
    if {![dict exists $pool_before "$side $master"]} {
        set side [expr {$side eq "compare" ? "other" : "compare"}]
    }
    set cell [lreplace $cell 1 1 "$side $master"]
    dict set cells_by_name $name $cell
}
proc choose {name aim} {
    set spare [take_nearest [lindex [dict get $::cells_by_name $name] 1] $aim]
    dict set ::chosen $name $spare
    dict set ::chosen_by_inst [$spare getName] $name
}

set pending [dict keys $cells_by_name]
while {[llength $pending] > 0} {
    set ranked {}
    foreach name $pending {
        set aim [cell_aim [dict get $cells_by_name $name]]
        if {$aim ne ""} {
            lappend ranked [list $name $aim [lindex $aim 2]]
        }
    }
    if {[llength $ranked] == 0} {
        error "metal patch: [llength $pending] cells connect no placed pin"
    }
    lassign [lindex [lsort -integer -decreasing -index 2 $ranked] 0] name aim
    choose $name $aim
    set pending [lsearch -all -inline -not -exact $pending $name]
}
for {set round 0} {$round < 2} {incr round} {
    foreach name [dict keys $cells_by_name] {
        set spare [dict get $chosen $name]
        dict unset chosen $name
        dict unset chosen_by_inst [$spare getName]
        dict lappend free [lindex [dict get $cells_by_name $name] 1] $spare
        choose $name [cell_aim [dict get $cells_by_name $name]]
    }
}

# ----------------------------------------------------------------------------
# Rewiring
# ----------------------------------------------------------------------------
dict for {name spare} $chosen {
    foreach {pin net} [lindex [dict get $cells_by_name $name] 2] {
        set iterm [$spare findITerm $pin]
        if {$iterm eq "NULL"} {
            error "metal patch: [$spare getName] has no pin $pin"
        }
        reconnect $iterm $net
    }
    lappend used_spares $spare
}

# Every input of a used spare is on a patch net now
foreach spare $used_spares {
    foreach iterm [$spare getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [string match spare_*_low_* [$net getName]]} {
            error "metal patch: [$spare getName]/[[$iterm getMTerm] getName] is still tied"
        }
    }
}

dict for {key insts} $free {
    foreach inst $insts {
        $inst setDoNotTouch 1
    }
}
foreach inst [[block] getInsts] {
    if {[string match spare_*_tie_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------
file mkdir $report_dir
estimate_parasitics -placement
foreach corner {SS FF} {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1 > $report_dir/${eco_name}_placed_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 1 > $report_dir/${eco_name}_placed_hold_$corner.rpt
}
report_checks -path_delay max -scenes SS -to [get_pins "[$ready_flop getName]/D"] -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $report_dir/${eco_name}_cap_path_placed.rpt

set channel [open $report_dir/${eco_name}_nets.txt w]
foreach name [lsort [dict keys $changed]] {
    set net [dict get $changed $name]
    if {[$net isSpecial]} continue
    puts $channel $name
}
close $channel

set channel [open $report_dir/spare_registers.txt w]
foreach pair $register_map {
    puts $channel [join $pair " "]
}
close $channel

set channel [open $report_dir/${eco_name}_spares.rpt w]
puts $channel [format "%-32s %-24s %s" "patch cell" spare cell]
dict for {name spare} $chosen {
    lassign [place_of $spare] x y
    puts $channel [format "%-32s %-24s %-20s %7.2f %7.2f" $name [$spare getName] [[$spare getMaster] getName] $x $y]
}
puts $channel "\nspare flops: ring cluster $ring_cluster, core cluster $core_cluster"
puts $channel "\nside     cell                     before  used  left"
dict for {key count} $pool_before {
    set left [llength [dict get $free $key]]
    puts $channel [format "%-8s %-24s %6d %5d %5d" {*}$key $count [expr {$count - $left}] $left]
}
close $channel

save_stage $eco_name 1
puts "metal patch: [dict size $chosen] spares rewired, [dict size $changed] nets changed"
