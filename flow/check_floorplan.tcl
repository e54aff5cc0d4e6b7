# Floorplan and scan targets of spr_recon, held against a floorplan or placed DEF

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]

set def_file $::env(PNR_CHECK_DEF)
set utilization_tolerance 0.01
set aspect_tolerance 0.05
set channel_tolerance 0.5

read_technology
# The kit's SLVT cells are read too, or a DEF that uses one would not load and
# the threshold check below could never see it.
foreach lef [glob $platform_dir/lef/asap7sc7p5t_*_SL_*.lef] {
  read_lef $lef
}
read_libraries
read_def $def_file
read_sdc $flow_sdc

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc verdict {name ok detail} {
  global failures
  puts [format "%-5s %-22s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

set std_cells {}
set macros {}
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    lappend std_cells $inst
    if {[$inst isPlaced]} {
      incr placed
    }
  }
}
set is_placed [expr {$placed == [llength $std_cells]}]
puts "$def_file: [llength $std_cells] cells, [llength $macros] macros, [expr {$is_placed ? "placed" : "floorplan"}]"

# Outline
set ratio [expr {$die_width / $die_height}]
set margins [list [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$die xMax] - [$core xMax]}]] \
  [um [expr {[$core yMin] - [$die yMin]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
set wrong_margins [lmap margin $margins {expr {abs($margin - $core_margin) > 0.01 ? $margin : [continue]}}]
set outline_ok [expr {abs($ratio - 1 / $core_aspect) <= $aspect_tolerance / $core_aspect && [llength $wrong_margins] == 0}]
set outline_detail [format "%.3f x %.3f um, width over height %.3f, core margins %s um (west east south north)" \
  $die_width $die_height $ratio [lmap margin $margins {format %.2f $margin}]]

# A derivative's die is fixed by the chip to the nanometre
if {[info exists die_size]} {
  lassign $die_size fixed_width fixed_height
  set outline_ok [expr {$outline_ok && abs($die_width - $fixed_width) < 0.001 && abs($die_height - $fixed_height) < 0.001}]
  append outline_detail [format ", fixed die %.3f x %.3f um" $fixed_width $fixed_height]
}
verdict outline $outline_ok $outline_detail

# Utilization, at the floorplan only
if {!$is_placed} {
  set area 0.0
  foreach inst [concat $std_cells $macros] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set utilization [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
  verdict utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "%.2f%% of the core, target %.0f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
}

# Store band
# Slot A must be mirrored (FN) with its pins east, slot B unflipped (N), all
# on the south edge, in pair order west to east with the channel between.
set band {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq $store_master && [regexp $store_pattern [$inst getName] -> pipe slot bank]} {
    lappend band [list [um [[$inst getBBox] xMin]] $pipe $bank $slot $inst]
  }
}
set band [lsort -real -index 0 $band]
set expected {}
foreach pair $store_pairs {
  lappend expected "$pair 0" "$pair 1"
}
set found [lmap entry $band {lrange $entry 1 3}]
verdict band_order [expr {$found eq $expected}] "west to east: [lmap entry $band {format %s%s/%s [string index [lindex $entry 1] 0] [lindex $entry 2] [lindex $entry 3]}]"

set wrong {}
foreach entry $band {
  lassign $entry x pipe bank slot inst
  set want [expr {$slot == 0 ? "MY" : "R0"}]
  if {[$inst getOrient] ne $want} {
    lappend wrong "[$inst getName] is [$inst getOrient], wants $want"
  }
  if {abs([um [[$inst getBBox] yMin]] - [um [$core yMin]]) > 0.01} {
    lappend wrong "[$inst getName] is off the south core edge"
  }
}
verdict macro_orientation [expr {[llength $wrong] == 0}] [expr {[llength $wrong] ? [join $wrong "; "] : "slot A mirrored, slot B unflipped, all on the south edge"}]

set channels {}
for {set index 0} {$index + 1 < [llength $band]} {incr index 2} {
  set west [lindex $band $index 4]
  set east [lindex $band [expr {$index + 1}] 4]
  lappend channels [format %.2f [expr {[um [[$east getBBox] xMin]] - [um [[$west getBBox] xMax]]}]]
}
set bad [lmap width $channels {expr {abs($width - $store_channel) > $channel_tolerance ? $width : [continue]}}]
verdict store_channels [expr {[llength $bad] == 0 && [llength $channels] == [llength $store_pairs]}] "widths $channels um"

set wrong {}
foreach inst $macros {
  if {[[$inst getMaster] getName] ni $regfile_masters} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] ne "MY"} {
    lappend wrong "[$inst getName] is [$inst getOrient]"
  }
  if {[um [$core yMax]] - [um [$box yMax]] > $macro_grid_y || [um [$box xMax]] > [um [$core xMin]] + [um [$core dx]] / 3} {
    lappend wrong "[$inst getName] is not in the north-west corner"
  }
}
verdict regfiles [expr {[llength $wrong] == 0}] [expr {[llength $wrong] ? [join $wrong "; "] : "north-west, pins east"}]

# Keep-outs, once cells are placed
if {$is_placed} {
  set intruders {}
  foreach inst $std_cells {
    set box [$inst getBBox]
    foreach macro $macros {
      set keep [$macro getBBox]
      set margin [expr {round(($macro_halo - 0.01) * $dbu)}]
      if {[$box xMax] > [$keep xMin] - $margin && [$box xMin] < [$keep xMax] + $margin &&
          [$box yMax] > [$keep yMin] - $margin && [$box yMin] < [$keep yMax] + $margin} {
        lappend intruders "[$inst getName] at [$macro getName]"
      }
    }
  }
  verdict keep_outs [expr {[llength $intruders] == 0}] \
    [expr {[llength $intruders] ? "[llength $intruders] cells, first [lindex $intruders 0]" : "no cell within $macro_halo um of a macro"}]
}

# Pins by edge and layer
set wrong {}
set counts {left 0 right 0 top 0 bottom 0}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$term getName]
  set box [$term getBBox]
  if {[$box xMin] <= [$die xMin]} {
    set edge left
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge right
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge top
  } else {
    set edge bottom
  }
  dict incr counts $edge
  set layer [[[lindex [[lindex [$term getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {[regexp {^(cmd|lit)_} $name]} {
    set want left
    set layers $side_pin_layers
  } elseif {[regexp {^(luma|chroma)_} $name]} {
    set want right
    set layers $side_pin_layers
  } else {
    set want top
    set layers $north_pin_layers
  }
  if {$edge ne $want || $layer ni $layers} {
    lappend wrong "$name on $edge $layer"
  }
}
verdict pins [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? "[llength $wrong] misplaced, first [lindex $wrong 0]" : "west [dict get $counts left], east [dict get $counts right], north [dict get $counts top], south [dict get $counts bottom]"}]

# Scan chains, traced from each scan input to its scan output
# Repair may have put buffers or inverters into a chain, so the trace walks
# through them to the next scan input.
proc passes_through {inst} {
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  return [expr {$cell ne "" && ([$cell is_buffer] || [$cell is_inverter])}]
}

proc chain_successors {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach term [$net getBTerms] {
      if {[string match scan_out* [$term getName]]} {
        lappend found [$term getName]
      }
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {[[$term getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[passes_through $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

if {$is_placed} {
  set axi_flops {}
  foreach cell [all_registers -clock axi_clk -cells] {
    dict set axi_flops [[sta::sta_to_db_inst $cell] getName] 1
  }
  set lengths {}
  set wrong {}
  set on_chain 0
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set domains {}
    while {1} {
      set successors [chain_successors $net]
      set flops [lsearch -all -inline -not -glob $successors {scan_out*}]
      if {[llength $flops] > 1} {
        lappend wrong "chain $chain forks after $length flops into [lmap flop $flops {$flop getName}]"
        break
      }
      if {[llength $flops] == 0} {
        if {"scan_out\[$chain\]" ni $successors} {
          lappend wrong "chain $chain ends after $length flops, not at scan_out\[$chain\]"
        }
        break
      }
      set flop [lindex $flops 0]
      incr length
      dict set domains [expr {[dict exists $axi_flops [$flop getName]] ? "axi" : "core"}] 1
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL" || $length > [llength $std_cells]} {
        lappend wrong "chain $chain breaks at [$flop getName]"
        break
      }
    }
    lappend lengths $length
    incr on_chain $length
    set want [expr {$chain == $axi_scan_chain ? "axi" : "core"}]
    if {[dict keys $domains] ne $want} {
      lappend wrong "chain $chain holds [join [dict keys $domains] { and }] flops"
    }
  }
  set scan_flops 0
  set plain_flops 0
  foreach inst $std_cells {
    set master [$inst getMaster]
    if {[regexp $scan_master_pattern [$master getName]]} {
      incr scan_flops
    } elseif {[$master isSequential] && ![regexp $clock_gate_pattern [$master getName]]} {
      incr plain_flops
    }
  }
  set core_lengths [lreplace $lengths $axi_scan_chain $axi_scan_chain]
  set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
  if {$spread > 1} {
    lappend wrong "core chains differ by $spread flops"
  }
  if {$on_chain != $scan_flops || $plain_flops} {
    lappend wrong "$on_chain of $scan_flops scan flops on chains, $plain_flops flops without scan"
  }
  verdict scan_chains [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? [join $wrong "; "] : "$scan_chains chains, lengths $lengths"}]
}

# Scan enable tree, walked from the port through buffers and inverters
if {$is_placed} {
  set nets [list [list [[$block findBTerm scan_en] getNet] 0]]
  set widest 0
  set deepest 0
  set enables 0
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net depth
    set loads 0
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      incr loads
      set inst [$term getInst]
      if {[[$term getMTerm] getName] eq "SE" && [regexp $scan_master_pattern [[$inst getMaster] getName]]} {
        incr enables
        set deepest [expr {max($deepest, $depth)}]
      } elseif {[passes_through $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [list [$output getNet] [expr {$depth + 1}]]
          }
        }
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  verdict scan_enable_tree [expr {$widest <= $scan_enable_fanout && $enables == $scan_flops}] \
    "$enables of $scan_flops scan enables, at most $widest loads a net, $deepest stages deep"
}

# Routing layers
proc layer_number {name} {
  return [string range $name 1 end]
}
set top_allowed [layer_number $top_signal_layer]
set wrong {}
foreach range [list $signal_layers $clock_layers] {
  if {[layer_number [lindex [split $range -] 1]] > $top_allowed} {
    lappend wrong "routing range $range"
  }
}
foreach layer [concat $side_pin_layers $north_pin_layers] {
  if {[layer_number $layer] > $top_allowed} {
    lappend wrong "pin layer $layer"
  }
}

# Signal and clock wires, in a routed DEF
# Pin access may use M1, so the allowed range for wires starts there.
set wire_layers {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
      set name [$layer getName]
      if {![dict exists $wire_layers $name]} {
        dict set wire_layers $name [$net getName]
      }
    }
  }
}
dict for {layer net} $wire_layers {
  if {[layer_number $layer] > $top_allowed} {
    lappend wrong "net $net routed on $layer"
  }
}

set supply_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        dict set supply_layers [$layer getName] 1
      }
    }
  }
}
foreach layer [expr {[dict size $supply_layers] ? {M8 M9} : {}}] {
  if {![dict exists $supply_layers $layer]} {
    lappend wrong "no supply mesh on $layer"
  }
}
foreach layer [dict keys $supply_layers] {
  if {[layer_number $layer] > [layer_number $top_supply_layer]} {
    lappend wrong "supply on $layer"
  }
}
verdict routing_layers [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? [join $wrong "; "] : "signals $signal_layers, clocks $clock_layers, wires [expr {[dict size $wire_layers] ? "on [lsort [dict keys $wire_layers]]" : "not routed yet"}], supplies [expr {[dict size $supply_layers] ? "on [lsort [dict keys $supply_layers]]" : "not built yet"}]"}]

# Threshold voltages
set slvt {}
foreach inst [$block getInsts] {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    lappend slvt [$inst getName]
  }
}
verdict no_slvt [expr {[llength $slvt] == 0}] [expr {[llength $slvt] ? "[llength $slvt] SLVT cells, first [lindex $slvt 0]" : "RVT and LVT only"}]

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
