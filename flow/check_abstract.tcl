# LEF abstract of spr_recon against the routed DEF: outline, pins and blockages

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]

set abstract_lef $::env(ABSTRACT_LEF)
set def_file $::env(ABSTRACT_DEF)
set failures 0

proc verdict {name ok detail} {
  global failures
  puts [format "%-5s %-14s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

proc stop {message} {
  puts "FAIL  $message"
  puts "check_abstract: could not compare"
  exit 1
}

foreach file [list $abstract_lef $def_file] {
  if {![file readable $file]} {
    stop "missing $file"
  }
}

# DEF pins and M8 supply stripes, in DEF units
# Only the sections up to the special nets are read. Every pin of this block
# is placed north side up, and any other orientation stops the check.
set channel [open $def_file]
set section ""
set die {}
set expected {}
set pending {}
set pin ""
set net ""
while {[gets $channel line] >= 0} {
  set line [string trim $line]
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $line -> x0 y0 x1 y1]} {
    set die [list $x0 $y0 $x1 $y1]
  } elseif {[regexp {^(PINS|SPECIALNETS) \d+ ;} $line -> section]} {
    continue
  } elseif {$line eq "END SPECIALNETS"} {
    break
  } elseif {[string match "END *" $line] && $section ne ""} {
    set section ""
  } elseif {$section eq "PINS"} {
    if {[regexp {^- (\S+) \+ NET} $line -> pin]} {
      set pending {}
    } elseif {[regexp {^\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
      lappend pending [list $layer $x0 $y0 $x1 $y1]
    } elseif {[regexp {^\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $line -> x y orient]} {
      if {$orient ne "N"} {
        close $channel
        stop "pin $pin is placed $orient"
      }
      foreach shape $pending {
        lassign $shape layer x0 y0 x1 y1
        dict lappend expected $pin [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
      }
      set pending {}
    } elseif {[regexp {^\+ (LAYER|POLYGON|VIA)} $line -> kind]} {
      close $channel
      stop "pin $pin has a $kind shape that the check does not read: $line"
    }
  } elseif {$section eq "SPECIALNETS"} {
    if {[regexp {^- (\S+)} $line -> net]} {
      continue
    }
    if {[regexp {(?:ROUTED|NEW) M8 (\d+) \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)} $line -> width x0 y0 x1 y1]} {
      set half [expr {$width / 2}]
      if {$x1 eq "*"} {
        set x1 $x0
      }
      if {$y1 eq "*"} {
        set y1 $y0
      }
      if {$y0 == $y1} {
        set shape [list M8 [expr {min($x0, $x1)}] [expr {$y0 - $half}] [expr {max($x0, $x1)}] [expr {$y0 + $half}]]
      } elseif {$x0 == $x1} {
        set shape [list M8 [expr {$x0 - $half}] [expr {min($y0, $y1)}] [expr {$x0 + $half}] [expr {max($y0, $y1)}]]
      } else {
        close $channel
        stop "diagonal M8 wire on $net: $line"
      }
      dict lappend expected $net $shape
    }
  }
}
close $channel
if {![llength $die] || ![dict size $expected]} {
  stop "no die area or no pins in $def_file"
}

# Abstract, read back with the technology alone
read_lef [lindex [read_list $libset_dir/lef.list] 0]
read_lef $abstract_lef
set master ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster spr_recon]
  if {$found ne "NULL" && $found ne ""} {
    set master $found
  }
}
if {$master eq ""} {
  stop "no macro spr_recon in $abstract_lef"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc nm {value} {
  global dbu
  return [expr {round($value * 1000.0 / $dbu)}]
}

# Outline
lassign $die x0 y0 x1 y1
set width [expr {$x1 - $x0}]
set height [expr {$y1 - $y0}]
verdict size [expr {[nm [$master getWidth]] == $width && [nm [$master getHeight]] == $height}] \
  [format "%.3f x %.3f um, die %.3f x %.3f um" [expr {[nm [$master getWidth]] / 1000.0}] \
    [expr {[nm [$master getHeight]] / 1000.0}] [expr {$width / 1000.0}] [expr {$height / 1000.0}]]

# Pins
set actual {}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict lappend actual [$mterm getName] [list [[$box getTechLayer] getName] \
        [expr {[nm [$box xMin]] + $x0}] [expr {[nm [$box yMin]] + $y0}] \
        [expr {[nm [$box xMax]] + $x0}] [expr {[nm [$box yMax]] + $y0}]]
    }
  }
}
foreach kind {signal supply} {
  set checked 0
  set shapes 0
  set wrong {}
  foreach name [lsort [dict keys [dict merge $expected $actual]]] {
    if {($name in {VDD VSS}) != ($kind eq "supply")} {
      continue
    }
    incr checked
    set want [expr {[dict exists $expected $name] ? [lsort [dict get $expected $name]] : {}}]
    set have [expr {[dict exists $actual $name] ? [lsort [dict get $actual $name]] : {}}]
    incr shapes [llength $want]
    if {$want ne $have} {
      set missing [lmap shape $want {if {$shape in $have} continue; set shape}]
      set extra [lmap shape $have {if {$shape in $want} continue; set shape}]
      lappend wrong "$name (DEF only: [lrange $missing 0 1], LEF only: [lrange $extra 0 1])"
    }
  }
  set layers {}
  if {$kind eq "supply"} {
    foreach name {VDD VSS} {
      set counts {}
      foreach shape [expr {[dict exists $actual $name] ? [dict get $actual $name] : {}}] {
        dict incr counts [lindex $shape 0]
      }
      lappend layers "$name [lsort -stride 2 $counts]"
      if {![dict exists $counts M8] || ![dict exists $counts M9]} {
        lappend wrong "$name has no shapes on M8 or M9"
      }
    }
    set layers " ([join $layers {, }])"
  }
  verdict ${kind}_pins [expr {$checked > 0 && ![llength $wrong]}] \
    "$checked pins, $shapes shapes in the DEF$layers[expr {[llength $wrong] ? ", [llength $wrong] differ: [join [lrange $wrong 0 4] {; }]" : ""}]"
}

# Blockages: M1 to M7 over the whole die, none above
set blocked {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {[nm [$box xMin]] == 0 && [nm [$box yMin]] == 0 && [nm [$box xMax]] == $width && [nm [$box yMax]] == $height} {
    lappend blocked $layer
  } else {
    lappend blocked "$layer (part)"
  }
}
set blocked [lsort -unique $blocked]
verdict obstructions [expr {$blocked eq [lsort {M1 M2 M3 M4 M5 M6 M7}]}] "over the die on [join $blocked {, }]"

puts "check_abstract: [dict size $actual] pins read back, $failures failed"
exit [expr {$failures > 0}]
