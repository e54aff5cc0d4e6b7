# spr_recon ECO round on the routed design: repair, reroute what changed

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]

set ::clock_tree_built 1
load_corner_stage final
file mkdir $reports_dir

set block [ord::get_db_block]

proc placement_state {} {
  global block
  set state {}
  foreach inst [$block getInsts] {
    dict set state $inst [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}

# Routed parasitics
remove_fillers
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/eco_before.spef
read_spef $results_dir/eco_before.spef
puts "Before the ECO\n[corner_slacks]"

# Repair
# The round mends only what misses on the routed wires, since every cell it
# adds costs a reroute. A hold margin just under zero keeps the repair from
# padding ends that already meet hold.
set before [placement_state]
global_route -start_incremental
repair_timing -setup -hold -setup_margin 0 -hold_margin -0.1

# Only new and resized cells may move
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before $inst] && [lindex [dict get $before $inst] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of every net whose pins changed or moved
set touched {}
foreach inst [$block getInsts] {
  if {[dict exists $before $inst]
      && [dict get $before $inst] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched $net 1
    }
  }
}
foreach net [dict keys $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets to reroute"

global_route -end_incremental
detailed_route -output_drc $reports_dir/eco_drc.rpt -verbose 1
set router_violations [detailed_route_num_drvs]

# Fill
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement

save_stage eco
save_netlist eco

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/eco.spef
read_spef $results_dir/eco.spef
set report [open $reports_dir/eco_timing.rpt w]
puts $report "Router violations: $router_violations\n"
puts $report "ECO timing, extracted wires (ps)\n\n[corner_slacks]"
close $report
puts [exec cat $reports_dir/eco_timing.rpt]
