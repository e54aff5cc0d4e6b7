# Picture of a placed layout from its DEF

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]

set def_file [expr {[info exists ::env(PNR_IMAGE_DEF)] ? $::env(PNR_IMAGE_DEF) : "$results_dir/5_place.def"}]
set image_file [expr {[info exists ::env(PNR_IMAGE)] ? $::env(PNR_IMAGE) : "doc/layout.png"}]

read_technology
read_def $def_file

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Pin Markers" visible true
save_image -resolution 0.25 $image_file
