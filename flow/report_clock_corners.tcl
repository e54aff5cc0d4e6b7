# Clock insertion of spr_recon at one corner, on the routed and extracted layout

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]

proc stop {message} {
  puts "FAIL  $message"
  puts "report_clock_corners: could not measure"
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
set block [ord::get_db_block]
puts "$corner: $layout, [llength [$block getInsts]] instances, libraries of [file tail $corner_list]"

# Wires first, so that the port budgets in the constraints are set on them
if {[catch {read_spef $spef_file} message]} {
  stop "reading $spef_file: $message"
}
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  stop "reading $sdc_file: $message"
}
unset_timing_derate
puts "$corner: extracted wires from [file tail $spef_file], [file tail $sdc_file] with propagated clocks and no derates, [expr {[clock seconds] - $start}] s"

# Macro clock pins
# The macros' LEF types their clock pins as signals, so they are found as the
# macro inputs that a clock reaches.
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

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || ![string is double $value] || abs($value) > 1e20} {
    return ""
  }
  return $value
}

# Sinks by clock and kind
# Clock gates drive part of the tree and are no sinks of it.
set failures 0
puts [format "%-8s %-8s %-12s %-10s %6s %8s %8s %8s" corner clock port sinks count min mean max]
foreach clock_object [all_clocks] {
  set clock [get_name $clock_object]
  set port [lindex [get_property $clock_object sources] 0]
  set port_arrival [arrival $port]
  if {$port_arrival eq ""} {
    set port_arrival 0.0
  }
  set arrivals {registers {} macros {}}
  set seen {}
  set unreached {}
  foreach pin [concat [all_registers -clock $clock -clock_pins] $macro_clock_pins] {
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master isBlock]} {
      if {$clock ni [get_name [get_property $pin clocks]]} {
        continue
      }
      set kind macros
    } elseif {[regexp $clock_gate_pattern [$master getName]]} {
      continue
    } else {
      set kind registers
    }
    set value [arrival $pin]
    if {$value eq ""} {
      lappend unreached $name
      continue
    }
    dict lappend arrivals $kind [expr {$value - $port_arrival}]
  }

  foreach kind {registers macros} {
    set values [lsort -real [dict get $arrivals $kind]]
    set count [llength $values]
    if {!$count} {
      puts [format "%-8s %-8s %-12s %-10s %6d %8s %8s %8s" $corner $clock [get_full_name $port] $kind 0 - - -]
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    puts [format "%-8s %-8s %-12s %-10s %6d %8.1f %8.1f %8.1f" $corner $clock [get_full_name $port] $kind \
      $count [lindex $values 0] $mean [lindex $values end]]
  }

  if {![llength [dict get $arrivals registers]]} {
    puts "FAIL  $clock reaches no register from [get_full_name $port]"
    incr failures
  }
  if {[llength $unreached]} {
    puts "FAIL  $clock does not reach [llength $unreached] sinks, first [lindex $unreached 0]"
    incr failures
  }
}

if {$failures} {
  puts "report_clock_corners: $corner failed"
  exit 1
}
puts "report_clock_corners: $corner done in [expr {[clock seconds] - $start}] s, insertion from the clock port in ps"
