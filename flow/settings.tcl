# ============================================================================
# settings.tcl : layout settings, arranged by flow stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design and files
# ----------------------------------------------------------------------------
set design                 node_fetcher
set flow_dir               [file dirname [file normalize [info script]]]
set repo_dir               [file dirname $flow_dir]
set platform_dir           $::env(FLOW_HOME)/platforms/asap7
set layout_dir             [file normalize [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "$repo_dir/build/layout"}]]
set report_dir             $layout_dir/reports
set netlist_file           [file normalize [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$repo_dir/build/synth/node_fetcher.v"}]]
set sdc_file               [file normalize [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$repo_dir/constraints/node_fetcher_func.sdc"}]]
set thread_count           4

set tech_lef               $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs              [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set macro_names            {fakeram_256x64 fakeram7_64x256 fakeregfile_128x64}
set macro_lefs             [lmap name $macro_names {string cat $platform_dir/lef/$name.lef}]

# Placement is timed at the slow corner alone, the clock tree and routing at
# both. The macros have a typical view only, which serves both corners.
foreach corner {SS FF} {
    set liberty_files($corner) {}
    foreach vt {LVT SLVT RVT} {
        foreach {group stamp} {INVBUF 220122 AO 211120 OA 211120 SIMPLE 211120} {
            lappend liberty_files($corner) $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${stamp}.lib.gz
        }
        lappend liberty_files($corner) $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach name $macro_names {
        lappend liberty_files($corner) $platform_dir/lib/NLDM/$name.lib
    }
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
# Repair keeps to LVT and SLVT, and to flops that have a scan twin
set dont_use_cells         {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICGx*DC* *_R}
set rc_file                $platform_dir/setRC.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline is frozen with the RTL. It was derived from the synthesized
# area at 46% starting utilization and a 4:1 core, and is now a fixed figure
# of the block, so that no change of synthesis moves the die, the macros or
# the pins. The floorplan stage prints the utilization that the netlist gives.
set start_utilization      0.46
set aspect_ratio           4.0
set site_name              asap7sc7p5t
set site_width             0.054
set row_height             0.270
set core_margin            1.08
set core_rows              396
set core_sites             7920
set die_width              429.84
set die_height             109.08

# West to east; each pair stands with its pin edges facing one channel
set macro_row              {
    {line_lane 0 MY} {line_lane 1 R0} {bank 0 MY} {bank 1 R0} {bank 2 MY} {bank 3 R0}
    merge
    {bank 4 MY} {bank 5 R0} {bank 6 MY} {bank 7 R0} {line_lane 2 MY} {line_lane 3 R0}
}
set macro_master(bank)        fakeram_256x64
set macro_master(line_lane)   fakeram7_64x256
set macro_master(match_queue) fakeregfile_128x64
set pin_channel_width      7.02
# Macros standing back to back keep this gap: snapped to the grid they would
# stand under the M4 spacing apart, their edge pins against the obstruction
# of the neighbour.
set macro_back_gap         0.216
set macro_halo             2.16
set min_cell_channel       14.0
set macro_grid_x           0.054
# Each macro's pin edge stands this far inside the nearest M5 track beyond
# it, whatever the outline. A track over the inner end of the pins puts the
# access vias' M4 landing inside the macro, where the match queue leaves M4
# open between its pins and its supply pins, and the router cannot clear
# the end-of-line faults there.
set macro_pin_track_offset 0.012
# Macro origins on the M4 pitch put the macros' M4 pins on tracks
set macro_grid_y           0.048

set tap_master             TAPCELL_ASAP7_75t_R
set tap_distance           25

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set vertical_pin_layers    {M5 M7}
set horizontal_pin_layers  {M4 M6}
set pin_min_tracks         2
set centre_pin_pitch       0.192
set line_pin_pitch         0.096

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width             0.018
set m5_strap_width         0.12
set m5_strap_pitch         10.8
set sram_m5_strap_width    0.312
set bank_m5_strap_pitch    4.32
set queue_m5_strap_pitch   2.16
set m6_strap_width         0.416
set m6_strap_pitch         10.8
set m7_strap_width         0.544
set m7_strap_pitch         20.0
set m8_strap_width         1.6
set m8_strap_pitch         10.8
set m9_strap_width         1.6
set m9_strap_pitch         40.0
set m9_pair_step           5.0
set m6_m7_cut_pitch        0.078
set m8_m9_cut_pitch        0.114
# M1 holds the cells' pins and rails, so signals start on M2
set signal_layers          M2-M7
set clock_layers           M4-M7

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_twin(DFFHQNx1)    SDFHx1
set scan_twin(DFFHQNx2)    SDFHx2
set scan_twin(DFFHQNx3)    SDFHx3
set scan_twin(DFFHQx4)     SDFHx4
set scan_twin(DFFLQNx1)    SDFLx1
set scan_twin(DFFLQNx2)    SDFLx2
set scan_twin(DFFLQNx3)    SDFLx3
set scan_twin(DFFLQx4)     SDFLx4

# First stages of synchronizers stay plain flops: their input is asynchronous
set sync_first_stages      {
    {{(reset|rst)[^.]*\.meta(\$|_reg|\[|$)}  "first stage of a reset synchronizer"}
    {{\.meta(\$|_reg|\[|$)}                "first stage of a crossing synchronizer"}
}
set scan_tie_cell          TIELOx1_ASAP7_75t_L
set scan_inverter          INVx2_ASAP7_75t_L
set core_chain_count       23
set ring_chain_index       23
set max_chain_length       800
set scan_stripe_width      10.8

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density          0.62
set eco_density            50
set place_seed             1
set port_buffer            BUFx4_ASAP7_75t_L
set clock_ports            {clk ring_clk}
set test_inputs            {scan_en test_mode}
set slew_margin            10
set cap_margin             10
set split_group_pins       48
set split_buffer           BUFx4f_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# The pool is sized from ECO B's cells mapped onto the spare types, twice
# over, in clusters beside the registers that ECO B reads and writes, and a
# general grid of small clusters in the bands north and south of the macros.
# Each cluster is named with its kind, a group of registers whose mean place
# is its anchor, and an offset from that anchor in um. Types drop the suffix
# _ASAP7_75t_L.
set spare_suffix           _ASAP7_75t_L
set spare_tie_cell         TIELOx1_ASAP7_75t_L
set spare_tie_fanout       24
set spare_flop             SDFHx1_ASAP7_75t_L
set spare_gate             ICGx1_ASAP7_75t_L
set spare_gate_pattern     spare_*_gate
set spare_column_pitch     1.08
set spare_columns          8

set spare_mix(ring)        {INVx1 11 AND2x2 8 OA222x2 8 AO21x1 4 AO22x1 2 NOR2x1 2 OR2x2 1 NAND2x1 1 BUFx2 1 HB1xp67 2}
set spare_mix(crossing)    {INVx1 10 AND2x2 6 AO21x1 4 AO22x1 4 NOR2x1 1 OR2x2 1 NAND2x1 1 XNOR2x1 1 BUFx2 1 HB1xp67 2}
set spare_mix(requester)   {INVx1 12 AND2x2 8 FAx1 9 AO21x1 2 NOR2x1 2 OR2x2 1 AOI22x1 1 AOI21x1 1 BUFx2 1 HB1xp67 2}
set spare_mix(general)     {INVx1 2 NAND2x1 1 NOR2x1 1 AOI21x1 1 OAI21x1 1 AO22x1 1 XOR2x1 1 BUFx2 1 HB1xp67 1}

# Spare flops of a cluster: their clock, and how many. Ring flops take a
# ring clock leaf. Core flops are placed and stitched behind a spare gate
# whose enable is tied low, and are moved onto a clock leaf once the tree
# stands (clock tree stage).
set spare_flops(ring)      {ring_clk 7}
set spare_flops(crossing)  {gate 7}

# name kind anchors offset. A cluster stands at the mean of its anchors'
# centres. The requester's clusters stand halfway between the open-request
# count (north, by the configuration crossing) and the ready flop, wherever
# placement puts that flop, so that neither the inputs nor the output of ECO
# B's adder and compare run the whole way on spare cells.
set spare_clusters {
    ring_0       ring       {u_ring.u_registers.*}               {-4.0  5.0}
    ring_1       ring       {u_ring.u_registers.*}               { 6.0  5.0}
    crossing_0   crossing   {u_ring.u_config.*}                  {-8.0  6.0}
    crossing_1   crossing   {u_ring.u_config.*}                  { 2.0  8.0}
    requester_0  requester  {u_fetch.u_requester.outstanding* u_fetch.u_requester.issue_ready*} {0.0  4.0}
    requester_1  requester  {u_fetch.u_requester.outstanding* u_fetch.u_requester.issue_ready*} {0.0 -4.0}
}

# The clusters that a change of ECO B may draw on; the general grid is kept
# for later changes. The cells of the open-request compare, the fan-in of
# the ready flop's next state, keep to the requester's clusters, so that the
# adder's carry chain stands in one place.
set spare_eco_b_clusters   {ring_* crossing_* requester_*}
set spare_compare_clusters {requester_*}

# General grid: columns across the core in the north and south bands, two
# of them with a spare gate and four flops
set spare_grid_columns     10
set spare_grid_rows        {8.0 -8.0}
set spare_grid_flops       {general_n4 4 general_s5 4}

# Until the clock tree stage hangs them on leaves, the core spare flops stand
# behind their shut spare gates with no clock, so their scan inputs are
# untimed at the scan stitch and placement.
set spare_untimed_ends     {spare_crossing_*_flop_*/SI spare_general_*_flop_*/SI}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Clock wires are estimated on M5, where the trunk is routed: the platform's
# value is a mean of all layers and far more resistive.
set clock_wire_layer       M5
set cts_root_buffer        BUFx24_ASAP7_75t_L
# Smaller buffers serve the leaves of the trees behind the gates, which
# switch only while their gate is open
set cts_buffers            {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set cts_buffer_distance    100
set cts_max_skew           30

# Gates that hang earlier on the tree, by a lead in ps at SS. The drain
# registers copy the collect registers bit for bit. The line capture
# registers take line_data, whose minimum delay of 0 counts from the mean
# arrival, so each ps of lead there saves delay at 1,024 inputs.
set cts_early_gates        [list \
    {u_run_former[._]g_drain}               25 \
    {u_line_lane_[0-3][._]u_capture_gate}   40]

# SRAM clock pins hang on the register tree, each behind a buffer of its own,
# about 50 ps ahead of the registers' mean arrival at the slow corner, which
# pays the SRAM inputs' 50 ps of hold from the write paths' setup slack. The
# line buffer's SRAMs are written from the early capture registers and so
# stand further ahead.
set sram_clock_lead        [dict create \
    fakeram_256x64         50 \
    fakeregfile_128x64     50 \
    fakeram7_64x256        80]
set sram_clock_buffer      BUFx4f_ASAP7_75t_L
set sram_clock_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set sram_tap_reach         60.0
set sram_tap_tries         6

# Hold repair may use the delay cells, which the fractional-drive rule bars
# elsewhere: at the inputs, whose minimum delay of 0 counts from the mean
# arrival, one of them stands for three or four buffers.
set hold_cells             {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
                            HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# Padding the ends that already meet hold a few ps further costs thousands of
# cells, so only the ends that miss the margin are repaired.
set setup_margin           10
set hold_margin            2
# Register groups that keep more hold margin in the tree stage's repair, in
# ps. At the two west lanes' line capture registers the global routes took
# back up to 20.2 ps of hold at FF, and the global route stage then added a
# third delay cell at 597 ends, where this margin costs 87 cells at the tree.
set cts_hold_extra         [list {u_fetch.u_line_lane_0.capture*} 20 {u_fetch.u_line_lane_1.capture*} 20]
# Sign-off's extraction read up to 0.7 ps less hold at FF than the flow's on
# scan inputs, so the routed repair keeps 1 ps more.
set routed_hold_margin     3
# Ends captured at these macros get this much more hold margin in the routed
# repair, in ps, for each macro name. None in the 900 MHz grade.
set routed_hold_extra      [dict create]
# Hold delay cells of all stages together in the final layout: a quarter of
# the 2,912 of run R12
set hold_cell_limit        728

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Detailed routing starts only with timing on global routes within these
# slacks, setup at the slow and hold at the fast corner.
set route_setup_gate       -15
set route_hold_gate        -10
set route_thread_count     8
set drc_repair_rounds      3
set rcx_rules              $platform_dir/rcx_patterns.rules

# Decap cells are left out: placed after routing they can break spacing to
# the wires. Gaps beside the RVT taps and clock gates take RVT fillers.
set fill_cells             {}
foreach vt {L SL R} {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# ----------------------------------------------------------------------------
# ECO revision
# ----------------------------------------------------------------------------
# Each ECO starts from the routed database before it, and the first from the
# base's final database. The build names the start and the patch netlist.
foreach {variable key} {eco_start_db ECO_START_DB eco_start_chains ECO_START_CHAINS eco_patch_netlist ECO_PATCH_NETLIST
                        eco_taps_file ECO_TAPS metal_start_db METAL_START_DB metal_patch_netlist METAL_PATCH_NETLIST} {
    set $variable [expr {[info exists ::env($key)] ? [file normalize $::env($key)] : ""}]
}
set eco_place_pin_limit    12

# ----------------------------------------------------------------------------
# Decap
# ----------------------------------------------------------------------------
# Decap cells placed ahead of detailed routing, at most this share of each
# row's free sites, so that every row keeps room for the routed repair's
# buffers, delay cells and upsizing. None in the 900 MHz grade.
set decap_cells            {}
set decap_row_share        0.0
set decap_keep_sites       0

# The merge region is kept at a lower density for the ECO cells
set eco_room               1

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------
# A speed grade's build names its own settings, which follow these and change
# only what the grade needs.
set grade                  [expr {[info exists ::env(FLOW_GRADE)] ? $::env(FLOW_GRADE) : ""}]
if {$grade ne ""} {
    source $flow_dir/grade_$grade.tcl
}
