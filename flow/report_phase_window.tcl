# Phase error between s_axi_aclk and clk that the crossings of spr_recon allow at one corner

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]

proc stop {message} {
  puts "FAIL  $message"
  puts "report_phase_window: could not measure"
  exit 1
}

set corner [expr {[info exists ::env(INTEGRATION_CORNER)] ? $::env(INTEGRATION_CORNER) : ""}]
set layout [expr {[info exists ::env(INTEGRATION_LAYOUT)] ? $::env(INTEGRATION_LAYOUT) : ""}]
set spef_file [expr {[info exists ::env(INTEGRATION_SPEF)] ? $::env(INTEGRATION_SPEF) : ""}]
set sdc_file constraints/func.sdc
foreach {name value} [list INTEGRATION_CORNER $corner INTEGRATION_LAYOUT $layout INTEGRATION_SPEF $spef_file] {
  if {$value eq ""} {
    stop "$name is not set"
  }
}
set corner_list $libset_dir/$corner.lib.list
foreach file [list $corner_list $libset_dir/macros.lib.list $layout $spef_file $sdc_file] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}

# The fail test widens the window by this many ps, which the timing at the
# window's edges must catch.
set widen [expr {[info exists ::env(INTEGRATION_PLANT_WIDEN)] ? $::env(INTEGRATION_PLANT_WIDEN) : 0}]
if {![string is double -strict $widen]} {
  stop "INTEGRATION_PLANT_WIDEN is not a number: $widen"
}

# A slack within this of zero counts as the window's edge (ps)
set edge_tolerance 0.01
set outside_step 1.0

# Libraries of the corner and the design
set start [clock seconds]
foreach lib [concat [read_list $corner_list] [read_list $libset_dir/macros.lib.list]] {
  read_liberty $lib
}
if {[file extension $layout] eq ".odb"} {
  set status [catch {read_db $layout} message]
} else {
  read_technology
  set status [catch {read_def $layout} message]
}
if {$status} {
  stop "reading $layout: $message"
}
puts "$corner: $layout, [llength [[ord::get_db_block] getInsts]] instances, libraries of [file tail $corner_list]"

# Wires, then the functional constraints with their derates
if {[catch {read_spef $spef_file} message]} {
  stop "reading $spef_file: $message"
}
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  stop "reading $sdc_file: $message"
}
puts "$corner: extracted wires from [file tail $spef_file], [file tail $sdc_file] with propagated clocks and its derates, [expr {[clock seconds] - $start}] s"
set axi_clock [get_clocks axi_clk]
set core_clock [get_clocks clk]
if {[llength $axi_clock] != 1 || [llength $core_clock] != 1} {
  stop "the constraints do not define clk and axi_clk"
}

# Worst path end of one crossing, or "" where the crossing has no timed path.
# Scope all takes every timed crossing, ports included, and registers only
# those from a register of one clock to a register of the other.
proc worst_crossing {scope from to delay} {
  if {$scope eq "all"} {
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
      -path_delay $delay -group_path_count 1 -sort_by_slack]
  } else {
    set ends [find_timing_paths -from [all_registers -clock $from -clock_pins] \
      -to [all_registers -clock $to -data_pins] -path_delay $delay -group_path_count 1 -sort_by_slack]
  }
  return [lindex $ends 0]
}

proc crossing_count {from to delay} {
  llength [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
    -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1]
}

proc describe {path_end} {
  format "%s -> %s" [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]
}

# Crossings as name, launch, capture, check and the side of the window they bound
# When s_axi_aclk arrives late, paths that axi_clk launches lose setup slack
# and paths that it captures lose hold slack, so those two bound the late side.
set crossings {
  setup_clk_to_axi  clk     axi_clk max early
  setup_axi_to_clk  axi_clk clk     max late
  hold_clk_to_axi   clk     axi_clk min late
  hold_axi_to_clk   axi_clk clk     min early
}

# Worst slack over every crossing of a scope, with the latency as it is set
proc worst_slack_of {scope} {
  global crossings
  set worst ""
  foreach {name from to delay side} $crossings {
    set path_end [worst_crossing $scope $from $to $delay]
    if {$path_end eq ""} {
      continue
    }
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $name]
    }
  }
  return $worst
}

# Slacks with the clocks in phase
set failures 0
puts [format "%-4s %-10s %-17s %6s %10s  %s" corner scope crossing ends slack "worst path"]
set limits {}
foreach scope {all registers} {
  set bounds {early {} late {}}
  foreach {name from to delay side} $crossings {
    set path_end [worst_crossing $scope $from $to $delay]
    set count [expr {$scope eq "all" ? [crossing_count $from $to $delay] : ""}]
    if {$path_end eq ""} {
      puts [format "%-4s %-10s %-17s %6s %10s  %s" $corner $scope $name $count - "no timed path"]
      continue
    }
    set slack [get_property $path_end slack]
    puts [format "%-4s %-10s %-17s %6s %10.2f  %s" $corner $scope $name $count $slack [describe $path_end]]
    set bound [dict get $bounds $side]
    if {$bound eq "" || $slack < [lindex $bound 0]} {
      dict set bounds $side [list $slack $name]
    }
  }
  foreach side {early late} {
    if {[dict get $bounds $side] eq ""} {
      stop "$scope: no timed crossing bounds the $side side"
    }
  }
  dict set limits $scope $bounds
}

# Window edges
# Source latency on axi_clk moves its edges against those of clk. The limits
# are tried at the edge, where the worst crossing slack must be zero, and one
# step outside, where it must be negative.
proc verdict {name ok detail} {
  global failures
  puts [format "%-5s %-26s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

foreach scope {all registers} {
  foreach side {late early} {
    lassign [dict get $limits $scope $side] limit name
    set limit [expr {$limit + $widen}]
    set sign [expr {$side eq "late" ? 1 : -1}]
    if {$limit < 0} {
      verdict ${scope}_${side}_window 0 "$name already fails with the clocks in phase, limit [format %.2f $limit] ps"
      continue
    }
    foreach {place offset} [list edge $limit outside [expr {$limit + $outside_step}]] {
      set latency [expr {$sign * $offset}]
      set_clock_latency -source $latency $axi_clock
      lassign [worst_slack_of $scope] slack limiting
      if {$place eq "edge"} {
        set ok [expr {abs($slack) <= $edge_tolerance}]
      } else {
        set ok [expr {$slack < 0}]
      }
      verdict ${scope}_${side}_$place $ok [format "axi_clk source latency %+.2f ps: worst crossing slack %.2f ps (%s)" \
        $latency $slack $limiting]
    }
    unset_clock_latency -source $axi_clock
  }
}

# Window per scope, as the latest and earliest arrival of s_axi_aclk against clk
foreach scope {all registers} {
  lassign [dict get $limits $scope late] late late_name
  lassign [dict get $limits $scope early] early early_name
  puts [format "window %-3s %-10s s_axi_aclk up to %.2f ps late (%s) and up to %.2f ps early (%s)" \
    $corner $scope $late $late_name $early $early_name]
}

if {$failures} {
  puts "report_phase_window: $corner failed, $failures items"
  exit 1
}
puts "report_phase_window: $corner done in [expr {[clock seconds] - $start}] s, limits confirmed by timing"
