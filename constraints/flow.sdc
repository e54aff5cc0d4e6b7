# spr_recon, constraints for synthesis and layout

source [file join [file dirname [info script]] func.sdc]

# Scan enable is left free in the flow so that the shift paths, which the
# functional mode cuts, are timed at the core clock and get hold repair.
# Sign-off times both modes from their own files.
unset_case_analysis [get_ports scan_en]

# The functional file gives scan_en half a core period of input delay, but it
# only ever changes in shift mode at 10 ns. Here it keeps the core clock with
# no input delay, which is still stricter than the 7 ns that shift mode allows
# and stops repair from spending buffers on a path that never runs at speed.
set_input_delay {*}$core -max 0 [get_ports scan_en]

# In shift mode one scan clock feeds both trees, and the AXI outputs are held
# against the mean arrival of the core registers, which comes about 60 ps
# after the AXI tree's. Once the trees are built, their hold is repaired
# against that reference too.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_output_delay {*}$core -min 0 -add_delay $axi_out
}
