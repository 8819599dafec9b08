# ============================================================================
# sru_eco2.toml : sign-off configuration of release 2.1, the metal-only change
# ============================================================================
include = "signoff/sru_compact.limits.toml"
name    = "sru_eco2"
design  = "eco/eco2/design.json"
patience = 3

# cfg_clk is core_clk divided by two outside the block, edges aligned
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/eco2/synth/sru_top.v"
def   = "build/eco2/final/sru_top.def"
gds   = "build/eco2/gds/sru_top.gds"

# Seven-layer platform, derived from the kit at build time
[platform]
lef = [
  "build/platform/asap7_tech_7m.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef",
  "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef",
]

# Memories
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/sru_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sru_shift.sdc"]

# Crossings
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "cfg_rst_n", "npu_rst_n"]
reason = "reset pins are asynchronous and enter each domain through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_map_fifo.wr_gray*", "u_map_fifo.rd_gray*"]
reason = "Gray-coded pointers of the map FIFO between npu_clk and core_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_map_fifo.mem*"]
reason = "FIFO words are read only behind the synchronized write pointer"

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are inserted after the floorplan"

# The change starts from 2.0's routed database as make rebuilds it. Only
# connections of spare cells and wires on M1 to M4 and V1 to V3 change: the
# base layers, the pins, the outline, the clock tree and every shape on M5 to
# M7 and V4 to V6 stay as they are.
[frozen]
start  = "build/compact/eco/sru_top.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M5", "M6", "M7", "V4", "V5", "V6"]

# The cfg_clk reset run must catch the same planted faults as in release 1.1
# (interface 4.2 and 9.5), planted in the twice-patched copy
[[fault]]
name  = "cfg_reset_keeps_port"
build = "patch -p1 -d build/eco2/src < tests/cases/faults/cfg_reset_keeps_port.patch"
fails = "bench:run/test=reset_cfg"

[[fault]]
name  = "cfg_reset_closes_late"
build = "patch -p1 -d build/eco2/src < tests/cases/faults/cfg_reset_closes_late.patch"
fails = "bench:run/test=reset_cfg"

# The bench must catch PLAIN without its reset, loaded before axil_bvalid
# (review row F1), and with the scheduler's classes swapped
[[fault]]
name  = "plain_unreset"
build = "patch -p1 -d build/eco2/src < tests/cases/faults/plain_unreset.patch"
fails = "bench:run/test=reset_cfg"

[[fault]]
name  = "plain_early"
build = "patch -p1 -d build/eco2/src < tests/cases/faults/plain_early.patch"
fails = "bench:run/test=axi"

[[fault]]
name  = "plain_class_swapped"
build = "patch -p1 -d build/eco2/src < tests/cases/faults/plain_class_swapped.patch"
fails = "bench:run/test=maps"

# With PLAIN, a scene of about 70% ROI tiles is processed above the budget
[[goal]]
figure = "bench_roi70_plain_luma_px_per_cycle"
min = 2.85

# 2.0's outline, and a change in metal alone
[[goal]]
figure = "die_area_um2"
max = 57072.0

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
