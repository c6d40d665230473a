# ============================================================================
# hold_cells.tcl : hold delay cells of the final layout
# ============================================================================

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
source $flow_dir/session.tcl
read_db $layout_dir/final.odb

# Every stage's hold repair names its cells hold<N>
set counts [dict create]
set total 0
foreach inst [[block] getInsts] {
    if {![string match hold* [$inst getName]]} continue
    dict incr counts [[$inst getMaster] getName]
    incr total
}
dict for {master count} $counts {
    puts [format "%-24s %6d" $master $count]
}

set limit [expr {[info exists ::env(HOLD_CELL_LIMIT)] ? $::env(HOLD_CELL_LIMIT) : $hold_cell_limit}]
if {$total > $limit} {
    puts "FAIL  hold_cells  $total hold delay cells, at most $limit"
    exit 1
}
puts "PASS  hold_cells  $total hold delay cells, at most $limit"
