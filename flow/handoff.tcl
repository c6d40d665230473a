# ============================================================================
# handoff.tcl : abstract, netlist, timing models and parasitics
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/session.tcl
set_thread_count $thread_count
set view $::env(VIEW)
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir
read_db $layout_dir/final.odb

# ----------------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------------
if {$view eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
    set physical_cells [concat $fill_cells $tap_master $decap_cells]
    write_verilog -remove_cells $physical_cells $handoff_dir/$design.v
    exit
}

# ----------------------------------------------------------------------------
# Timing view and parasitics of one corner
# ----------------------------------------------------------------------------
# The view is written from a copy of the functional constraints without the
# input drivers: a model counts the clock port's driver into every arc, and
# the parent gives its own drivers.
set view_sdc_dir $handoff_dir/view_constraints
file mkdir $view_sdc_dir
foreach file [glob [file dirname $sdc_file]/*.sdc] {
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set channel [open $view_sdc_dir/[file tail $file] w]
    puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
    close $channel
}

read_libraries $view
source $rc_file
extract_parasitics -ext_model_file $rcx_rules
write_spef $handoff_dir/${design}_$view.spef
read_spef $handoff_dir/${design}_$view.spef

set clock_tree_built 1
read_constraints $view_sdc_dir/[file tail $sdc_file]
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design}_$view $handoff_dir/${design}_$view.lib
