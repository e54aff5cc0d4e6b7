# Picture of a placed layout from its DEF

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]

set def_file [expr {[info exists ::env(PNR_IMAGE_DEF)] ? $::env(PNR_IMAGE_DEF) : "$results_dir/5_place.def"}]
set image_file [expr {[info exists ::env(PNR_IMAGE)] ? $::env(PNR_IMAGE) : "doc/layout.png"}]

read_technology
read_def $def_file

# Cells, macros and pins, without the supply grid that would cover them. The
# detailed view draws cells that are smaller than a pixel.
save_image -width 800 \
  -display_option {{Misc/Detailed view} true} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  [file normalize $image_file]
