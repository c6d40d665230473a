# ============================================================================
# grade_1ghz.tcl : layout settings of the 1 GHz grade
# ============================================================================
# Sourced after settings.tcl when the build names the grade. The outline,
# pins, macros and power grid are the 900 MHz grade's; only what the faster
# clock needs changes here.

# ECO A and ECO B are in the grade's RTL, so the merge region keeps no room
# for them, and the merge loop packs between the banks.
set eco_room               [expr {[info exists ::env(GRADE_ECO_ROOM)] ? $::env(GRADE_ECO_ROOM) : 0}]

# Decap of the kit ahead of detailed routing, in at most half of each row's
# free sites, and never closer than four sites to a cell, so that the routed
# repair finds a legal site in every row. Fillers take the rest.
set decap_cells            {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L}
set decap_row_share        0.5
set decap_keep_sites       4

# Sign-off read hold at FF 1.9 ps below the flow on the line buffers' write
# data (+0.9 against +2.8 ps, trial G1), so the routed repair pads every end
# under 4 ps at FF.
set routed_hold_margin     4

# The grade's global routes take no such hold back at the west lanes' line
# capture registers (41 delay cells on global routes), so its tree stage
# keeps no extra margin there.
set cts_hold_extra         {}

# Sign-off's extraction reads less hold than the flow's at the line buffers'
# write data than elsewhere: over the 279 ends under 30 ps of run G4, 1.9 ps
# less at the median and up to 6.2 ps less, against 0.4 to 1.0 ps at the
# median on register and scan ends, whose worst is 3.8 ps at sign-off. The
# routed repair pads the ends at the line buffers' SRAMs 5 ps further, 9 ps
# in all, which keeps them over 1.9 ps at sign-off at the largest gap seen.
#
# On the grade of the mended RTL sign-off read up to 7.3 ps less hold at FF
# than the flow at the pair quarter registers of lanes 3 and 1 (median 6.3
# and 4.4 ps), behind the pair gates, and at most 3.4 ps less at every other
# register end under 12 ps. Those registers are padded 6 ps further, 10 ps in
# all.
set routed_hold_extra      [dict create fakeram7_64x256 5 {u_fetch.u_line_lane_*.pair_quarter*} 6]
