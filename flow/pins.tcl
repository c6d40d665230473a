# ============================================================================
# pins.tcl : ports by edge, next to the logic they serve
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/session.tcl
open_stage floorplan

set die [[block] getDieArea]
set die_width  [um [$die xMax]]
set die_height [um [$die yMax]]
set tech [[ord::get_db] getTech]

# Pins are given on the die edge and pulled inside by half their length
suppress_message PPL 70

proc ports {pattern} {
    set names [lmap bterm [[block] getBTerms] {
        set name [$bterm getName]
        if {![string match $pattern $name]} continue
        set name
    }]
    return [lsort -dictionary $names]
}

proc bus {name low high} {
    set names {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

proc macro_centre_x {kind index} {
    set box [[find_macro $kind $index] getBBox]
    return [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# Pins of one group sit at an even pitch around a centre, on the given layers
# in turn, each on the nearest track of its layer.
proc place_pin_group {edge names centre pitch layers} {
    set count [llength $names]
    set first [expr {$centre - ($count - 1) * $pitch / 2.0}]
    for {set i 0} {$i < $count} {incr i} {
        set layer_name [lindex $layers [expr {$i % [llength $layers]}]]
        set layer [$::tech findLayer $layer_name]
        set along [expr {$first + $i * $pitch}]
        if {$edge eq "north" || $edge eq "south"} {
            set grid [[block] findTrackGrid $layer]
            set offset [um [lindex [$grid getGridX] 0]]
            set track_pitch [expr {[um [lindex [$grid getGridX] 1]] - $offset}]
            set x [expr {$offset + round(($along - $offset) / $track_pitch) * $track_pitch}]
            set y [expr {$edge eq "north" ? $::die_height : 0.0}]
        } else {
            set grid [[block] findTrackGrid $layer]
            set offset [um [lindex [$grid getGridY] 0]]
            set track_pitch [expr {[um [lindex [$grid getGridY] 1]] - $offset}]
            set y [expr {$offset + round(($along - $offset) / $track_pitch) * $track_pitch}]
            set x $::die_width
        }
        place_pin -pin_name [lindex $names $i] -layer $layer_name -location [list $x $y] -force_to_die_boundary
    }
    set span [expr {$count * $pitch}]
    puts [format "pins %-6s %4d over %6.2f um from %7.2f (%.1f a um)" \
              $edge $count $span [expr {$centre - $span / 2}] [expr {$count / $span}]]
    return $span
}

# ----------------------------------------------------------------------------
# Edge capacity
# ----------------------------------------------------------------------------
# Two layers at the least spacing of pin_min_tracks tracks each give the
# densest pitch an edge can take; every group below must stay under it.
proc edge_capacity {layers} {
    set per_um 0.0
    foreach layer_name $layers {
        set layer [$::tech findLayer $layer_name]
        set per_um [expr {$per_um + 1.0 / ($::pin_min_tracks * [um [$layer getPitch]])}]
    }
    return $per_um
}
set vertical_capacity [edge_capacity $vertical_pin_layers]
set horizontal_capacity [edge_capacity $horizontal_pin_layers]
set north_count [llength [concat [ports ray_*] [ports pair_*]]]
set south_count [llength [concat [ports req_*] [ports line_*]]]
set east_count  [llength [concat [ports ring_*] [ports clk] [ports rst_n] [ports scan_*] [ports test_mode]]]
puts [format "north edge: %d pins on %.2f um, %.2f a um on average, at most %.1f a um on %s" \
          $north_count $die_width [expr {$north_count / $die_width}] $vertical_capacity $vertical_pin_layers]
puts [format "south edge: %d pins on %.2f um, %.2f a um on average" \
          $south_count $die_width [expr {$south_count / $die_width}]]
puts [format "east edge:  %d pins on %.2f um, %.2f a um on average, at most %.1f a um on %s" \
          $east_count $die_height [expr {$east_count / $die_height}] $horizontal_capacity $horizontal_pin_layers]
foreach pitch [list $centre_pin_pitch $line_pin_pitch] {
    if {1.0 / $pitch > $vertical_capacity} {
        error "pin pitch $pitch um is denser than the edge allows"
    }
}

# ----------------------------------------------------------------------------
# North edge
# ----------------------------------------------------------------------------
set centre [expr {$die_width / 2}]
set ray_pins  [concat ray_valid ray_ready [bus ray_data 0 63]]
set pair_pins [concat pair_valid pair_ready [bus pair_data 0 63]]
set ray_span  [expr {[llength $ray_pins] * $centre_pin_pitch}]
set pair_span [expr {[llength $pair_pins] * $centre_pin_pitch}]
place_pin_group north $ray_pins  [expr {$centre - $ray_span / 2}] $centre_pin_pitch $vertical_pin_layers
place_pin_group north $pair_pins [expr {$centre + $pair_span / 2}] $centre_pin_pitch $vertical_pin_layers

for {set q 0} {$q < 4} {incr q} {
    set low [expr {64 + 256 * $q}]
    place_pin_group north [bus pair_data $low [expr {$low + 255}]] [macro_centre_x line_lane $q] \
        $line_pin_pitch $vertical_pin_layers
}

# ----------------------------------------------------------------------------
# South edge
# ----------------------------------------------------------------------------
set request_pins [concat req_valid req_ready [bus req_addr 0 23] line_valid line_credit]
place_pin_group south $request_pins $centre $centre_pin_pitch $vertical_pin_layers

for {set q 0} {$q < 4} {incr q} {
    set low [expr {256 * $q}]
    place_pin_group south [bus line_data $low [expr {$low + 255}]] [macro_centre_x line_lane $q] \
        $line_pin_pitch $vertical_pin_layers
}

# ----------------------------------------------------------------------------
# East edge
# ----------------------------------------------------------------------------
# Clocks and resets at mid-height, where the clock trunk starts; scan inputs
# to the north and scan outputs to the south of the ring ports.
set east_pins [concat \
    [bus scan_in 0 23] scan_en test_mode \
    ring_in_valid [bus ring_in_data 0 7] \
    clk rst_n ring_clk ring_rst_n \
    ring_out_valid [bus ring_out_data 0 7] \
    [bus scan_out 0 23]]
set east_pitch [expr {0.8 * $die_height / [llength $east_pins]}]
place_pin_group east $east_pins [expr {$die_height / 2}] $east_pitch $horizontal_pin_layers

# Every port must have a place by now
set unplaced [lmap bterm [[block] getBTerms] {
    if {[llength [$bterm getBPins]] > 0 && [[lindex [$bterm getBPins] 0] getPlacementStatus] ne "NONE"} continue
    $bterm getName
}]
if {[llength $unplaced] > 0} {
    error "ports without a place: [lrange $unplaced 0 9]"
}

save_stage pins
write_stage_report pins 0
