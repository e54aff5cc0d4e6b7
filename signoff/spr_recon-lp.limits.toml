# Targets of the string-prediction reconstruction unit, low-power release, one flat level.
kind = "block"
kit = "asap7"
cells = 160000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeregfile_128x64 = 1.0
macro_mw.fakeregfile_64x64 = 1.0
workload = "test=workload"

# Corners: setup at SS (0.63 V, 100 C), hold at SS and FF
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# Clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.904
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# West edge, entropy decoder abuts
[[timing.port]]
name = ["cmd_*", "lit_*"]
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# East edge, loop filter abuts
[[timing.port]]
name = ["luma_*", "chroma_*"]
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# North edge, AXI4-Lite across the fabric, on axi_clk
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 1.000]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# North edge, clocks, core reset and scan pins in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.000]
output_ns = [0.0, 3.000]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Throughput and latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_left_luma_pixels_per_cycle"
min = 32.0

[[goal]]
figure = "bench_left_chroma_samples_per_cycle"
min = 16.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 14

# Outline and pins of release 1.0: 349.866 x 177.12 um, long side west to east
[[goal]]
figure = "die_width_um"
min = 349.86
max = 349.87

[[goal]]
figure = "die_height_um"
min = 177.11
max = 177.13

[[goal]]
figure = "die_area_um2"
min = 61960
max = 61970

# Hold margin inside the block, after the 8 ps hold uncertainty
[[goal]]
figure = "hold_slack_ns"
min = 0.010

# Power on the whole workload run at TT, 15% below release 1.1's 141.4 mW
[[goal]]
figure = "power_mw"
max = 120.0
