# ============================================================================
# global_place.tcl : timing-driven global placement
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/session.tcl
open_stage scan_swap

# ----------------------------------------------------------------------------
# Room for ECOs
# ----------------------------------------------------------------------------
# The merge region between banks 3 and 4, and the south band below it where
# the node requester sits, are held at a lower density so that the merge
# tie-break and the request cap can be added beside their logic.
set west_bank [[find_macro bank 3] getBBox]
set east_bank [[find_macro bank 4] getBBox]
set core [[block] getCoreArea]
set merge_x0 [expr {[um [$west_bank xMax]] + $macro_halo}]
set merge_x1 [expr {[um [$east_bank xMin]] - $macro_halo}]
set merge_y0 [um [$west_bank yMin]]
set merge_y1 [um [$west_bank yMax]]
if {$eco_room} {
    create_blockage -region [list $merge_x0 $merge_y0 $merge_x1 $merge_y1] -max_density $eco_density
    create_blockage -region [list $merge_x0 [um [$core yMin]] $merge_x1 [expr {$merge_y0 - $macro_halo}]] \
        -max_density $eco_density
    puts [format "ECO room: x %.2f to %.2f um at %d%% density" $merge_x0 $merge_x1 $eco_density]
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $place_density -random_seed $place_seed

# The ECO blockages steer global placement only: the placement check takes
# the taps under them for faults, so they go before legalization.
foreach blockage [[block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

estimate_parasitics -placement
save_stage global_place
write_stage_report global_place
