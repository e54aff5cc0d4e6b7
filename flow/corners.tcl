# Slow and fast corners for the stages after placement

# Hold is repaired this far past zero (ps). On the full netlist the fast
# corner lost 4 to 9 ps of hold from the global routes to the extracted wires.
set hold_margin 10

proc read_corner_libraries {} {
  global libset_dir
  define_corners ss ff
  foreach corner {ss ff} {
    foreach lib [concat [read_list $libset_dir/$corner.lib.list] [read_list $libset_dir/macros.lib.list]] {
      read_liberty -corner $corner $lib
    }
  }
}

proc load_corner_stage {name} {
  global results_dir
  read_corner_libraries
  read_db $results_dir/$name.odb
  read_constraints
}

# Worst setup and hold slack with the total negative slack at each corner (ps)
proc corner_slacks {} {
  set lines {}
  foreach corner {ss ff} {
    lappend lines [format "%-3s setup WNS %8.1f  TNS %10.1f   hold WNS %8.1f  TNS %10.1f" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  return [join $lines "\n"]
}
