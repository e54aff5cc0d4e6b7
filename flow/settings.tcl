# spr_recon layout settings, by stage of the flow

# Inputs
set design spr_recon
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set libset_dir [expr {[info exists ::env(PNR_LIBSET)] ? $::env(PNR_LIBSET) : "build/libset"}]
set netlist [expr {[info exists ::env(PNR_NETLIST)] ? $::env(PNR_NETLIST) : "build/synth/spr_recon.v"}]
set flow_sdc constraints/flow.sdc

# The kit's weakest sizes stay out of repairs, as out of synthesis, for routing
set weak_cells {*x1p*_ASAP7* *xp*_ASAP7*}
set results_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
set reports_dir $results_dir/reports

# Floorplan
set target_utilization 0.62
set core_aspect 0.5
set core_margin 2.16

# Outline at RTL freeze: 62% utilization on the frozen netlist, 640 rows
set frozen_core {345.546 172.800}
set place_site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# Macro grid: rows (0.27 um) and the M4 pin tracks (0.048 um) meet every 2.16 um
set macro_grid_x 0.432
set macro_grid_y 2.16

# Store band pairs west to east, each bank k of slot A beside bank k of slot B
set store_master fakeram_256x128
# Instance paths are matched token by token, so generate scopes in between
# (such as the regfile wrapper's) do not matter.
set store_pattern {u_(luma|chroma)\W(?:.*\W)?u_store\W(?:.*\W)?slot\W+(\d+)\W(?:.*\W)?bank\W+(\d+)\W(?:.*\W)?u_mem}
set store_pairs {{chroma 0} {chroma 1} {luma 0} {luma 1} {luma 2} {luma 3}}
set store_channel 10.0
set store_pair_gap 0.0

# Regfiles, west to east along the north edge
set regfile_masters {fakeregfile_128x64 fakeregfile_64x64}
set regfile_order {
  {u_intake\W(?:.*\W)?u_cmd_fifo\W(?:.*\W)?u_mem}
  {u_intake\W(?:.*\W)?u_lit_chroma_fifo\W(?:.*\W)?u_mem}
  {u_intake\W(?:.*\W)?u_lit_luma_fifo\W(?:.*\W)?u_mem}
}
set regfile_west_margin 15.12
set regfile_gap 15.12

# Keep-outs
set macro_halo 1.08
set min_tap_row 14.0

# Pins
set side_pin_layers {M4 M6}
set north_pin_layers {M5 M7}
set pin_corner_avoidance 4.0

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
set top_supply_layer M9

# Clock trees
set clock_max_skew 30
set clock_sink_cluster 32
set clock_wide_wires 0
# Macro clock pins driven by clock gates of their own (low-power RTL): the
# tree hangs each gate where it would put the pin's strong buffer
set macro_clock_gates 0

# Scan
set scan_twins {
  DFFHQNx1 SDFHx1  DFFHQNx2 SDFHx2  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1  DFFLQNx2 SDFLx2  DFFLQNx3 SDFLx3
}
set scan_master_pattern {^SDF[HL]x}
set clock_gate_pattern {^ICG}
set scan_chains 16
set core_scan_chains 15
set axi_scan_chain 15
set scan_columns 4
set scan_enable_fanout 64

# Power grid
set rail_width 0.018
set strap_width 0.12
set strap_spacing 0.6
set strap_pitch 5.4
set mesh_width 1.6
set mesh_spacing 1.0
set mesh_pitch_m8 10.0
set mesh_pitch_m9 20.0
set mesh_offset 5.0
set macro_grid_halo 1.0
set regfile_strap_spacing 0.48
set regfile_strap_pitch 1.2
set regfile_strap_offset 0.3
set stack_cut_pitch 0.128
set stack_cut_rows 7
set m8_m9_cut_pitch 0.114

# Placement
set place_density 0.60
set report_path_count 20

# A derivative's own settings, over the released block's (make VARIANT=NAME)
set variant [expr {[info exists ::env(PNR_VARIANT)] ? $::env(PNR_VARIANT) : ""}]
if {$variant ni {"" compact lp}} {
  error "unknown variant '$variant'"
}
if {$variant ne ""} {
  set variant_settings [file join [file dirname [info script]] $variant.tcl]
  if {![file readable $variant_settings]} {
    error "no settings for variant '$variant' ($variant_settings)"
  }
  source $variant_settings
}
