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

# The platform gives M8 and M9 no resistance, which stops the analysis.
# These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Macro powers (W), which their views do not give
set macro_watts {fakeram_256x128 2.0e-3 fakeregfile_128x64 1.0e-3 fakeregfile_64x64 1.0e-3}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_watts $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_watts $master]
  }
}

# Both rails are fed over their M9 pins, as the parent grid will feed them.
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0.0
set ir_limit_pct 3.0
set rows {}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type FULL -voltage_file $reports_dir/ir_$net.csv
  set channel [open $reports_dir/ir_$net.csv]
  gets $channel
  set worst 0.0
  set place ""
  while {[gets $channel line] >= 0} {
    lassign [split $line ","] inst pin layer x y volts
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
puts $report "Static IR drop at the typical corner, $supply_volts V, fed over the M9 pins"
puts $report "Macros: 2.0 mW per fakeram_256x128, 1.0 mW per regfile\n"
puts $report [format "%-4s %8s %9s %9s  %-6s %s" rail mV drop limit "" "worst pin"]
puts $report [join $rows "\n"]
close $report
puts [exec cat $reports_dir/ir.rpt]
