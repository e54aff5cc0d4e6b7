# Clock tree targets of spr_recon at the slow corner, on a routed or clock-tree DEF

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]

set def_file $::env(PNR_CHECK_DEF)
set spef_file [expr {[info exists ::env(PNR_CHECK_SPEF)] ? $::env(PNR_CHECK_SPEF) : ""}]
set insertion_target 300
set skew_target 40
set failures 0

proc verdict {name ok detail} {
  global failures
  puts [format "%-5s %-22s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

proc stop {message} {
  puts "FAIL  $message"
  puts "check_clocks: could not measure"
  exit 1
}

# Design and wires
set_thread_count 4
set start [clock seconds]
read_technology
read_libraries
if {[catch {read_def $def_file} message]} {
  stop "reading $def_file: $message"
}
set block [ord::get_db_block]
puts "$def_file: [llength [$block getInsts]] instances, read in [expr {[clock seconds] - $start}] s"

# Wires, then the constraints as the flow reads them after the tree
# Extracted wires go in first, so that the constraints' own timing update
# (the port budgets' mean clock arrival) already runs on them.
set start [clock seconds]
set ::clock_tree_built 1
if {$spef_file ne ""} {
  if {[catch {read_spef $spef_file} message]} {
    stop "reading $spef_file: $message"
  }
  set wires "extracted wires from [file tail $spef_file]"
  read_constraints
} else {
  read_constraints
  estimate_parasitics -placement
  set wires "placement estimates"
}
puts "wires and constraints: $wires, [llength [all_clocks]] clocks, [expr {[clock seconds] - $start}] s"

# The targets are those of the tree itself, so the OCV derates come off.
unset_timing_derate

# Macro clock pins
# The macros' LEF types their clock pins as signals, so they are found as the
# macros' inputs that the clock network reaches.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]] -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      lappend macro_clock_pins $pin
    }
  }
}
puts "[llength $macro_clock_pins] macro clock pins"

# Earliest, mean and latest of {arrival pin} pairs, with the pins at either end
proc summary {arrivals} {
  set arrivals [lsort -real -index 0 $arrivals]
  set sum 0.0
  foreach entry $arrivals {
    set sum [expr {$sum + [lindex $entry 0]}]
  }
  lassign [lindex $arrivals 0] low early
  lassign [lindex $arrivals end] high late
  return [list $low [expr {$sum / [llength $arrivals]}] $high $early $late]
}

# Sinks and arrivals by clock
# Clock gates drive the tree and are no sinks of it, so they are counted apart.
set start [clock seconds]
puts [format "%-9s %-10s %6s %8s %8s %8s %8s" clock sinks count min mean max skew]
foreach clock_object [all_clocks] {
  set clock [get_name $clock_object]
  set port [lindex [get_property $clock_object sources] 0]
  set source_arrival [get_property $port arrival_max_rise]
  if {$source_arrival eq "" || ![string is double $source_arrival]} {
    set source_arrival 0.0
  }
  set arrivals {registers {} macros {}}
  set seen {}
  set unreached {}
  set gates 0
  foreach pin [concat [all_registers -clock $clock -clock_pins] $macro_clock_pins] {
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master isBlock]} {
      set kind macros
      if {$clock ni [get_name [get_property $pin clocks]]} {
        continue
      }
    } elseif {[regexp $clock_gate_pattern [$master getName]]} {
      incr gates
      continue
    } else {
      set kind registers
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival] || $arrival < -1e20 || $arrival > 1e20} {
      lappend unreached $name
      continue
    }
    dict lappend arrivals $kind [list [expr {$arrival - $source_arrival}] $name]
  }
  puts [format "%-9s %-10s %6d" $clock gates $gates]
  set all [concat [dict get $arrivals registers] [dict get $arrivals macros]]
  foreach kind {registers macros} {
    set values [dict get $arrivals $kind]
    if {[llength $values]} {
      lassign [summary $values] low mean high
      puts [format "%-9s %-10s %6d %8.1f %8.1f %8.1f %8.1f" $clock $kind [llength $values] $low $mean $high [expr {$high - $low}]]
    } else {
      puts [format "%-9s %-10s %6d" $clock $kind 0]
    }
  }
  if {![llength $all] || [llength $unreached]} {
    verdict ${clock}_sinks 0 "[llength $all] sinks timed from [get_full_name $port], [llength $unreached] not reached[expr {[llength $unreached] ? ", first [lindex $unreached 0]" : ""}]"
    continue
  }
  lassign [summary $all] low mean high early late
  verdict ${clock}_insertion [expr {$high <= $insertion_target}] \
    [format "%d sinks from port %s, min %.1f mean %.1f max %.1f ps, target max %d" \
      [llength $all] [get_full_name $port] $low $mean $high $insertion_target]
  verdict ${clock}_skew [expr {$high - $low <= $skew_target}] \
    [format "%.1f ps over registers and macros, target %d, earliest %s, latest %s" \
      [expr {$high - $low}] $skew_target $early $late]
}
puts "timing: [expr {[clock seconds] - $start}] s, slow corner, $wires, without OCV"

if {$failures} {
  puts "check_clocks: $failures failed"
  exit 1
}
puts "check_clocks: all passed"
