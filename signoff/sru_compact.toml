# ============================================================================
# sru_compact.toml : sign-off configuration of release 2.0, the derivative
# ============================================================================
include = "signoff/sru_compact.limits.toml"
name    = "sru_compact"
design  = "eco/design.json"
patience = 3

# cfg_clk is core_clk divided by two outside the block, edges aligned
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/compact/synth/sru_top.v"
def   = "build/compact/eco/sru_top.def"
gds   = "build/compact/gds/sru_top.gds"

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

# The cfg_clk reset run must catch the same planted faults as in release 1.1
# (interface 4.2 and 9.5)
[[fault]]
name  = "cfg_reset_keeps_port"
build = "patch -p1 -d build/eco1/src < tests/cases/faults/cfg_reset_keeps_port.patch"
fails = "bench:run/test=reset_cfg"

[[fault]]
name  = "cfg_reset_closes_late"
build = "patch -p1 -d build/eco1/src < tests/cases/faults/cfg_reset_closes_late.patch"
fails = "bench:run/test=reset_cfg"

# The derivative's outline: 70% starting utilization with the spare cells
# counted, die 301.968 x 189.0 um as the floorplan report gives it
[[goal]]
figure = "die_area_um2"
max = 57072.0
