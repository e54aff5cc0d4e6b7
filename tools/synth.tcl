# gatesyn script for spr_recon: gatesyn tools/synth.tcl FILE_LIST LIBSET OUT_DIR [DEFINES]

lassign $argv file_list libset out_dir defines
set root [file normalize [file dirname [info script]]/..]
file mkdir $out_dir

# Lines of a list file, without comments and blank lines
proc read_list {path} {
  set handle [open $path]
  set words {}
  foreach line [split [read $handle] \n] {
    regsub {(#|//).*} $line {} line
    lappend words {*}$line
  }
  close $handle
  return $words
}

set_thread_count 8

# Libraries: slow corner first, since the first sets the units, macros last
foreach file [read_list $libset/ss.lib.list] { read_liberty $file }
foreach file [read_list $libset/macros.lib.list] { read_liberty $file }
read_lef [concat [read_list $libset/lef.list] [read_list $libset/macros.lef.list]]

# Cells barred from the netlist
# Scan flops come in with scan insertion. The flops without a scan twin and the
# kit's weakest sizes, which it bars for routing, stay out as well.
set_dont_use [concat [read_list $libset/dont_use.txt] {SDF* *x1p*_ASAP7* *xp*_ASAP7*}]

# Sources
set sources {}
foreach word [read_list $file_list] {
  lappend sources [file join $root $word]
}
# Defines of a variant's RTL setting (none for the released block)
set define_options {}
foreach define $defines {
  lappend define_options -define $define
}
read_rtl -top spr_recon {*}$define_options $sources

# Registers as written
# Constant, equal and complementary registers are kept so that the netlist
# pairs register by register with the RTL in the equivalence and sign-off checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Module boundaries stay visible in the flat netlist's names, for the count by
# module, while logic is still optimised across them. They are joined by a
# slash, as in the synthesis stages, so that eqcheck finds each register of the
# stages in the netlist under the same name.
set_keep_hierarchy -all -across
set_flatten_separator /

# Constraints
read_sdc -read_dir /opt/signoff [file join $root constraints/flow.sdc]

# Clock gates
# The wrapper's ICG cells are kept even where an enable turns out constant.
set gates [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R" *]
# and the macro clock gates of the low-power RTL
lappend gates {*}[get_cells -hierarchical -filter "ref_name == ICGx8DC_ASAP7_75t_L" *]
puts "clock gates: [llength $gates]"
if {[llength $gates]} { set_dont_touch $gates }

synthesize -stages $out_dir/stages

# Results
write_netlist -flat -paths $out_dir/spr_recon.v
write_register_record -flat $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_cell_usage > $out_dir/cell_usage.txt
report_check_types > $out_dir/design_rules.txt
write_reference -findings $out_dir/reference.findings $out_dir/reference.v

# Cells and flops by module, two levels deep, from the flat netlist's names
set handle [open $out_dir/spr_recon.v]
set text [read $handle]
close $handle
set cells [dict create]
set flops [dict create]
foreach {line cell name} [regexp -all -inline -line {^\s+(\w+)\s+\\?(\S+)\s*\($} $text] {
  if {$cell in {module input output wire}} continue
  set parts [lrange [split $name /] 0 end-1]
  set modules [expr {[llength $parts] ? [lindex $parts 0] : "(top)"}]
  if {[string match u_* [lindex $parts 1]]} { lappend modules [join [lrange $parts 0 1] /] }
  foreach module $modules {
    dict incr cells $module
    dict incr flops $module [string match DFF* $cell]
  }
}
set handle [open $out_dir/cells_by_module.txt w]
puts $handle [format "%-32s %8s %8s" instance cells flops]
set total 0
set total_flops 0
foreach module [lsort [dict keys $cells]] {
  set label [expr {[string match */* $module] ? "  $module" : $module}]
  puts $handle [format "%-32s %8d %8d" $label [dict get $cells $module] [dict get $flops $module]]
  if {![string match */* $module]} {
    incr total [dict get $cells $module]
    incr total_flops [dict get $flops $module]
  }
}
puts $handle [format "%-32s %8d %8d" total $total $total_flops]
close $handle
