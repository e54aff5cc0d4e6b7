# spr_recon power grid: rails, M5 straps, M8 and M9 mesh

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]

load_stage 2_scan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The rails run under the M8 straps too, so they are taken up by M5 straps
# rather than by stacks to M9. The M5 pitch is below the narrowest row piece
# (a store channel), so every piece meets a strap of each net.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch_m8 -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch_m9 -offset $mesh_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# M5 to M8 stacks
# Each cut gets M6 and M7 pads of its own. As one array the stack left an M6
# pad as tall as the M8 strap, and M6 may be at most 0.64 um wide across its
# direction (rule M6.W.2). The pads are grown to the minimum area, 0.054 um
# tall on M6, which then needs 0.072 um of space, so the cuts stand two M6
# tracks apart.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $stack_cut_pitch \
  -split_cuts [list M6 $stack_cut_pitch M7 $stack_cut_pitch]
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Macros
# Their supply pins are M4 bars across the whole width, met by the M5 straps
# that pass over them.
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo $macro_grid_halo
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

save_stage 3_pdn
