# ============================================================================
# floorplan.tcl : outline, macro row, channels, tracks, rows and taps
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/session.tcl
set_thread_count $thread_count

# ----------------------------------------------------------------------------
# Libraries and netlist
# ----------------------------------------------------------------------------
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_libraries
read_verilog $netlist_file
link_design $design
read_timing

# The nets that the ECO scripts tap stay as synthesized through every repair
file mkdir $report_dir
set channel [open $report_dir/eco_taps.txt w]
dict for {key tap} [eco_taps] {
    lassign $tap net inverted
    $net setDoNotTouch 1
    puts $channel [list $key [$net getName] $inverted]
}
close $channel

# ----------------------------------------------------------------------------
# Frozen outline
# ----------------------------------------------------------------------------
# Scan growth is the area that each flop gains when it becomes its scan twin,
# counted here because the swap comes after the floorplan.
set db [ord::get_db]
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[regexp {^(\w+?)_(ASAP7_75t_\w+)$} [$master getName] -> kind suffix] && [info exists scan_twin($kind)]} {
        set twin [$db findMaster $scan_twin($kind)_$suffix]
        set scan_growth [expr {$scan_growth + [master_area $twin] - [master_area $master]}]
    }
}
set core_height [expr {$core_rows * $row_height}]
set core_width  [expr {$core_sites * $site_width}]
if {abs($core_width + 2 * $core_margin - $die_width) > 1e-6 || abs($core_height + 2 * $core_margin - $die_height) > 1e-6} {
    error "outline: $core_rows rows of $core_sites sites do not fill the die $die_width x $die_height um"
}
set start_area [expr {$cell_area + $scan_growth + $macro_area}]
puts [format "outline: die %.2f x %.2f um, core %.2f x %.2f um (%d rows of %d sites)" \
          $die_width $die_height $core_width $core_height $core_rows $core_sites]
puts [format "outline: cells %.1f + scan %.1f + macros %.1f = %.1f um2, %.2f %% of the core at the start (plan %.0f %%)" \
          $cell_area $scan_growth $macro_area $start_area [expr {100.0 * $start_area / ($core_width * $core_height)}] \
          [expr {100 * $start_utilization}]]
initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

# ----------------------------------------------------------------------------
# Routing tracks
# ----------------------------------------------------------------------------
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080

# ----------------------------------------------------------------------------
# Macro row
# ----------------------------------------------------------------------------
proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

# The macro grid and the M5 tracks line up again every eight sites, so one of
# eight neighbouring positions gives the pin edge its offset to the tracks.
proc track_position {llx width orient direction} {
    set best ""
    for {set step 0} {$step < 8} {incr step} {
        set x [snap [expr {$llx + $direction * $step * $::macro_grid_x}] $::macro_grid_x]
        set offset_miss [expr {abs([pin_edge_track_offset $x $width $orient] - $::macro_pin_track_offset)}]
        if {$best eq "" || $offset_miss < $best_error - 1e-6} {
            set best $x
            set best_error $offset_miss
        }
    }
    return $best
}

# Banks and line buffers alternate MY (pins east) and R0 (pins west), so each
# pair shares one pin channel and neighbouring pairs stand back to back.
set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_margin + $core_width}]
set core_mid_y [expr {$core_lly + $core_height / 2}]

# The west half is laid from the west core edge and the east half from the
# east core edge, so snapping never pushes a macro off the core. A pin
# channel lies between an MY macro and the R0 macro east of it.
proc place_row_half {entries start direction} {
    set x $start
    set previous ""
    foreach entry $entries {
        lassign $entry kind index orient
        set inst [find_macro $kind $index]
        set width [um [[$inst getMaster] getWidth]]
        set height [um [[$inst getMaster] getHeight]]
        set pair [expr {$direction > 0 ? "$previous $orient" : "$orient $previous"}]
        if {$pair eq "MY R0"} {
            set x [expr {$x + $direction * $::pin_channel_width}]
        } elseif {$pair eq "R0 MY"} {
            set x [expr {$x + $direction * $::macro_back_gap}]
        }
        if {$direction > 0} {
            set llx [expr {ceil($x / $::macro_grid_x - 1e-6) * $::macro_grid_x}]
            set llx [track_position $llx $width $orient 1]
            set x [expr {$llx + $width}]
        } else {
            set llx [expr {floor(($x - $width) / $::macro_grid_x + 1e-6) * $::macro_grid_x}]
            set llx [track_position $llx $width $orient -1]
            set x $llx
        }
        set lly [snap [expr {$::core_mid_y - $height / 2}] $::macro_grid_y]
        place_macro -macro_name [$inst getName] -location [list $llx $lly] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        set previous $orient
    }
    return $x
}

set merge_index [lsearch $macro_row merge]
set merge_llx [place_row_half [lrange $macro_row 0 [expr {$merge_index - 1}]] $core_llx 1]
set merge_urx [place_row_half [lreverse [lrange $macro_row [expr {$merge_index + 1}] end]] $core_urx -1]
set merge_width [expr {$merge_urx - $merge_llx}]
puts [format "macro row: merge region %.2f um wide, from %.2f to %.2f um" $merge_width $merge_llx $merge_urx]

# Gaps between neighbouring macros too narrow for cells: the pin channels,
# and the back-to-back gaps that the pin edges' track offset widens
set channel_boxes {}
set row_macros [lsort -real -index 0 [lmap inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "FIRM"} continue
    set box [$inst getBBox]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getOrient]
}]]
foreach west [lrange $row_macros 0 end-1] east [lrange $row_macros 1 end] {
    lassign $west x0 y0 x1 y1 orient
    set gap [expr {[lindex $east 0] - $x1}]
    if {$gap > 0 && $gap < $min_cell_channel} {
        lappend channel_boxes [list $x1 [expr {min($y0, [lindex $east 1])}] [lindex $east 0] [expr {max($y1, [lindex $east 3])}]]
    }
}

# Match queue in the middle of the merge region, pins west towards the merge unit
set match_queue [find_macro match_queue {}]
set master [$match_queue getMaster]
set width [um [$master getWidth]]
set llx [snap [expr {$merge_llx + ($merge_width - $width) / 2 - 4 * $macro_grid_x}] $macro_grid_x]
set llx [track_position $llx $width R0 1]
set lly [snap [expr {$core_mid_y - [um [$master getHeight]] / 2}] $macro_grid_y]
place_macro -macro_name [$match_queue getName] -location [list $llx $lly] -orientation R0 -exact
$match_queue setPlacementStatus FIRM

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# Gaps between macros carry routes only: they are narrower than the tap rule
# allows for cells, so a hard blockage covers each. The halo around every macro is
# cut from the rows by tapcell.
foreach box $channel_boxes {
    create_blockage -region $box
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# Row pieces under the least channel width would get no tap, so they are dropped,
# and the pin channels hold no rows.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_cell_channel

check_endpoints floorplan
check_macros floorplan 0

save_stage floorplan
write_stage_report floorplan
