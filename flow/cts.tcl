# spr_recon clock trees, repair at both corners, legalization

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_corner_stage 5_place

set block [ord::get_db_block]

# Clock wires are estimated on M5, which has under half the resistance per
# micron of the platform's mean wire.
set_wire_rc -clock -layer M5

# Macro clock pins
# Left on the clock, the macros get a tree of their own that runs well ahead
# of the registers. Their pins come off the clock before the tree is built and
# go onto the register tree afterwards.
# With macro clock gates, the gate's clock pin comes off in the pin's place,
# and the pin stays on the gate.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {$macro_clock_gates} {
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL" || ![regexp $clock_gate_pattern [[[$driver getInst] getMaster] getName]]} {
        error "macro clock pin [$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
      }
      set gate_clock [[$driver getInst] findITerm CLK]
      lappend macro_clocks [list $iterm [$gate_clock getNet] $gate_clock]
      $gate_clock disconnect
    } else {
      lappend macro_clocks [list $iterm [$iterm getNet] {}]
      $iterm disconnect
    }
  }
}
puts "[llength $macro_clocks] macro clock pins taken off the clock"

# Trees
# Buffers only, so that every leaf has the polarity of its root and a macro
# can go onto any of them. Leaves of 32 sinks, where the builder would fill
# them to 64, take two levels off the tree behind the clock gates, which
# brought the insertion on the full netlist from 329 to 294 ps.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -no_inverters \
  -max_skew $clock_max_skew -sink_clustering_size $clock_sink_cluster

# Leaf nets, with the register clock pins on each
proc leaf_nets {} {
  set leaves {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net ne "NULL" && ![[[$iterm getInst] getMaster] isBlock]} {
      dict incr leaves $net
    }
  }
  return $leaves
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets of the tree below a root net, through buffers
proc tree_nets {root} {
  set found [list $root]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^BUF} [[$inst getMaster] getName]]} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [$out getNet] ni $found} {
          lappend found [$out getNet]
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $found
}

# Macro clock pins onto the tree
# A macro clock pin loads a leaf as much as 40 registers do, so each pin
# gets a buffer of its own beside the nearest leaf buffer, driven from the same
# net. The pin then sees about the latency of that leaf's registers. A leaf
# whose buffer hangs on another leaf is passed over, because the pin would
# come one stage late there.
set macro_buffer BUFx12f_ASAP7_75t_L
set dbu [$block getDefUnits]
set leaves [leaf_nets]
foreach entry $macro_clocks {
  lassign $entry iterm root gate_clock
  lassign [center [$iterm getBBox]] pin_x pin_y
  set parent $root
  set location [list $pin_x $pin_y]
  set best_distance inf
  foreach net [tree_nets $root] {
    set driver [$net getFirstOutput]
    if {![dict exists $leaves $net] || $driver eq "NULL"} {
      continue
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [dict exists $leaves [$input getNet]]} {
      continue
    }
    lassign [center [[$driver getInst] getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set parent [$input getNet]
      set location [list $x $y]
      set best_distance $distance
    }
  }
  if {$gate_clock ne ""} {
    # The gate goes where the buffer would stand, and legalization moves it
    # to the nearest free site
    $gate_clock connect $parent
    set gate [$gate_clock getInst]
    $gate setLocation [lindex $location 0] [lindex $location 1]
    $gate setPlacementStatus PLACED
  } else {
    $iterm connect $parent
    insert_buffer -buffer_cell $macro_buffer -load_pins [sta::db_to_sta_pin $iterm] \
      -location [list [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]] \
      -buffer_name clkmacro -net_name clkmacro
  }
  puts [format "  %s/%s on %s, leaf buffer %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$parent getName] [expr {$best_distance / double($dbu)}]]
}

# Clock wires at twice the width and spacing on M4 to M7, where the
# setting asks for them
if {$clock_wide_wires} {
  create_ndr -name clock_wide -spacing {M4:M7 *2} -width {M4:M7 *2}
  assign_ndr -ndr clock_wide -all_clocks
}

# Constraints again with the tree, then repair
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
puts "After the tree\n[corner_slacks]"

repair_timing -setup -hold -setup_margin 0 -hold_margin $hold_margin
detailed_placement
check_placement

save_stage 6_cts

estimate_parasitics -placement
file mkdir $reports_dir
set report [open $reports_dir/6_cts_timing.rpt w]
puts $report "Timing after the tree and repair, placement estimates (ps)\n\n[corner_slacks]"
close $report
puts [exec cat $reports_dir/6_cts_timing.rpt]
report_cts -out_file $reports_dir/6_cts_tree.rpt
report_clock_skew -corner ss > $reports_dir/6_cts_skew.rpt

# Insertion and skew at the slow corner
# Derates are taken off for these figures, so they show the tree alone. With
# both corners loaded the latest arrival at a pin is the slow corner's.
unset_timing_derate
set insertion_target 300
set skew_target 40

proc latency_summary {name pins} {
  set values {}
  foreach pin $pins {
    lappend values [get_property $pin arrival_max_rise]
  }
  set values [lsort -real $values]
  if {![llength $values]} {
    return [format "  %-10s %6d" $name 0]
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [format "  %-10s %6d %8.1f %8.1f %8.1f %8.1f" $name [llength $values] [lindex $values 0] \
    [expr {$sum / [llength $values]}] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
}

set report [open $reports_dir/6_cts_clocks.rpt w]
puts $report "Clock trees at the slow corner, without OCV (ps)"
puts $report "Targets: insertion $insertion_target, skew $skew_target\n"
puts $report [format "  %-10s %6s %8s %8s %8s %8s" sinks count min mean max skew]
foreach clock {clk axi_clk} {
  set registers {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend registers $pin
    }
  }
  set macros {}
  foreach entry $macro_clocks {
    set pin [sta::db_to_sta_pin [lindex $entry 0]]
    if {$clock in [get_name [get_property $pin clocks]]} {
      lappend macros $pin
    }
  }
  puts $report "$clock"
  puts $report [latency_summary registers $registers]
  puts $report [latency_summary macros $macros]
  puts $report [latency_summary all [concat $registers $macros]]
}
close $report
puts [exec cat $reports_dir/6_cts_clocks.rpt]
