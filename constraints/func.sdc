# spr_recon, functional mode

# Clocks
# s_axi_aclk is clk divided by two outside the block, with rising edges aligned
# at our pins, so both clocks share one time base and every crossing between
# them is timed over one core period.
create_clock -name clk -period 952 [get_ports clk]
create_clock -name axi_clk -period 1904 [get_ports s_axi_aclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan enable is low in functional mode, which cuts the scan inputs of the
# flops and keeps the clock-gate test enables off.
set_case_analysis 0 [get_ports scan_en]

# Port groups
set west_in   [get_ports -filter "direction == input" {cmd_* lit_*}]
set west_out  [get_ports -filter "direction == output" {cmd_* lit_*}]
set east_in   [get_ports -filter "direction == input" {luma_* chroma_*}]
set east_out  [get_ports -filter "direction == output" {luma_* chroma_*}]
set axi_in    [get_ports -filter "direction == input" {s_axi_aresetn s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r*}]
set axi_out   [get_ports -filter "direction == output" {s_axi_*}]
set north_in  [get_ports {rst_n scan_en scan_in[*]}]
set north_out [get_ports {scan_out[*]}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [concat $west_in $east_in]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [concat $axi_in [get_ports s_axi_aclk]]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat $north_in [get_ports clk]]
set_load 4 [concat $west_out $east_out $north_out]
set_load 10 $axi_out

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros have a typical view only, so they carry twice the standard derate.
set macros [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# West, entropy decoder
set_input_delay {*}$core -max 430 $west_in
set_input_delay {*}$core -min 0 $west_in
set_output_delay {*}$core -max 380 $west_out
set_output_delay {*}$core -min 0 $west_out

# East, loop filter
set_input_delay {*}$core -max 430 $east_in
set_input_delay {*}$core -min 0 $east_in
set_output_delay {*}$core -max 380 $east_out
set_output_delay {*}$core -min 0 $east_out

# North, AXI4-Lite across the fabric
set_input_delay {*}$axi -max 1000 $axi_in
set_input_delay {*}$axi -min 0 $axi_in
set_output_delay {*}$axi -max 1000 $axi_out
set_output_delay {*}$axi -min 0 $axi_out

# North, reset and scan at half the core period
set_input_delay {*}$core -max 476 $north_in
set_input_delay {*}$core -min 0 $north_in
set_output_delay {*}$core -max 476 $north_out
set_output_delay {*}$core -min 0 $north_out
