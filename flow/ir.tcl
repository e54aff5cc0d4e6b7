# spr_recon static IR drop of both rails on the routed design

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]

# Typical corner, at which the power is taken
set supply_volts 0.7
foreach lib [concat [read_list $libset_dir/tt.lib.list] [read_list $libset_dir/macros.lib.list]] {
  read_liberty $lib
}
read_db $results_dir/final.odb
set ::clock_tree_built 1
read_constraints
read_spef $results_dir/final.spef
file mkdir $reports_dir
set block [ord::get_db_block]

# The platform gives M8 and M9 no resistance, which stops the analysis.
# Sign-off takes the 0.401 ohm a square of M7 for both, which is 1.0025e-2
# kohm/um at their 40 nm width.
set_layer_rc -layer M8 -resistance 1.0025e-2
set_layer_rc -layer M9 -resistance 1.0025e-2

# Macro powers
# Each macro draws its Liberty power plus the figure of the limits (W), as at
# sign-off. The regfiles' clock pins alone take 5.8 mW at the core clock.
set macro_watts {fakeram_256x128 2.0e-3 fakeregfile_128x64 1.0e-3 fakeregfile_64x64 1.0e-3}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_watts $master]} {
    set own [lindex [sta::instance_power [sta::db_to_sta_inst $inst] [sta::cmd_scene]] 3]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$own + [dict get $macro_watts $master]}]
  }
}

# Sources
# The solver feeds each net over its block pins, and sign-off over those on
# the pins' highest layer, so the two agree only while all pins are on M9.
foreach net {VDD VSS} {
  foreach term [[$block findNet $net] getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne $top_supply_layer} {
          error "$net has a pin on [[$box getTechLayer] getName], below $top_supply_layer"
        }
      }
    }
  }
}

# Cells that draw current, as sign-off counts them (fill and taps left out)
set loads {}
foreach inst [$block getInsts] {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      dict set loads [string map {\\ {}} [$inst getName]] 1
      break
    }
  }
}

set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0.0
set ir_limit_pct 3.0
set rows {}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $reports_dir/ir_$net.csv
  set channel [open $reports_dir/ir_$net.csv]
  gets $channel
  set worst 0.0
  set place ""
  while {[gets $channel line] >= 0} {
    lassign [split $line ","] inst pin layer x y volts
    if {![dict exists $loads [string map {\\ {}} $inst]]} {
      continue
    }
    set drop [expr {$net eq "VDD" ? $supply_volts - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set place [format "%s at (%.1f, %.1f)" $inst $x $y]
    }
  }
  close $channel
  set percent [expr {100 * $worst / $supply_volts}]
  lappend rows [format "%-4s %8.2f %8.2f%% %8.1f%%  %-6s %s" $net [expr {1000 * $worst}] $percent \
    $ir_limit_pct [expr {$percent <= $ir_limit_pct ? "met" : "missed"}] $place]
}

set report [open $reports_dir/ir.rpt w]
puts $report "Static IR drop at the typical corner, $supply_volts V, fed over the $top_supply_layer pins"
puts $report "Macros: Liberty power plus 2.0 mW per fakeram_256x128 and 1.0 mW per regfile\n"
puts $report [format "%-4s %8s %9s %9s  %-6s %s" rail mV drop limit "" "worst pin"]
puts $report [join $rows "\n"]
close $report
puts [exec cat $reports_dir/ir.rpt]
