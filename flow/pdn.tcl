# ============================================================================
# pdn.tcl : supply grid from the cell rails to the M9 mesh
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/session.tcl
open_stage pins

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# M5 straps run on over the macros, whose obstructions end at M4, and take
# the macros' M4 supply pins there. The SRAM row draws about three times the
# cells' current per um2, carried sideways on the M6 straps, so M7 straps
# stand every 20 um to keep the M6 runs short. M8 and M9 straps stay under
# the width at which the deck asks for more cuts, so M9 has them in pairs,
# one pair of each rail under each column of the chip's bumps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch -offset 2.7
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -pitch $m6_strap_pitch -offset 2.7
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -pitch $m7_strap_pitch -offset 10.0
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -pitch $m8_strap_pitch -offset 5.4
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -pitch $m9_strap_pitch -offset 10.0
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -pitch $m9_strap_pitch -offset [expr {10.0 + $m9_pair_step}]

# Via cuts between M6 and M7, and between M8 and M9, are spread to the
# deck's cut spacing: pdngen's default arrays stand too close there.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------
# The banks draw twice the line buffers' current per um2 and the match queue
# three times, and the core's M5 straps cross the match queue only once, so
# these macros take wider and closer M5 straps of their own. Their grids end
# at the macro's edge, so that the core straps still reach the rails beside
# it. The line buffers keep the core straps, whose gaps carry the line
# columns on M5.
set banks [lmap index {0 1 2 3 4 5 6 7} {[find_macro bank $index] getName}]
define_pdn_grid -name banks -macro -instances $banks -voltage_domains CORE -halo 0
add_pdn_stripe -grid banks -layer M5 -width $sram_m5_strap_width -pitch $bank_m5_strap_pitch -offset 1.0 \
    -starts_with POWER
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

define_pdn_grid -name match_queue -macro -instances [[find_macro match_queue ""] getName] -voltage_domains CORE \
    -halo 0
add_pdn_stripe -grid match_queue -layer M5 -width $sram_m5_strap_width -pitch $queue_m5_strap_pitch \
    -offset 0.5 -starts_with POWER
add_pdn_connect -grid match_queue -layers {M4 M5}
add_pdn_connect -grid match_queue -layers {M5 M6}

define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_supplies pdn

save_stage pdn
write_stage_report pdn 0
