# spr_recon hold ECO on a routed layout

# The plan's delay buffers go into free sites beside their load pins while
# every cell of the start layout stays locked, then the changed nets are
# routed again. The result is saved under the routed stage's names in its
# own folder, so that every check of a routed layout can judge it.
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]

proc stop {message} {
  puts "Error: $message"
  exit 1
}
foreach name {ECO_DIR ECO_PLAN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set eco_dir $::env(ECO_DIR)
set eco_reports $eco_dir/reports
file mkdir $eco_reports

# The delay cell: the kit's smallest buffer that repairs may use
set delay_cell BUFx2_ASAP7_75t_R
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

set ::clock_tree_built 1
load_corner_stage final
set block [ord::get_db_block]
set start [clock seconds]

# Start layout: each cell's master and place
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set start_cells [dict size $before]

remove_fillers
global_route -start_incremental

# The plan: pin, class, buffer count, then notes
set rows {}
foreach line [read_list $::env(ECO_PLAN)] {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  set fields [split $line "\t"]
  if {[llength $fields] < 3 || ![string is integer -strict [lindex $fields 2]]} {
    stop "plan line unparsed: $line"
  }
  lappend rows [lrange $fields 0 2]
}

set added 0
set by_class {}
set touched {}
foreach row $rows {
  lassign $row pin_name class count
  if {$count == 0} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1} {
    stop "plan pin $pin_name matches [llength $pin] pins"
  }
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  for {set k 0} {$k < $count} {incr k} {
    set buffer [insert_buffer -buffer_cell $delay_cell -load_pins $pin -location $location \
      -buffer_name eco_hold -net_name eco_hold_net]
    incr added
  }
  dict incr by_class $class $count
}
puts "ECO: $added buffers before [llength $rows] pins"
dict for {class count} $by_class {
  puts "ECO:   $class: $count buffers"
}

# Only the new cells move: the start layout's cells are locked in place.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Wires of every net whose pins changed or moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    if {[dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      continue
    }
    incr moved
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
if {$moved} {
  stop "$moved cells of the start layout moved or changed"
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets lost their wires and are routed again"

global_route -end_incremental -congestion_report_file $eco_reports/eco_congestion.rpt
detailed_route -output_drc $eco_reports/7_route_drc.rpt -verbose 1
set router_violations [detailed_route_num_drvs]

filler_placement $filler_cells
global_connect
check_placement

write_db $eco_dir/final.odb
write_def $eco_dir/final.def
set physical [list $tap_master {*}$filler_cells]
write_verilog -remove_cells $physical $eco_dir/final.v

set report [open $eco_reports/7_route_timing.rpt w]
puts $report "Router violations: $router_violations\n"
puts $report "Hold ECO: $added buffers before [llength $rows] pins, [dict size $touched] nets routed again"
close $report
puts "ECO: router violations $router_violations, [expr {[clock seconds] - $start}] s"
