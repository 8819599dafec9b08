# ============================================================================
# sru.toml : sign-off configuration of the flat block
# ============================================================================
include = "signoff/sru.limits.toml"
design  = "design.json"
patience = 3

# cfg_clk is core_clk divided by two outside the block, edges aligned
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/synth/sru_top.v"
def   = "build/eco/sru_top.def"
gds   = "build/gds/sru_top.gds"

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
