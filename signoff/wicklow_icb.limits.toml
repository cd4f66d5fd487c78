# Wicklow-ICB sign-off limits, from the specification's targets
kind = "block"
kit = "asap7"

# planned size is about 48,000 cells; this ceiling is twice that
cells = 96000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro powers for the static drop analysis (estimates given by the specification)
[power.macro_mw]
fakeram_256x64 = 3.0
fakeram7_256x32 = 1.5
fakeram_256x128 = 5.0

# clocks: setup uncertainty 30 ps, hold 10 ps
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "csr_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]

# functional ports, by interface
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "vd_*"
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "cr_*"
modes = ["func"]
output_ns = [0.0, 0.45]
load_ff = 4.0

[[timing.port]]
name = "eg_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "axil_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 1.0]
load_ff = 10.0

[[timing.port]]
name = "csr_rst_n"
modes = ["func"]
input_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_L"

# scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# clock, scan and any other port in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# sustained workload: one flit per cycle in and out
[[goal]]
figure = "bench_throughput_pct"
min = 100.0

# verdict to first released flit without contention
[[goal]]
figure = "bench_release_latency_cycles"
max = 7

# outline at RTL freeze: the frozen netlist's cells and macros at 52% starting
# utilization of the core, about four times as long as wide
[[goal]]
figure = "die_area_um2"
max = 42700.0

# release 1.2: power at the sustained workload with each idle SRAM's clock
# stopped, from 152.3 mW in release 1.1 (typical-only SRAM models, estimate)
[[goal]]
figure = "power_mw"
max = 125.0
