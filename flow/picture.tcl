# ============================================================================
# picture.tcl : picture of the placed or the final layout
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "placed"}]
read_def $layout_dir/$picture.def

# Cells and macros only: supply straps and pin shapes would hide the placement
save_image -width 2400 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Shape Types/Pins} false} \
    -display_option {{Misc/Instances/Names} false} \
    $layout_dir/$picture.png
