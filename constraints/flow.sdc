# spr_recon, constraints for synthesis and layout

source [file join [file dirname [info script]] func.sdc]

# Scan enable is left free in the flow so that the shift paths, which the
# functional mode cuts, are timed at the core clock and get hold repair.
# Sign-off times both modes from their own files.
unset_case_analysis [get_ports scan_en]
