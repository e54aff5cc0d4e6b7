# spr_recon power grid: rails, M5 straps, M8 and M9 mesh

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]

load_stage 2_scan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# M5 pitch and offset
# The pitch is fitted to the store pairs, and each channel is given two straps
# of each net over its rows. With one, the far end of a channel's rows lay 4 um
# from its strap and had the worst drop of the die.
set stores {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $store_master} {
    lappend stores [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set stores [lsort -integer -index 0 $stores]
set pair_pitch [expr {double([lindex $stores 2 0] - [lindex $stores 0 0]) / $dbu}]
set m5_pitch [expr {round(1000 * $pair_pitch / round($pair_pitch / $strap_pitch)) / 1000.0}]
set channel_middle [expr {double([lindex $stores 0 1] + [lindex $stores 1 0]) / 2 / $dbu}]
set first_strap [expr {$channel_middle - ($m5_pitch + $strap_width + $strap_spacing) / 2}]
set m5_offset [expr {round(1000 * fmod($first_strap - double([$core xMin]) / $dbu, $m5_pitch)) / 1000.0}]

# M8 pitch
# The largest pitch up to mesh_pitch_m8 that puts a VSS strap on the bottom
# core edge and a VDD strap on the top one, so that no rows hang on the loose
# ends of the M5 straps.
set core_height [expr {double([$core dy]) / $dbu}]
set mesh_pair [expr {2 * $mesh_width + $mesh_spacing}]
set mesh_steps [expr {int(ceil(($core_height - $mesh_pair) / $mesh_pitch_m8))}]
set m8_pitch [expr {floor(100 * ($core_height - $mesh_pair) / $mesh_steps) / 100}]
puts [format "M5 straps at %.3f um pitch, M8 straps at %.2f um pitch" $m5_pitch $m8_pitch]

# Core grid
# The rails run under the M8 straps too, so they are taken up by M5 straps
# rather than by stacks to M9.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $m8_pitch -offset [expr {$mesh_width / 2}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch_m9 -offset $mesh_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# M5 to M8 stacks
# Each cut gets M6 and M7 pads of its own. As one array the stack left an M6
# pad as tall as the M8 strap, and M6 may be at most 0.64 um wide across its
# direction (rule M6.W.2). The pads are grown to the minimum area, 0.054 um
# tall on M6, which then needs 0.072 um of space, so the cuts stand two M6
# tracks apart. Seven rows of them leave half the M6 tracks under an M8 strap
# free: full stacks took those from the wires over the store macros, where M6
# is the only horizontal layer, and nearly doubled the global route overflow.
set stack_options [list -cut_pitch $stack_cut_pitch -max_rows $stack_cut_rows \
  -split_cuts [list M6 $stack_cut_pitch M7 $stack_cut_pitch]]
add_pdn_connect -grid core -layers {M5 M8} {*}$stack_options
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Regfiles
# A regfile draws about 7 mW (its two clock pins alone 5.8 mW) over 8.4 um of
# width, which the core M5 straps cross once a net. Straps of their own at a
# finer pitch take it from the M4 supply bars to M8.
define_pdn_grid -name regfiles -macro -cells $regfile_masters -voltage_domains CORE -halo $macro_grid_halo
add_pdn_stripe -grid regfiles -layer M5 -width $strap_width -spacing $regfile_strap_spacing \
  -pitch $regfile_strap_pitch -offset $regfile_strap_offset
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M8} {*}$stack_options

# Store macros
# Their supply pins are M4 bars across the whole width, met by the M5 straps
# that pass over them.
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo $macro_grid_halo
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

save_stage 3_pdn
