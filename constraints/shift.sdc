# spr_recon, scan shift mode

# Clock
# The tester drives the scan clock into both clock ports.
create_clock -name scan_clk -period 10000 [get_ports {clk s_axi_aclk}]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Ports
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 $outputs

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros have a typical view only, so they carry twice the standard derate.
set macros [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros

# Every port, scan_en included, within 3 ns of the scan clock
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]
set_input_delay {*}$scan -max 3000 $inputs
set_input_delay {*}$scan -min 0 $inputs
set_output_delay {*}$scan -max 3000 $outputs
set_output_delay {*}$scan -min 0 $outputs
