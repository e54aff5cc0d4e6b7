# Clock-gating checks of every clock gate at a stage: the enable's setup slack
# at the slow corner and its hold slack at the fast one, with the gate's own
# clock arrival (placement estimates). PNR_GATING_STAGE names the stage
# (5_place with ideal clocks, 6_cts or later with the tree's arrivals), and
# PNR_GATING_REPORT the report.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]

set stage $::env(PNR_GATING_STAGE)
if {$stage ne "5_place"} {
  set ::clock_tree_built 1
}
load_corner_stage $stage
estimate_parasitics -placement

set block [ord::get_db_block]
set rows {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp $clock_gate_pattern $master]} {
    continue
  }
  set name [$inst getName]
  set enable [get_pins -of_objects [get_cells $name] -filter "name == ENA"]
  set setup [find_timing_paths -to $enable -path_delay max -corner ss]
  set hold [find_timing_paths -to $enable -path_delay min -corner ff]
  if {![llength $setup] || ![llength $hold]} {
    error "clock gate $name: no timed enable path"
  }
  set setup_slack [expr {[get_property [lindex $setup 0] slack]}]
  set hold_slack [expr {[get_property [lindex $hold 0] slack]}]
  set clock_pin [get_pins -of_objects [get_cells $name] -filter "name == CLK"]
  if {$stage eq "5_place"} {
    set arrival ideal
  } else {
    set arrival [format %.1f [get_property $clock_pin arrival_max_rise]]
  }
  lappend rows [list $setup_slack $hold_slack $arrival $master $name]
}
if {![llength $rows]} {
  error "no clock gate matches $clock_gate_pattern"
}

set report [open $::env(PNR_GATING_REPORT) w]
puts $report "Clock-gating checks at $stage, placement estimates (ps): [llength $rows] gates"
puts $report [format "%9s %9s %9s  %-22s %s" "setup ss" "hold ff" "clk ss" master gate]
foreach row [lsort -real -index 0 $rows] {
  lassign $row setup_slack hold_slack arrival master name
  puts $report [format "%9.1f %9.1f %9s  %-22s %s" $setup_slack $hold_slack $arrival $master $name]
}
close $report
puts [exec head -8 $::env(PNR_GATING_REPORT)]
