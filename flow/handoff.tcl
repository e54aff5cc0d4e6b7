# Hand-off views of the routed spr_recon, one corner and one step per run

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]

set corner $::env(HANDOFF_CORNER)
set step $::env(HANDOFF_STEP)
set source_name [expr {[info exists ::env(HANDOFF_SOURCE)] ? $::env(HANDOFF_SOURCE) : "final"}]
set handoff_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
set spef_file $results_dir/$source_name.spef
if {[info exists ::env(HANDOFF_SPEF)]} {
  set spef_file $::env(HANDOFF_SPEF)
}
file mkdir $handoff_dir $work_dir

proc stop {message} {
  puts "handoff: $message"
  exit 1
}

proc write_text {file text} {
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
}

# One corner only
# With several corners loaded, the fast model got the slow clock-to-output.
if {$corner ni {ss tt ff}} {
  stop "unknown corner $corner"
}
foreach lib [concat [read_list $libset_dir/$corner.lib.list] [read_list $libset_dir/macros.lib.list]] {
  read_liberty $lib
}
read_db $results_dir/$source_name.odb
set block [ord::get_db_block]
puts "handoff: $source_name.odb at $corner, [llength [$block getInsts]] instances"

# Layout views, once
if {$step eq "layout"} {
  # save_netlist writes into the results folder.
  set results_dir $handoff_dir
  save_netlist spr_recon
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -include_pwr_gnd -remove_cells $physical $handoff_dir/spr_recon.pg.v

  # Supply pins on M8 as well as M9
  # The grid's M8 stripes carry no pin in the database, so the top could only
  # reach the supplies on M9. Each stripe becomes a pin shape of its net here,
  # for the abstract alone.
  set m8 [[ord::get_db_tech] findLayer M8]
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set bterm [$block findBTerm $name]
    set stripes 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m8} {
          continue
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $m8 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $bpin setPlacementStatus FIRM
        incr stripes
      }
    }
    if {$stripes == 0} {
      stop "no M8 stripes on $name"
    }
    puts "handoff: $name has $stripes M8 stripes as pins"
  }

  # Abstract
  # Every layer in use is blocked over the die. Above M7 the block holds only
  # its supply pins, so the M8 and M9 blockages come out, as do those on the
  # threshold implants, which no router reads.
  set raw $work_dir/spr_recon.raw.lef
  write_abstract_lef -bloat_occupied_layers $raw
  set channel [open $raw]
  set text [read $channel]
  close $channel
  set start [string first "\n  OBS\n" $text]
  set end [string first "\n  END\nEND spr_recon" $text]
  if {$start < 0 || $end < 0} {
    stop "no obstruction block in $raw"
  }
  set kept {}
  foreach {all layer rects} [regexp -all -inline {\n    LAYER (\S+) ;((?:\n     RECT [^;]*;)*)} [string range $text $start $end]] {
    if {[regexp {^M[1-7]$} $layer]} {
      append kept "\n    LAYER $layer ;$rects"
    }
  }
  write_text $handoff_dir/spr_recon.lef "[string range $text 0 $start]  OBS$kept[string range $text $end end]"
  exit
}

set ::clock_tree_built 1
read_spef $spef_file

# Worst setup and hold slack of the paths through each port
proc write_port_slacks {file} {
  set lines {}
  foreach port [get_ports *] {
    lappend lines "[get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
  }
  write_text $file "[join [lsort $lines] \n]\n"
}

# Mean clock arrivals under the sign-off constraints, and the flat port slacks
if {$step eq "arrival"} {
  set mode $::env(HANDOFF_MODE)
  read_sdc constraints/$mode.sdc
  set clocks [expr {$mode eq "func" ? {clk axi_clk} : {scan_clk}}]
  set lines {}
  foreach clock $clocks {
    set mean [mean_clock_arrival $clock]
    if {$mean == 0} {
      stop "no clock arrival measured for $clock"
    }
    lappend lines "$mode $clock $corner [format %.3f $mean]"
  }
  write_text $work_dir/arrival_${mode}_$corner.txt "[join $lines \n]\n"
  puts [join $lines \n]
  if {$mode eq "func"} {
    write_port_slacks $work_dir/ports_signoff_$corner.txt
  }
  exit
}

# Flat port slacks under the stand-alone constraints, for the model check
if {$step eq "flat"} {
  read_sdc $handoff_dir/spr_recon_func_$corner.sdc
  write_port_slacks $work_dir/ports_flat_$corner.txt
  exit
}

# Timing model
# The model is timed from constraints without driving cells, since the model
# would otherwise carry the clock driver into every arc and the top then counts
# it twice.
if {$step eq "model"} {
  read_sdc $work_dir/model_func_$corner.sdc
  set model $handoff_dir/spr_recon_$corner.lib
  write_timing_model -library_name spr_recon_$corner -cell_name spr_recon $model

  # The writer gives no leakage, so it goes in beside the area (pW).
  set scene [lindex [sta::scenes] 0]
  set leakage [expr {[lindex [sta::design_power $scene] 2] * 1e12}]
  set channel [open $model]
  set text [read $channel]
  close $channel
  if {![regsub {(\n\s*area : [0-9.]+;\n)} $text "\\1    cell_leakage_power : [format %.1f $leakage];\n" text]} {
    stop "no area line in $model"
  }
  write_text $model $text
  puts "handoff: $model, leakage [format %.1f $leakage] pW"
  exit
}

stop "unknown step $step"
