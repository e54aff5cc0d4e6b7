# Timing model of spr_recon against the flat routed timing, port by port

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]

set corner $::env(MODEL_CORNER)
set model_lib $::env(MODEL_LIB)
set wrapper_sdc $::env(MODEL_SDC)
set netlist $::env(MODEL_NETLIST)
set flat_file $::env(MODEL_FLAT)
set work_dir $::env(MODEL_WORK)
set tolerance $::env(MODEL_TOLERANCE)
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
  puts "check_model: could not compare"
  exit 1
}

proc read_slacks {file} {
  set slacks {}
  set channel [open $file]
  foreach line [split [string trim [read $channel]] "\n"] {
    if {[llength $line] != 3} {
      close $channel
      stop "unreadable line in $file: $line"
    }
    dict set slacks [lindex $line 0] [lrange $line 1 2]
  }
  close $channel
  return $slacks
}

foreach file [list $model_lib $wrapper_sdc $netlist $flat_file] {
  if {![file readable $file]} {
    stop "missing $file"
  }
}
file mkdir $work_dir

# Wrapper: the block once, with the block's own ports
set channel [open $netlist]
set declarations {}
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s[^;]*;} $line declaration]} {
    lappend declarations [string trim $declaration]
  } elseif {[llength $declarations] && [string trim $line] ne ""} {
    break
  }
}
close $channel
set ports {}
foreach declaration $declarations {
  lappend ports [lindex [string trimright $declaration ";"] end]
}
if {![llength $ports]} {
  stop "no port declarations in $netlist"
}
set wrapper_file $work_dir/spr_recon_top_$corner.v
set channel [open $wrapper_file w]
puts $channel "module spr_recon_top ([join $ports {, }]);"
foreach declaration $declarations {
  puts $channel "  $declaration"
}
puts $channel "  spr_recon u_block ([join [lmap port $ports {format ".%s(%s)" $port $port}] {, }]);"
puts $channel "endmodule"
close $channel

# Model, cells for the drivers, wrapper and its constraints
foreach lib [read_list $libset_dir/$corner.lib.list] {
  read_liberty $lib
}
read_liberty $model_lib
read_verilog $wrapper_file
link_design spr_recon_top
read_sdc $wrapper_sdc

# Slacks through each port of the wrapper
set lines {}
foreach port [get_ports *] {
  lappend lines "[get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
}
set wrapper_slacks_file $work_dir/ports_model_$corner.txt
set channel [open $wrapper_slacks_file w]
puts $channel [join [lsort $lines] "\n"]
close $channel

# Comparison
# A clock port's slack is that of the worst path inside the block, which the
# model does not hold, so clock ports and supplies are left out.
set skipped {VDD VSS}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend skipped [get_full_name $source]
  }
}
set flat [read_slacks $flat_file]
set model [read_slacks $wrapper_slacks_file]
set compared 0
foreach side {setup hold} index {0 1} {
  set worst 0.0
  set worst_port none
  set missing {}
  set over {}
  dict for {port values} $flat {
    if {$port in $skipped} {
      continue
    }
    if {![dict exists $model $port]} {
      lappend missing "$port (no such port)"
      continue
    }
    set flat_slack [lindex $values $index]
    set model_slack [lindex [dict get $model $port] $index]
    if {$flat_slack eq "INF" || $model_slack eq "INF"} {
      if {$flat_slack ne $model_slack} {
        lappend missing "$port (flat $flat_slack, model $model_slack)"
      }
      continue
    }
    incr compared
    set difference [expr {$model_slack - $flat_slack}]
    if {abs($difference) > abs($worst)} {
      set worst $difference
      set worst_port $port
    }
    if {abs($difference) > $tolerance} {
      lappend over [format "%s (flat %.1f, model %.1f)" $port $flat_slack $model_slack]
    }
  }
  foreach port [dict keys $model] {
    if {$port ni $skipped && ![dict exists $flat $port]} {
      lappend missing "$port (not in the flat design)"
    }
  }
  verdict ${side}_paths [expr {![llength $missing]}] \
    "[llength $missing] ports timed on one side only[expr {[llength $missing] ? ": [join [lrange $missing 0 9] {, }]" : ""}]"
  verdict ${side}_slack [expr {![llength $over]}] \
    [format "worst difference %+.2f ps at %s, %d ports over %s ps%s" $worst $worst_port [llength $over] $tolerance \
      [expr {[llength $over] ? ": [join [lrange $over 0 9] {, }]" : ""}]]
}
if {$compared == 0} {
  stop "no port was timed on both sides"
}

# How far the flat slacks under the sign-off file, whose budgets count from
# one reference register with its own early and late arrival, lie from those
# under the stand-alone numbers. This is told, not judged.
if {[info exists ::env(MODEL_SIGNOFF)]} {
  set signoff [read_slacks $::env(MODEL_SIGNOFF)]
  foreach side {setup hold} index {0 1} {
    set offsets {}
    dict for {port values} $flat {
      if {$port in $skipped || ![dict exists $signoff $port]} {
        continue
      }
      set flat_slack [lindex $values $index]
      set signoff_slack [lindex [dict get $signoff $port] $index]
      if {$flat_slack ne "INF" && $signoff_slack ne "INF"} {
        lappend offsets [expr {$flat_slack - $signoff_slack}]
      }
    }
    if {[llength $offsets]} {
      puts [format "note  %-14s stand-alone constraints read %+.1f to %+.1f ps against the sign-off file" \
        ${side}_signoff [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    }
  }
}
puts "check_model: $corner, $compared port slacks compared, $failures failed"
exit [expr {$failures > 0}]
