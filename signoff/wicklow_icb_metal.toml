# Metal-fix revision: the CSR reset race fixed by rewiring spare cells on the
# base's filled, signed-off final database. The grid is the base's, and so
# are the feed points.
include = ["signoff/wicklow_icb_metal.limits.toml", "signoff/wicklow_icb.power.toml"]
design = "eco/metal.json"
patience = 4

# clk and csr_clk come from one divider, rising edges aligned every other clk edge
related_clocks = [["clk", "csr_clk"]]

[vars]
final = "build/flow_metal/fix"
base = "build/flow/final/wicklow_icb.odb"
synth = "build/metal/synth/wicklow_icb.v"

[files]
synth = "$synth"
odb = "$final/wicklow_icb.odb"
gds = "$final/wicklow_icb.gds"

[[mode]]
name = "func"
sdc = ["constraints/wicklow_icb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wicklow_icb_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement; the RTL ties scan_out low"

# Only metal and via layers change: every cell of the base, fill included,
# stays where it is with its master.
[frozen]
start = "$base"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]

[[goal]]
figure = "metal_cells_changed"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 0

[power]
mode = "func"
workload = "test=workload"

# AXI4-Lite: every response is OKAY, address bits 1:0 are ignored, and no
# writable register field lies above bit 10 (Wicklow-ICB ports and
# registers, Registers).
[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_bresp[1]", "axil_rresp[0]", "axil_rresp[1]"]
reason = "every AXI4-Lite response is OKAY"

[[allow]]
what = "unread_input"
names = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]", "axil_wdata[11]", "axil_wdata[12]", "axil_wdata[13]", "axil_wdata[14]", "axil_wdata[15]", "axil_wdata[16]", "axil_wdata[17]", "axil_wdata[18]", "axil_wdata[19]", "axil_wdata[20]", "axil_wdata[21]", "axil_wdata[22]", "axil_wdata[23]", "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]"]
reason = "address bits 1:0 are ignored, and no writable register field lies above bit 10"
