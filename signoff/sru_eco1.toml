# ============================================================================
# sru_eco1.toml : sign-off configuration of release 1.1, the ECO
# ============================================================================
include = "signoff/sru.limits.toml"
name    = "sru_eco1"
design  = "eco/design.json"
patience = 3

# cfg_clk is core_clk divided by two outside the block, edges aligned
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/eco1/synth/sru_top.v"
def   = "build/eco1/final/sru_top.def"
gds   = "build/eco1/gds/sru_top.gds"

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

# The ECO starts from 1.0's routed database as make rebuilds it. New cells
# need no entry. The register that the patch adds joins a clock leaf, and the
# patch's dead logic is removed: the copied cones replace the fan-in of the
# nine changed registers, and the hold buffers on those old inputs go with it.
[frozen]
start  = "build/eco/sru_top.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "u_csr_core.quiet*",
  "_118744_",
  "_118749_",
  "_144949_",
  "_144950_",
  "_144994_",
  "_145117_",
  "_145125_",
  "_145883_",
  "_158581_",
  "_167583_",
  "_167584_",
  "_167585_",
  "_167586_",
  "_167587_",
  "_167588_",
  "_167589_",
  "_174300_",
  "_174301_",
  "_174340_",
  "_174341_",
  "_174342_",
  "_174343_",
  "_174344_",
  "_174345_",
  "_174346_",
  "_174347_",
  "_174348_",
  "_174349_",
  "_174350_",
  "_174366_",
  "_174367_",
  "hold16003",
  "hold16466",
  "hold36823",
  "hold36824",
  "hold36825",
  "rebuffer6148",
  "rebuffer6149",
]
reason = "the patch adds the register u_csr_core.quiet on a clock leaf and removes the 1.0 fan-in of the registers whose next state it changes"

# The cfg_clk reset run must catch a patched copy in which the reset leaves an
# open ISP port open, and its sweep one in which the port closes two core_clk
# edges late (interface 4.2 and 9.5)
[[fault]]
name  = "cfg_reset_keeps_port"
build = "patch -p1 -d build/eco1/src < tests/cases/faults/cfg_reset_keeps_port.patch"
fails = "bench:run/test=reset_cfg"

[[fault]]
name  = "cfg_reset_closes_late"
build = "patch -p1 -d build/eco1/src < tests/cases/faults/cfg_reset_closes_late.patch"
fails = "bench:run/test=reset_cfg"

# Targets of the ECO, derived from the patch's size in the run record
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 81

[[goal]]
figure = "cells_removed"
max = 51

[[goal]]
figure = "nets_rerouted"
max = 360
