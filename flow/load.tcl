# Libraries and the saved design of a stage

proc read_list {file} {
  set channel [open $file]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  return $lines
}

proc read_libraries {} {
  global libset_dir
  foreach lib [concat [read_list $libset_dir/ss.lib.list] [read_list $libset_dir/macros.lib.list]] {
    read_liberty $lib
  }
}

proc read_technology {} {
  global libset_dir
  foreach lef [concat [read_list $libset_dir/lef.list] [read_list $libset_dir/macros.lef.list]] {
    read_lef $lef
  }
}

proc read_constraints {} {
  global flow_sdc platform_dir libset_dir weak_cells
  read_sdc $flow_sdc
  source $platform_dir/setRC.tcl
  set_dont_use [concat [read_list $libset_dir/dont_use.txt] $weak_cells]
}

proc load_stage {name} {
  global results_dir
  read_libraries
  read_db $results_dir/$name.odb
  read_constraints
}

proc save_stage {name} {
  global results_dir
  write_db $results_dir/$name.odb
  write_def $results_dir/$name.def
}

# The netlist of a routed stage, without the cells that have no logic
proc save_netlist {name} {
  global results_dir tap_master
  set physical [list $tap_master FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L]
  write_verilog -remove_cells $physical $results_dir/$name.v
}
