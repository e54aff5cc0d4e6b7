# spr_recon floorplan: outline, macros, keep-outs, taps and pins

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]

read_technology
read_libraries
read_verilog $netlist
link_design $design
read_constraints

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc snap {value grid} {
  return [expr {round(double($value) / $grid) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor(double($value) / $grid + 1e-9) * $grid}]
}

# Core size from the netlist's area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area_goal [expr {($cell_area + $macro_area) / $target_utilization}]
set core_width [snap [expr {sqrt($core_area_goal / $core_aspect)}] $site_width]
set core_height [snap [expr {$core_width * $core_aspect}] $row_height]

# The outline was fixed at RTL freeze from the size above, so a later netlist
# keeps it and only its utilization moves.
if {[info exists frozen_core]} {
  puts [format "  sized %.3f x %.3f um, frozen outline %.3f x %.3f um" $core_width $core_height {*}$frozen_core]
  lassign $frozen_core core_width core_height
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

puts "Core sizing"
puts [format "  standard cells        %10.1f um2" $cell_area]
puts [format "  macros                %10.1f um2" $macro_area]
puts [format "  at %.0f%% utilization   %10.1f um2" [expr {100 * $target_utilization}] $core_area_goal]
puts [format "  width = sqrt(area / %.2f) = %.3f um, height = %.3f um (%d rows)" \
  $core_aspect $core_width $core_height [expr {round($core_height / $row_height)}]]
puts [format "  utilization after snapping to sites and rows: %.2f%%" [expr {100 * $utilization}]]

set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux [expr {$core_ux + $core_margin}]
set die_uy [expr {$core_uy + $core_margin}]

initialize_floorplan -site $place_site \
  -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform_dir/openRoad/make_tracks.tcl

# Store band
# Pairs stand west to east from the west core edge. Slot A is mirrored so that
# its pins face east into the channel, and slot B faces west.
set stores {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $store_master} {
    continue
  }
  if {![regexp $store_pattern [$inst getName] -> pipe slot bank]} {
    error "store macro [$inst getName] does not match the store pattern"
  }
  dict set stores "$pipe $bank $slot" $inst
}
if {[dict size $stores] != 2 * [llength $store_pairs]} {
  error "expected [expr {2 * [llength $store_pairs]}] store macros, found [dict size $stores]"
}

set store_master_width [um [[[dict get $stores "[lindex $store_pairs 0] 0"] getMaster] getWidth]]
set store_master_height [um [[[dict get $stores "[lindex $store_pairs 0] 0"] getMaster] getHeight]]
set x $core_lx
set band_top [expr {$core_ly + $store_master_height}]
foreach pair $store_pairs {
  set slot_a [dict get $stores "$pair 0"]
  set slot_b [dict get $stores "$pair 1"]
  set x_b [snap [expr {$x + $store_master_width + $store_channel}] $macro_grid_x]
  place_macro -macro_name [$slot_a getName] -location [list $x $core_ly] -orientation MY
  place_macro -macro_name [$slot_b getName] -location [list $x_b $core_ly] -orientation R0
  set x [snap [expr {$x_b + $store_master_width + $store_pair_gap}] $macro_grid_x]
  set band_east [expr {$x_b + $store_master_width}]
}
if {$band_east > $core_ux} {
  error [format "store band needs %.2f um, core is %.2f um wide" [expr {$band_east - $core_lx}] $core_width]
}
puts [format "Store band: %.2f um wide, %.2f um of core left east of it" \
  [expr {$band_east - $core_lx}] [expr {$core_ux - $band_east}]]

# Regfiles in the north-west corner, pins east
set x [expr {$core_lx + $regfile_west_margin}]
set regfile_east $x
foreach pattern $regfile_order {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $regfile_masters && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one regfile for '$pattern', found [llength $found]"
  }
  set inst [lindex $found 0]
  set width [um [[$inst getMaster] getWidth]]
  set height [um [[$inst getMaster] getHeight]]
  set y [snap_down [expr {$core_uy - $height}] $macro_grid_y]
  place_macro -macro_name [$inst getName] -location [list [snap $x $macro_grid_x] $y] -orientation MY
  set regfile_east [expr {[snap $x $macro_grid_x] + $width}]
  set x [expr {$regfile_east + $regfile_gap}]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Keep-outs
