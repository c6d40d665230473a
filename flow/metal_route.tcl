# ============================================================================
# metal_route.tcl : routes the changed nets, every other net held
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

foreach key {METAL_SCRATCH_DEF METAL_ROUTED_DEF METAL_LAYERS} {
    if {![info exists ::env($key)]} {
        error "metal route: $key is not set"
    }
}
set scratch_def            [file normalize $::env(METAL_SCRATCH_DEF)]
set routed_def             [file normalize $::env(METAL_ROUTED_DEF)]
set metal_layers           $::env(METAL_LAYERS)
set drc_report             $report_dir/metal_route_drc.rpt
if {![regexp {^(\w+)-(\w+)$} $metal_layers -> bottom_layer top_layer]} {
    error "metal route: METAL_LAYERS is $metal_layers, not a range such as M2-M3"
}
set start [clock milliseconds]

# ----------------------------------------------------------------------------
# Scratch design
# ----------------------------------------------------------------------------
# The scratch design is read from DEF: the held nets stand in it as special
# wiring, which the router neither moves nor routes.
set_thread_count $thread_count
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $scratch_def
set_routing_layers -signal $metal_layers -clock $metal_layers

set changed_nets {}
set held_count 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        incr held_count
    } else {
        lappend changed_nets $net
    }
}
if {[llength $changed_nets] == 0} {
    error "metal route: $scratch_def has no regular nets to route"
}
set read_seconds [expr {([clock milliseconds] - $start) / 1000.0}]

# A changed net that reaches a pin with no shape up to the top layer, such as
# an SRAM pin on M4, cannot be routed on these layers
set top_level [[[[ord::get_db] getTech] findLayer $top_layer] getRoutingLevel]
set high_pins {}
foreach net $changed_nets {
    foreach iterm [$net getITerms] {
        set reachable 0
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getRoutingLevel] > 0 && [$layer getRoutingLevel] <= $top_level} {
                    set reachable 1
                }
            }
        }
        if {!$reachable} {
            lappend high_pins "[$net getName] at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $high_pins] > 0} {
    error "metal route: [llength $high_pins] pins of changed nets lie above $top_layer: [lrange $high_pins 0 4]"
}

puts "metal route settings:"
puts [format "  %-18s %s" "scratch DEF" $scratch_def]
puts [format "  %-18s %s" "routed DEF" $routed_def]
puts [format "  %-18s %s" "routing layers" "$bottom_layer to $top_layer, signal and clock"]
puts [format "  %-18s %d" "threads" $thread_count]
puts [format "  %-18s %d" "nets to route" [llength $changed_nets]]
puts [format "  %-18s %d" "nets held" $held_count]

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set step [clock milliseconds]
global_route -verbose
set global_seconds [expr {([clock milliseconds] - $step) / 1000.0}]

set step [clock milliseconds]
file mkdir $report_dir
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
set violations [drt::detailed_route_num_drvs]
set detail_seconds [expr {([clock milliseconds] - $step) / 1000.0}]

# ----------------------------------------------------------------------------
# Checks and result
# ----------------------------------------------------------------------------
set unrouted {}
foreach net $changed_nets {
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
set wiring_faults [check_wiring]
write_def $routed_def

puts "metal route results:"
puts [format "  %-18s %d" "DRC markers" $violations]
puts [format "  %-18s %d" "unrouted nets" [llength $unrouted]]
puts [format "  %-18s %d" "wiring faults" $wiring_faults]
puts [format "  %-18s %.1f s read, %.1f s global, %.1f s detailed" "run time" \
          $read_seconds $global_seconds $detail_seconds]
if {$violations > 0 || [llength $unrouted] > 0 || $wiring_faults > 0} {
    error "metal route: $violations DRC markers, [llength $unrouted] unrouted nets ([lrange $unrouted 0 4]),\
           $wiring_faults wiring faults on $bottom_layer to $top_layer"
}
