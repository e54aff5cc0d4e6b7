# Timing of a routed spr_recon layout in one session of the ECO round

# One corner and one mode a session, as sign-off times them. The table lists
# the worst slack of each side, then each end under the limit:
#   worst SIDE SLACK / end SIDE SLACK ENDPOINT STARTPOINT (ps, tab separated)
# ECO_AXI_LATENCY moves s_axi_aclk against clk and keeps only the crossings.
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]

proc stop {message} {
  puts "Error: $message"
  exit 1
}

foreach name {ECO_DEF ECO_SPEF ECO_CORNER ECO_MODE ECO_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
set latency [expr {[info exists ::env(ECO_AXI_LATENCY)] ? $::env(ECO_AXI_LATENCY) : ""}]
# Ends are listed up to these slacks (ps)
set hold_limit [expr {[info exists ::env(ECO_HOLD_LIMIT)] ? $::env(ECO_HOLD_LIMIT) : 40}]
set setup_limit [expr {[info exists ::env(ECO_SETUP_LIMIT)] ? $::env(ECO_SETUP_LIMIT) : 150}]
set sdc_file constraints/$mode.sdc
foreach file [list $libset_dir/$corner.lib.list $libset_dir/macros.lib.list $::env(ECO_DEF) $::env(ECO_SPEF) $sdc_file] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}

set start [clock seconds]
foreach lib [concat [read_list $libset_dir/$corner.lib.list] [read_list $libset_dir/macros.lib.list]] {
  read_liberty $lib
}
read_technology
read_def $::env(ECO_DEF)
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $sdc_file

set scope {}
if {$latency ne ""} {
  if {![string is double -strict $latency]} {
    stop "ECO_AXI_LATENCY is not a number: $latency"
  }
  set_clock_latency -source $latency [get_clocks axi_clk]
  # Late s_axi_aclk costs hold where it captures, early where it launches.
  set scope [expr {$latency > 0 ? [list -from [get_clocks clk] -to [get_clocks axi_clk]] \
                                 : [list -from [get_clocks axi_clk] -to [get_clocks clk]]}]
}

set table [open $::env(ECO_TABLE) w]
set counts {}
foreach {side limit} [list min $hold_limit max $setup_limit] {
  # The worst slack comes first: a later search would free the listed ends.
  if {$scope eq ""} {
    set worst [worst_slack -$side]
  } else {
    set path_end [lindex [find_timing_paths -path_delay $side {*}$scope -group_path_count 1 -sort_by_slack] 0]
    set worst [expr {$path_end eq "" ? "none" : [get_property $path_end slack]}]
  }
  puts $table [join [list worst $side $worst] "\t"]
  set ends [find_timing_paths -path_delay $side {*}$scope -group_path_count 10000000 \
    -endpoint_path_count 1 -slack_max $limit -sort_by_slack]
  foreach path_end $ends {
    puts $table [join [list end $side [format %.3f [get_property $path_end slack]] \
      [get_full_name [get_property $path_end endpoint]] [get_full_name [get_property $path_end startpoint]]] "\t"]
  }
  dict set counts $side [llength $ends]
}
close $table
puts "eco_timing: $mode $corner[expr {$latency eq "" ? "" : " axi_clk $latency ps"}]: [dict get $counts min] hold ends under $hold_limit ps, [dict get $counts max] setup ends under $setup_limit ps, [expr {[clock seconds] - $start}] s"
