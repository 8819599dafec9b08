# Psephite-SRU super-resolution engine, low-power base (release 2.2): limits from the specification
# Same block, clocks, modes, budgets, layers and memories as the compact derivative,
# on the compact derivative's outline, with the power at the workload as a goal.
kind = "block"
kit = "asap7"
cells = 160000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram_256x128 = 2.8

[timing]
max_delay_ns = 0.714

# Clocks: functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 1.428
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["npu_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.021]

# Clocks: scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# Ports: functional mode, by interface
[[timing.port]]
name = ["isp_*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["npu_map_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["axil_*"]
modes = ["func"]
input_ns = [0.0, 0.570]
output_ns = [0.0, 0.570]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.464]
output_ns = [0.0, 0.464]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Clock, reset and test ports in functional mode carry no budget
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Throughput of the sustained workload (40% ROI tiles)
[[goal]]
figure = "bench_luma_px_per_cycle"
min = 2.85

# Outline: a 1.6:1 rectangle
[[goal]]
figure = "core_aspect_ratio"
value = "core_width_um / core_height_um"
min = 1.59
max = 1.61

# Throughput above the ROI budget with PLAIN (about 70% ROI tiles, PLAIN 0xC)
[[goal]]
figure = "bench_roi70_plain_luma_px_per_cycle"
min = 2.85

# Outline of the compact derivative: die 301.968 x 189.0 um
[[goal]]
figure = "die_area_um2"
min = 57071.0
max = 57073.0

# Power at the workload (40% ROI tiles, TT), against 210.3 mW in release 2.1
[[goal]]
figure = "power_mw"
max = 150.0
