# spr_recon scan stitching: a first global placement, then chains by location

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]

load_stage 3_pdn

global_placement -density $place_density

set block [ord::get_db_block]

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
  global block
  set term [$block findBTerm $name]
  if {[$term getNet] eq "NULL"} {
    $term connect [odb::dbNet_create $block "${name}_net"]
  }
  return [$term getNet]
}

proc output_net {inst} {
  global block
  set term [$inst findITerm QN]
  if {[$term getNet] eq "NULL"} {
    $term connect [odb::dbNet_create $block "[$inst getName]_scan"]
  }
  return [$term getNet]
}

# Scan flops by clock domain
set axi_flops {}
foreach cell [all_registers -clock axi_clk -cells] {
  dict set axi_flops [[sta::sta_to_db_inst $cell] getName] 1
}
set core {}
set axi {}
foreach inst [$block getInsts] {
  if {![regexp $scan_master_pattern [[$inst getMaster] getName]]} {
    continue
  }
  if {[dict exists $axi_flops [$inst getName]]} {
    lappend axi $inst
  } else {
    lappend core $inst
  }
}
if {[llength $axi] == 0 || [llength $core] == 0} {
  error "scan flops: [llength $core] core, [llength $axi] AXI; both domains need a chain"
}

# Core chains
# The core flops are cut into strips of equal count west to east, one chain
# each. Within a strip the chain snakes through narrow columns, down and up
# in turn, so that it starts and ends at the north edge where its pins are.
set placed {}
foreach inst $core {
  lappend placed [list {*}[location $inst] $inst]
}
set placed [lsort -integer -index 0 $placed]
set chains {}
set total [llength $placed]
for {set chain 0} {$chain < $core_scan_chains} {incr chain} {
  set strip [lrange $placed [expr {$chain * $total / $core_scan_chains}] [expr {($chain + 1) * $total / $core_scan_chains - 1}]]
  set count [llength $strip]
  set order {}
  for {set column 0} {$column < $scan_columns} {incr column} {
    set members [lrange $strip [expr {$column * $count / $scan_columns}] [expr {($column + 1) * $count / $scan_columns - 1}]]
    set members [lsort -integer -decreasing -index 1 $members]
    if {$column % 2} {
      set members [lreverse $members]
    }
    foreach member $members {
      lappend order [lindex $member 2]
    }
  }
  lappend chains $order
}

# AXI chain, nearest neighbour from its input pin
set axi_term [$block findBTerm "scan_in\[$axi_scan_chain\]"]
set here [list [expr {([[$axi_term getBBox] xMin] + [[$axi_term getBBox] xMax]) / 2}] [[$axi_term getBBox] yMin]]
set order {}
set left $axi
while {[llength $left]} {
  set best -1
  set best_distance inf
  set index 0
  foreach inst $left {
    lassign [location $inst] x y
    set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set inst [lindex $left $best]
  lappend order $inst
  set here [location $inst]
  set left [lreplace $left $best $best]
}
lappend chains $order

# Stitch
# The RTL ties each scan output low; that tie is cut and the output is taken
# from the last flop's QN. Chains invert at every flop, which the shift test
# allows for.
set chain 0
foreach order $chains {
  set net [port_net "scan_in\[$chain\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }
  set out [$block findBTerm "scan_out\[$chain\]"]
  set tie [$out getNet]
  if {$tie ne "NULL"} {
    $out disconnect
    foreach term [$tie getITerms] {
      set driver [$term getInst]
      if {[[$term getMTerm] getIoType] eq "OUTPUT" && [llength [$tie getITerms]] == 1} {
        odb::dbInst_destroy $driver
        break
      }
    }
    if {[llength [$tie getITerms]] == 0 && [llength [$tie getBTerms]] == 0} {
      odb::dbNet_destroy $tie
    }
  }
  $out connect $net
  puts [format "Scan chain %2d: %5d flops" $chain [llength $order]]
  incr chain
}

save_stage 4_stitch
