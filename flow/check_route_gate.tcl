# Gate of spr_recon's routed stage, on the routed database (or a DEF) and its extracted wires

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]

proc env_or {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set db_file [env_or PNR_GATE_DB $results_dir/final.odb]
set def_file [env_or PNR_GATE_DEF ""]
set spef_file [env_or PNR_GATE_SPEF $results_dir/final.spef]
set gate_reports [env_or PNR_GATE_REPORTS $reports_dir]
set mode_sdc [list func [env_or PNR_GATE_FUNC_SDC constraints/func.sdc] shift [env_or PNR_GATE_SHIFT_SDC constraints/shift.sdc]]
set pending_file [env_or PNR_GATE_PENDING signoff/pending]
set supply_nets {POWER VDD GROUND VSS}
set sdc_miss_pattern {not found|does nothing|matches nothing|no \S+ match}
set failures 0
set listed 0
set started [clock seconds]

# Accepted misses
set pending {}
if {[file exists $pending_file]} {
  foreach line [read_list $pending_file] {
    if {[regexp {^(route-gate\S*\.\S+)\s+(.*)$} [string trim $line] -> key reason]} {
      dict set pending $key $reason
    }
  }
} else {
  puts "route_gate: no $pending_file, so no miss is listed"
}

# Only the timing items can be listed in the pending file.
proc verdict {name ok detail {listable 0}} {
  global failures listed pending variant
  set key route-gate[expr {$variant eq "" ? "" : "-$variant"}].$name
  if {$listable && [dict exists $pending $key]} {
    if {$ok} {
      puts [format "%-5s %-20s %s, listed but met" ok $name $detail]
    } else {
      incr listed
      puts [format "%-5s %-20s %s (listed: %s)" listed $name $detail [dict get $pending $key]]
    }
    return
  }
  puts [format "%-5s %-20s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

# An item that cannot be measured fails.
proc measure {name body} {
  if {[catch {uplevel 1 $body} message]} {
    verdict $name 0 "not measured: [lindex [split [string trim $message] \n] 0]"
  }
}

proc capture {command} {
  utl::redirectStringBegin
  set failed [catch {uplevel 1 $command} message]
  set text [utl::redirectStringEnd]
  return [list $failed $message $text]
}

proc lap {} {
  global started
  set now [clock seconds]
  set elapsed [expr {$now - $started}]
  set started $now
  return "$elapsed s"
}

proc first_of {names} {
  if {![llength $names]} {
    return ""
  }
  return ", first [join [lrange $names 0 2] {, }]"
}

# Router violations
# A line of the DRC report that is not understood fails the item, as a
# missing report or router count does.
measure router_drc {
  set types {}
  set problems {}
  set number 0
  foreach line [read_list $gate_reports/7_route_drc.rpt] {
    incr number
    if {[regexp {^violation type: (.+)$} $line -> type]} {
      dict incr types [string trim $type]
    } elseif {![regexp {^\s*$|^\s+srcs: |^\s+bbox = \(} $line]} {
      lappend problems "7_route_drc.rpt line $number unparsed ([string range [string trim $line] 0 50])"
    }
  }
  set counted [regexp -all -line -inline {^Router violations: (\d+)$} [join [read_list $gate_reports/7_route_timing.rpt] \n]]
  if {[llength $counted] == 2} {
    set router_count [lindex $counted 1]
  } else {
    set router_count 0
    lappend problems "7_route_timing.rpt has no single router count"
  }
  set reported [tcl::mathop::+ 0 {*}[dict values $types]]
  set kinds [join [lmap {type count} $types {expr {"$count $type"}}] ", "]
  set detail "router violations: $reported in 7_route_drc.rpt[expr {$reported ? " ($kinds)" : ""}], $router_count in the router's count"
  if {[llength $problems]} {
    append detail ", [join $problems {, }]"
  }
  verdict router_drc [expr {$reported == 0 && $router_count == 0 && ![llength $problems]}] $detail
}

# Design
set loaded [expr {![catch {
  read_corner_libraries
  if {$def_file ne ""} {
    read_technology
    read_def $def_file
    set layout $def_file
  } else {
    if {![file readable $db_file]} {
      error "cannot read $db_file"
    }
    read_db $db_file
    set layout $db_file
  }
  set block [ord::get_db_block]
} load_message]}]

proc need_design {} {
  if {!$::loaded} {
    error "the layout did not load ([lindex [split $::load_message \n] 0])"
  }
}

if {$loaded} {
  set instances [$block getInsts]
  set macros [lmap inst $instances {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
  puts "route_gate: $layout, [llength $instances] instances, [llength $macros] macros, [llength [$block getNets]] nets, [lap]"
}

# Routed nets
# Ordering the wires joins them to the pins by their shapes and marks a net
# whose wires and pins fall apart into more than one piece.
measure routed_nets {
  need_design
  odb::orderWires $block
  set checked 0
  set single 0
  set supplies 0
  set unrouted {}
  set open {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      incr supplies
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      incr single
      continue
    }
    incr checked
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    } elseif {[$net isDisconnected]} {
      lappend open [$net getName]
    }
  }
  set detail "$checked nets of two or more pins, [llength $unrouted] unrouted[first_of $unrouted],\
    [llength $open] open[first_of $open], with $single single-pin and $supplies supply nets skipped"
  verdict routed_nets [expr {$checked > 0 && ![llength $unrouted] && ![llength $open]}] $detail
}
puts "route_gate: wires checked, [lap]"

# Supply pins
measure supply_pins {
  need_design
  set pins 0
  set wrong {}
  set bare {}
  foreach inst $instances {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![info exists supply_terms($master_name)]} {
      set supply_terms($master_name) {}
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
          lappend supply_terms($master_name) [$mterm getName] [$mterm getSigType]
        }
      }
    }
    set types [dict values $supply_terms($master_name)]
    if {"POWER" ni $types || "GROUND" ni $types} {
      lappend bare [$inst getName]
    }
    foreach {term type} $supply_terms($master_name) {
      incr pins
      set net [[$inst findITerm $term] getNet]
      if {$net eq "NULL" || [$net getName] ne [dict get $supply_nets $type]} {
        lappend wrong "[$inst getName]/$term"
      }
    }
  }
  verdict supply_pins [expr {$pins > 0 && ![llength $wrong] && ![llength $bare]}] \
    "$pins supply pins of [llength $instances] instances, [llength $wrong] off VDD and VSS[first_of $wrong],\
    [llength $bare] instances without both supplies[first_of $bare]"
}

# Placement of the cells
measure placement {
  need_design
  lassign [capture {check_placement -verbose}] failed message text
  set faults [lmap line [split $text \n] {expr {[string trim $line] eq "" ? [continue] : [string trim $line]}}]
  verdict placement [expr {!$failed}] \
    [expr {$failed ? "check_placement: [join [lrange $faults 0 2] { / }]" : "check_placement found no fault"}]
}

# Macros
# Cells are compared only with the macros whose columns they share, in bins of 20 um.
measure macros {
  need_design
  set core [$block getCoreArea]
  set bin [expr {20 * [$block getDbUnitsPerMicron]}]
  set faults {}
  set boxes {}
  set bins {}
  foreach macro $macros {
    set box [$macro getBBox]
    set name [$macro getName]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {![$macro isPlaced]} {
      lappend faults "$name not placed"
    }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      lappend faults "$name outside the core"
    }
    foreach {other ox0 oy0 ox1 oy1} $boxes {
      if {$x0 < $ox1 && $x1 > $ox0 && $y0 < $oy1 && $y1 > $oy0} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name $x0 $y0 $x1 $y1
    for {set column [expr {$x0 / $bin}]} {$column <= ($x1 - 1) / $bin} {incr column} {
      dict lappend bins $column [list $name $x0 $y0 $x1 $y1]
    }
  }
  foreach inst $instances {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    for {set column [expr {$x0 / $bin}]} {$column <= ($x1 - 1) / $bin} {incr column} {
      if {![dict exists $bins $column]} {
        continue
      }
      foreach entry [dict get $bins $column] {
        lassign $entry name mx0 my0 mx1 my1
        if {$x0 < $mx1 && $x1 > $mx0 && $y0 < $my1 && $y1 > $my0} {
          lappend faults "[$inst getName] on $name"
        }
      }
    }
  }
  set faults [lsort -unique $faults]
  verdict macros [expr {[llength $macros] > 0 && ![llength $faults]}] \
    "[llength $macros] macros, [llength $faults] faults (inside the core, apart from each other and from the cells)[first_of $faults]"
}
puts "route_gate: supplies and placement checked, [lap]"

# Extracted wires, one read for each corner
set wired [expr {$loaded && ![catch {
  foreach corner {ss ff} {
    read_spef -corner $corner $spef_file
  }
} wire_message]}]
if {!$loaded} {
  set wire_message "the layout did not load"
}
puts "route_gate: [expr {$wired ? "read $spef_file for ss and ff" : "no wires: $wire_message"}], [lap]"

# Both modes on the same corners and wires
# The first set_mode takes over the scenes of the default mode and drops its
# constraints, so shift is timed on the corners and wires that func used.
set ::clock_tree_built 1
set first_mode 1
foreach {mode sdc} $mode_sdc {
  set constrained 0
  measure ${mode}_sdc {
    if {!$wired} {
      error $wire_message
    }
    if {!$first_mode} {
      set_mode $mode
    }
    if {![file readable $sdc]} {
      error "cannot read $sdc"
    }
    lassign [capture [list read_sdc $sdc]] failed message text
    puts -nonewline $text
    if {$failed} {
      error "read_sdc $sdc: [lindex [split $message \n] 0]"
    }
    set misses [lmap line [split $text \n] {expr {[regexp -nocase $sdc_miss_pattern $line] ? [string trim $line] : [continue]}}]
    set constrained 1
    verdict ${mode}_sdc [expr {![llength $misses]}] \
      "queries in [file tail $sdc] that match nothing: [llength $misses][first_of $misses]"
  }
  set first_mode 0

  foreach corner {ss ff} {
    foreach {check side} {setup max hold min} {
      measure ${mode}_${corner}_$check {
        if {!$constrained} {
          error "the constraints of $mode did not read"
        }
        set worst [worst_slack -$side -corner $corner]
        if {abs($worst) > 1e20} {
          error "no constrained path"
        }
        set total [total_negative_slack -$side -corner $corner]
        set path [lindex [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack] 0]
        verdict ${mode}_${corner}_$check [expr {$worst >= 0}] \
          [format "WNS %.1f ps, TNS %.1f ps, worst at %s" $worst $total [get_full_name [get_property $path endpoint]]] 1
      }
    }
  }

  measure ${mode}_unconstrained {
    if {!$constrained} {
      error "the constraints of $mode did not read"
    }
    lassign [capture {check_setup -unconstrained_endpoints -verbose}] failed message text
    if {$failed} {
      error "check_setup: [lindex [split $message \n] 0]"
    }
    set count 0
    set endpoints {}
    set lines [split $text \n]
    foreach line $lines {
      if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $line -> count]} {
        set endpoints [lmap entry [lrange $lines [expr {[lsearch -exact $lines $line] + 1}] end] {
          expr {[regexp {^\s+(\S+)} $entry -> endpoint] ? $endpoint : [break]}
        }]
      } elseif {[string trim $line] ne "" && ![regexp {^\s} $line]} {
        error "check_setup printed '[string range $line 0 60]'"
      }
    }
    verdict ${mode}_unconstrained [expr {$count == 0}] "unconstrained endpoints: $count[first_of $endpoints]"
  }
  puts "route_gate: $mode timed, [lap]"
}

if {$listed} {
  puts "route_gate: $listed listed misses"
}
puts "route_gate: $failures failed"
if {$failures} {
  exit 1
}
