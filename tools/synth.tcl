# ============================================================================
# synth.tcl : gatesyn synthesis of node_fetcher at the slow corner
# ============================================================================

# Output folder, then -files LIST in place of design.json's files, and -units
# for a build that only counts cells by unit
set out_dir [lindex $argv 0]
set file_list ""
set units 0
foreach {word value} [lrange $argv 1 end] {
    switch -- $word {
        -files  { set file_list $value }
        -units  { set units 1 }
        default { error "synth.tcl: unknown word $word" }
    }
}
if {$out_dir eq ""} {
    error "synth.tcl: name the output folder"
}
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# Top-level value of a key in design.json; nested objects are cut out first.
proc design_value {path key} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    set body [string range $text [expr {[string first "\{" $text] + 1}] [expr {[string last "\}" $text] - 1}]]
    while {[regsub -all {\{[^{}]*\}} $body {} body]} {}
    if {[regexp "\"$key\"\\s*:\\s*\\\[(\[^\\\]\]*)\\\]" $body -> list]} {
        return [regexp -all -inline {[^",\s]+} $list]
    }
    if {[regexp "\"$key\"\\s*:\\s*\"(\[^\"\]*)\"" $body -> value]} {
        return $value
    }
    return ""
}

set top [design_value design.json top]
if {$file_list eq ""} {
    set sources [design_value design.json files]
} else {
    set channel [open $file_list r]
    set sources [regexp -all -inline {\S+} [read $channel]]
    close $channel
}
set includes [design_value design.json inc]

set_thread_count 8

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set platform $env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM

# LVT first: it sets the units and is the default flavour. The RVT library
# serves the clock gate cell, and the SRAM macros come last.
set liberty_files {}
foreach vt {LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        lappend liberty_files [glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
    }
}
lappend liberty_files $nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach macro {fakeram_256x64 fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64} {
    lappend liberty_files $nldm/$macro.lib
}
foreach liberty $liberty_files {
    read_liberty $liberty
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach macro {fakeram_256x64 fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Cells kept out of the netlist
# Flops are mapped only to DFFHQNx1-3, which scan insertion swaps for SDFHx1-3.
# DFFHQx4, falling-edge, set-reset flops and latches have no scan twin here.
# The thin xp cells follow the platform's own list, and RVT serves only the
# clock gates that the RTL instantiates.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* ICG*
    DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*
    *_ASAP7_75t_R
}
unset_dont_use {ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_R}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach include $includes {
    read_rtl -include $include
}
read_rtl -top $top -ignore_assertions {*}$sources

# Every module keeps its border in the build that counts cells by unit
if {$units} {
    set_keep_hierarchy -all -across
}

# Each pairwise head compare stays a module with its own less and equal nets.
set_keep_hierarchy -in_place nf_head_compare

# Registers keep their names and stay even where constant or equal, so that
# sign-off can follow each one from the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_gates -where_needed

read_sdc -read_dir /opt/signoff constraints/node_fetcher_func.sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

if {$units} {
    synthesize
    write_netlist -flat -paths $out_dir/units.v

    # Cells and flops by the first two levels of each instance's path
    set channel [open $out_dir/units.v r]
    set text [read $channel]
    close $channel
    set cells [dict create]
    set flops [dict create]
    foreach {line master name} [regexp -all -line -inline {^\s+(\S+_ASAP7_75t_\S+|fake\S+)\s+\\?(\S+)\s*\($} $text] {
        set path [lrange [split $name .] 0 end-1]
        set unit [expr {[llength $path] ? [join [lrange $path 0 1] .] : "(top)"}]
        dict incr cells $unit
        if {[string match DFF* $master]} {
            dict incr flops $unit
        }
    }
    set channel [open $out_dir/cells_by_unit.txt w]
    puts $channel [format "%-32s %8s %8s" unit cells flops]
    foreach unit [lsort [dict keys $cells]] {
        set flop_count [expr {[dict exists $flops $unit] ? [dict get $flops $unit] : 0}]
        puts $channel [format "%-32s %8d %8d" $unit [dict get $cells $unit] $flop_count]
    }
    close $channel
    exit 0
}

file delete -force $out_dir/stages $out_dir/hints
synthesize -stages $out_dir/stages

write_netlist $out_dir/$top.v
write_hints $out_dir/hints
write_register_record $out_dir/registers.tsv

set channel [open $out_dir/liberty.txt w]
puts $channel [join $liberty_files \n]
close $channel

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_cell_usage > $out_dir/cells_by_module.txt
report_cell_usage -flat > $out_dir/cells_flat.txt

# Threshold flavour of each standard cell, by its name's suffix
set counts [dict create L 0 SL 0 R 0]
set macros 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
        dict incr counts $flavour
    } else {
        incr macros
    }
}
set total 0
foreach count [dict values $counts] {
    incr total $count
}
set channel [open $out_dir/vt.txt w]
puts $channel [format "%-8s %8s %8s" flavour cells share]
foreach {flavour name} {L LVT SL SLVT R RVT} {
    set count [dict get $counts $flavour]
    puts $channel [format "%-8s %8d %7.2f%%" $name $count [expr {100.0 * $count / $total}]]
}
puts $channel [format "%-8s %8d" total $total]
puts $channel [format "%-8s %8d" macros $macros]
close $channel