# The tap cell also ends every row piece, so even the 8 um rows of a store
# channel are tapped. Other narrow pieces are closed to cells instead: the
# strip east of the band when it is under 14 um, and the slivers above the
# regfiles.
set east_gap [expr {$core_ux - $band_east}]
if {$east_gap < $min_tap_row + $macro_halo} {
  create_blockage -region [list $band_east $core_ly $core_ux [expr {$band_top + $macro_halo}]]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $regfile_masters} {
    set box [$inst getBBox]
    create_blockage -region [list [expr {[um [$box xMin]] - $macro_halo}] [um [$box yMax]] \
      [expr {[um [$box xMax]] + $macro_halo}] $core_uy]
  }
}

tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
# Intake on the west beside the north strip, sample buses on the east with
# chroma north of luma, and AXI, clock, reset and scan on the north edge.
# Each group is spread evenly over its stretch of edge, in bus order, with the
# layers taken in turn.
proc bus_names {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

proc spread_pins {edge names from to layers} {
  global die_ux die_uy
  set step [expr {($to - $from) / [llength $names]}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      left   { set location [list 0 $along] }
      right  { set location [list $die_ux $along] }
      top    { set location [list $along $die_uy] }
    }
    place_pin -pin_name $name -layer [lindex $layers [expr {$index % [llength $layers]}]] \
      -location $location -force_to_die_boundary
    incr index
  }
}

set cmd_pins [concat cmd_valid cmd_ready [bus_names cmd_data 64]]
set lit_pins [concat lit_valid lit_ready lit_chroma [bus_names lit_data 64]]
set west_low [expr {$band_top + $macro_halo}]
set west_high [expr {$die_uy - $pin_corner_avoidance}]
set west_split [expr {$west_low + ($west_high - $west_low) * [llength $lit_pins] / ([llength $lit_pins] + [llength $cmd_pins])}]
spread_pins left $lit_pins $west_low $west_split $side_pin_layers
spread_pins left $cmd_pins $west_split $west_high $side_pin_layers

set luma_pins [concat luma_valid luma_ready [bus_names luma_row 7] [bus_names luma_col 2] \
  [bus_names luma_mask 32] [bus_names luma_data 256]]
set chroma_pins [concat chroma_valid chroma_ready [bus_names chroma_row 6] [bus_names chroma_col 3] \
  [bus_names chroma_mask 8] [bus_names chroma_data 128]]
set east_low $pin_corner_avoidance
set east_high [expr {$die_uy - $pin_corner_avoidance}]
set east_split [expr {$east_low + ($east_high - $east_low) * [llength $luma_pins] / ([llength $luma_pins] + [llength $chroma_pins])}]
spread_pins right $luma_pins $east_low $east_split $side_pin_layers
spread_pins right $chroma_pins $east_split $east_high $side_pin_layers

# The AXI slave sits east of the regfiles; its chain's pins go with it.
set axi_pins [concat s_axi_aclk s_axi_aresetn \
  s_axi_awvalid s_axi_awready [bus_names s_axi_awaddr 12] \
  s_axi_wvalid s_axi_wready [bus_names s_axi_wdata 32] [bus_names s_axi_wstrb 4] \
  s_axi_bvalid s_axi_bready [bus_names s_axi_bresp 2] \
  s_axi_arvalid s_axi_arready [bus_names s_axi_araddr 12] \
  s_axi_rvalid s_axi_rready [bus_names s_axi_rdata 32] [bus_names s_axi_rresp 2] \
  "scan_in\[$axi_scan_chain\]" "scan_out\[$axi_scan_chain\]"]
set middle [expr {$die_ux / 2}]
spread_pins top $axi_pins [expr {$regfile_east + $regfile_gap}] [expr {$middle - 3}] $north_pin_layers
spread_pins top {rst_n clk scan_en} [expr {$middle - 1.5}] [expr {$middle + 1.5}] $north_pin_layers

# Core chains run in strips west to east, each entered and left at its top.
set strip_width [expr {$core_width / $core_scan_chains}]
for {set chain 0} {$chain < $core_scan_chains} {incr chain} {
  set from [expr {$core_lx + $chain * $strip_width}]
  set to [expr {$from + $strip_width}]
  if {$from < $middle + 2 && $to > $middle - 2} {
    set from [expr {$middle + 2}]
  }
  spread_pins top [list "scan_in\[$chain\]" "scan_out\[$chain\]"] [expr {$from + 1}] [expr {$to - 1}] $north_pin_layers
}

set_routing_layers -signal $signal_layers -clock $clock_layers

save_stage 1_floorplan
