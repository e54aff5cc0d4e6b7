# Sign-off configuration of spr_recon, the one flat level: release 1.1, the hold
# ECO on release 1.0's routed layout. The synthesized netlist is release 1.0's,
# so equiv and rtl prove the ECO netlist against it and the RTL. Release 1.0's
# netlist and both layouts build at commit 58e55cf.
include = "signoff/spr_recon.limits.toml"
design = "design.json"
patience = 3

# s_axi_aclk is clk divided by two with its rising edges on clk's, and the
# constraints time every path between them (Luing-SPR interface, Ports)
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/synth/spr_recon.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# The ECO adds delay buffers in free sites and reroutes their nets; all else
# stays as release 1.0 left it (flow/eco.tcl)
[frozen]
start = "build/pnr/final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

[power]
workload = "test=workload"

# Ports that the netlist leaves unread or constant, as the interface defines them
[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "the slave answers every access with OKAY, and unmapped addresses read 0 (Luing-SPR interface, Registers)"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are whole 32-bit words and address bits 1:0 are ignored (Luing-SPR interface, Registers)"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[7]", "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "no register has a writable bit above bit 6, and only CTRL.HALT, in byte 0, takes its byte strobe; ERR clears its flags 6:0 by a write of ones (Luing-SPR interface, Registers)"

# Outline fixed at RTL freeze (Luing-SPR specification, Floorplan)
[[goal]]
figure = "die_width_um"
min = 349.86
max = 349.87

[[goal]]
figure = "die_height_um"
min = 177.11
max = 177.13
