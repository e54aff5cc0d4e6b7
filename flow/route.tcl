# spr_recon routing: global route, repair, detailed route, fill

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]

set ::clock_tree_built 1
load_corner_stage 6_cts
file mkdir $reports_dir

# Layers
# M1 carries the rails and the cells' pins and is left to pin access. Every
# layer keeps three quarters of its tracks for the global route. Taking half
# of M2 and a third of M3 instead left no less overflow on the full netlist,
# and repair at global route then ended 47 ps short where this closed.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2-M7 0.25

# Global route
global_route -congestion_report_file $reports_dir/7_congestion.rpt
estimate_parasitics -global_routing
set before_repair [corner_slacks]
puts "At global route\n$before_repair"

# Repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -hold -setup_margin 0 -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/7_congestion_repair.rpt
check_placement

estimate_parasitics -global_routing
save_stage 7_groute
set report [open $reports_dir/7_groute_timing.rpt w]
puts $report "Timing at global route, before and after repair (ps)\n\n$before_repair\n\n[corner_slacks]"
close $report
puts [exec cat $reports_dir/7_groute_timing.rpt]

# A run to judge the global route ends here
if {[info exists ::env(PNR_GLOBAL_ONLY)] && $::env(PNR_GLOBAL_ONLY)} {
  exit
}

# Detailed route
detailed_route -output_drc $reports_dir/7_route_drc.rpt -verbose 1
set router_violations [detailed_route_num_drvs]

# Fill
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
filler_placement $filler_cells
global_connect
check_placement

# The database goes out before extraction, which drops the router's patches.
save_stage final
save_netlist final

# Timing on extracted wires at both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/final.spef
read_spef $results_dir/final.spef
puts "After detailed route, extracted\n[corner_slacks]"
set report [open $reports_dir/7_route_timing.rpt w]
puts $report "Router violations: $router_violations\n"
puts $report "Routed timing, extracted wires (ps)\n\n[corner_slacks]"
close $report
report_checks -path_delay max -corner ss -group_path_count $report_path_count -digits 1 > $reports_dir/7_route_setup.rpt
report_checks -path_delay min -corner ff -group_path_count $report_path_count -digits 1 > $reports_dir/7_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/7_route_drv.rpt
report_design_area > $reports_dir/7_route_area.rpt
