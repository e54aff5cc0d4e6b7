# spr_recon placement: timing-driven global placement, repair, legalization

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]

load_stage 4_stitch

# Every port gets a buffer of its own, so that no port meets logic directly
# and the drivers and loads of the port budgets see one known cell.
buffer_ports

# The first placement already sets the chains, so this one starts from it.
global_placement -timing_driven -skip_initial_place -density $place_density

estimate_parasitics -placement
repair_design

detailed_placement
improve_placement
check_placement

save_stage 5_place

# Timing at the slow corner, ideal clocks
file mkdir $reports_dir
estimate_parasitics -placement

proc path_summary {count} {
  set rows {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -sort_by_slack] {
    set start [$path_end startpoint]
    set depth [expr {[$start is_top_level_port] ? 0 : -1}]
    foreach point [[$path_end path] pins] {
      if {[$point is_driver] && ![$point is_top_level_port]} {
        incr depth
      }
    }
    lappend rows [list [sta::format_time [$path_end slack] 1] $depth [get_full_name $start] \
      [get_full_name [$path_end endpoint]]]
  }
  set lines [list [format "%-8s %-6s %-56s %s" slack depth startpoint endpoint]]
  foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]] {
    lappend lines [format "%-8s %-6d %-56s %s" {*}$row]
  }
  return [join $lines "\n"]
}

set report [open $reports_dir/5_place_timing.rpt w]
puts $report "Placed timing, slow corner, ideal clocks (ps)\n"
puts $report "Worst slack: [format %.1f [worst_slack -max]]"
puts $report "Total negative slack: [format %.1f [total_negative_slack -max]]\n"
puts $report [path_summary $report_path_count]
close $report

report_checks -path_delay max -group_path_count $report_path_count -fields {slew cap input_pins fanout} \
  -digits 1 > $reports_dir/5_place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/5_place_drv.rpt
report_design_area > $reports_dir/5_place_area.rpt
report_cell_usage > $reports_dir/5_place_cells.rpt

puts [exec cat $reports_dir/5_place_timing.rpt]
report_design_area
