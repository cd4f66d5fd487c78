# The feed points are generated from the bump map (make power-sources).
include = ["signoff/wicklow_icb.limits.toml", "signoff/wicklow_icb.power.toml"]
design = "design.json"
patience = 4

# clk and csr_clk come from one divider, rising edges aligned every other clk edge
related_clocks = [["clk", "csr_clk"]]

[files]
synth = "build/flow/synth/wicklow_icb.v"
odb = "build/flow/final/wicklow_icb.odb"
gds = "build/flow/final/wicklow_icb.gds"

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

[power]
mode = "func"
workload = "test=workload"
