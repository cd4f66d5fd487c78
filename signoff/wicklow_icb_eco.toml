# Second revision (slot reserve), made as an ECO on the metal-fix revision's
# routed database, its patch on top of the fix's. The feed points are the
# base's, since the grid is not touched.
include = ["signoff/wicklow_icb_eco.limits.toml", "signoff/wicklow_icb.power.toml"]
design = "eco/design.json"
patience = 4

# clk and csr_clk come from one divider, rising edges aligned every other clk edge
related_clocks = [["clk", "csr_clk"]]

[vars]
final = "build/flow_eco/final"
base = "build/flow_eco/eco/start.odb"
synth = "build/eco/synth/wicklow_icb.v"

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

# The ECO adds cells on the metal-fix revision's routed database with its
# fill taken out (the stage's start.odb), and moves, resizes and removes none
# of its cells. Fill goes in again after the new cells.
[frozen]
start = "$base"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["slot_reserve*"]
reason = "slot_reserve is the one new register; it joins an existing csr_clk leaf, which adds a sink to the clock tree"

[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_resized + cells_moved"
max = 300

[power]
mode = "func"
workload = "test=workload"

# AXI4-Lite: every response is OKAY, address bits 1:0 are ignored, and no
# writable register field lies above bit 10 (Wicklow-ICB ports and
# registers, Registers). CTRL.SLOT_RESERVE is bit 0, which the other
# registers read already.
[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_bresp[1]", "axil_rresp[0]", "axil_rresp[1]"]
reason = "every AXI4-Lite response is OKAY"

[[allow]]
what = "unread_input"
names = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]", "axil_wdata[11]", "axil_wdata[12]", "axil_wdata[13]", "axil_wdata[14]", "axil_wdata[15]", "axil_wdata[16]", "axil_wdata[17]", "axil_wdata[18]", "axil_wdata[19]", "axil_wdata[20]", "axil_wdata[21]", "axil_wdata[22]", "axil_wdata[23]", "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]"]
reason = "address bits 1:0 are ignored, and no writable register field lies above bit 10"
