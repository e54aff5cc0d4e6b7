# spr_recon scan insertion: every flop becomes its scan twin

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]

load_stage 1_floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Twins by master
# The ASAP7 scan flops have only QN, so only QN flops are swapped and the
# polarity of every register stays as synthesized.
set twins {}
set refused {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[dict exists $twins $name]} {
    continue
  }
  set twin_name ""
  foreach {flop scan} $scan_twins {
    if {[regexp "^${flop}(_ASAP7_75t_\[RL\])$" $name -> suffix]} {
      set twin_name $scan$suffix
      break
    }
  }
  set twin [expr {$twin_name eq "" ? "NULL" : [$db findMaster $twin_name]}]
  if {$twin eq "NULL"} {
    lappend refused $name
    continue
  }
  foreach pin {CLK D QN} {
    if {[$master findMTerm $pin] eq "NULL" || [$twin findMTerm $pin] eq "NULL"} {
      error "$name and $twin_name differ on pin $pin"
    }
  }
  dict set twins $name $twin
}

foreach name [lsort -unique $refused] {
  if {![regexp $clock_gate_pattern $name]} {
    error "register master $name has no scan twin"
  }
}

# Swap
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $twins $master_name]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [dict get $twins $master_name] $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan insertion: $swapped flops swapped, [llength [lsort -unique $refused]] clock-gate masters left"
foreach name [dict keys $twins] {
  puts "  $name -> [[dict get $twins $name] getName]"
}

save_stage 2_scan
