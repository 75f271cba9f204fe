kind = "block"
kit = "asap7"
cells = 156000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 0.800

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["phy_clk"]
modes = ["func"]
period_ns = 1.876
uncertainty_ns = [0.008, 0.055]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.1]

[[timing.port]]
name = ["cl_*"]
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]
load_ff = 4

[[timing.port]]
name = ["phy_*"]
modes = ["func"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.840]
load_ff = 15

[[timing.port]]
name = ["scan_*"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 2.5
macro_mw.fakeregfile_32x46 = 1.0

[[goal]]
figure = "bench_issue_rate_pct"
min = 85.0

# Outline frozen with the RTL: standard cells and register files at 63% of the core
# give 242.676 x 122.580 um, with the core margin.
[[goal]]
figure = "die_area_um2"
max = 29750.0
