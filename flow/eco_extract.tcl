# Extracted wires of a routed spr_recon DEF for the ECO round

# OpenROAD's extractor with the platform's via resistances gives the wires
# that sign-off times. The layout tool's own extraction read setup 6 to 11 ps
# and hold up to 4 ps away from sign-off on release 1.0.
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]

proc stop {message} {
  puts "Error: $message"
  exit 1
}

foreach name {ECO_DEF ECO_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set start [clock seconds]
read_technology
read_def $::env(ECO_DEF)

# Via resistance from the platform's RC settings (kilo-ohms there, ohms in the
# technology). Every cut layer that the routes use must get one.
set tech [ord::get_db_tech]
set channel [open $platform_dir/setRC.tcl]
set vias {}
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via resistance]} {
    set layer [$tech findLayer $via]
    if {$layer eq "NULL"} {
      stop "setRC.tcl names via layer $via, which the technology lacks"
    }
    $layer setResistance [expr {$resistance * 1000.0}]
    lappend vias $via
  }
}
close $channel
foreach via {V1 V2 V3 V4 V5 V6} {
  if {$via ni $vias} {
    stop "setRC.tcl gives no resistance for $via"
  }
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
file mkdir [file dirname $::env(ECO_SPEF)]
file delete -force $::env(ECO_SPEF)
write_spef $::env(ECO_SPEF)
if {![file exists $::env(ECO_SPEF)] || [file size $::env(ECO_SPEF)] == 0} {
  stop "no SPEF written to $::env(ECO_SPEF)"
}
puts "eco_extract: [file tail $::env(ECO_DEF)] to [file tail $::env(ECO_SPEF)], vias [join $vias { }], [expr {[clock seconds] - $start}] s"
