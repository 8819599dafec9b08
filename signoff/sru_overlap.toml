# ============================================================================
# sru_overlap.toml : sign-off configuration of release 2.3
# ============================================================================
include = "signoff/sru_lp.limits.toml"
name    = "sru_overlap"
design  = "eco/overlap/design.json"
patience = 3

# cfg_clk is core_clk divided by two outside the block, edges aligned
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/overlap/synth/sru_top.v"
def   = "build/overlap/final/sru_top.def"
gds   = "build/overlap/gds/sru_top.gds"

# Seven-layer platform, derived from the kit at build time
[platform]
lef = [
  "build/platform/asap7_tech_7m.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef",
  "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef",
]

# Memories. The models behave as the ones in tb/models and also count their
# clock edges, so that every run of the bench judges each macro's clock
# against its ce_in.
[[macro]]
name  = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tests/models/fakeram_256x128.sv"]

# Memory clock gating: a macro's clock rises in exactly the cycles in which
# its ce_in is high, each of the 26 macros is accessed, and none is clocked
# in reset or while the block is idle
[[extra_bench]]
top      = "memory_clock_tb"
files    = ["tests/bench/memory_clock_tb.sv"]
plusargs = [""]

# The product's stripe: 1080 rows at the register defaults with a full map.
# It takes 11 s, which the twelve runs of the bench cannot spare.
[[extra_bench]]
top      = "sru_tb"
files    = ["build/overlap/src/tb/sru_tb_pkg.sv", "build/overlap/src/tb/sru_tb.sv"]
plusargs = ["+test=product"]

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

# 2.3 is laid out anew on 2.2's outline and pins, so that it drops in for
# 2.2: against 2.2's final DEF as make rebuilds it, the outline, the ports,
# their pins and their order stay, and nothing else is kept.
[frozen]
start  = "build/lp/final/sru_top.def"
keep   = ["ports", "pins", "pin_order", "outline"]

# The cfg_clk reset run must catch the same planted faults as in release 1.1
# (interface 4.2 and 9.5), planted in the four-times-patched copy
[[fault]]
name  = "cfg_reset_keeps_port"
build = "patch -p1 -d build/overlap/src < tests/cases/faults/cfg_reset_keeps_port.patch"
fails = "bench:run/test=reset_cfg"

[[fault]]
name  = "cfg_reset_closes_late"
build = "patch -p1 -d build/overlap/src < tests/cases/faults/cfg_reset_closes_late.patch"
fails = "bench:run/test=reset_cfg"

# The bench must catch PLAIN without its reset, loaded before axil_bvalid
# (review row F1), and with the scheduler's classes swapped
[[fault]]
name  = "plain_unreset"
build = "patch -p1 -d build/overlap/src < tests/cases/faults/plain_unreset.patch"
fails = "bench:run/test=reset_cfg"

[[fault]]
name  = "plain_early"
build = "patch -p1 -d build/overlap/src < tests/cases/faults/plain_early.patch"
fails = "bench:run/test=axi"

[[fault]]
name  = "plain_class_swapped"
build = "patch -p1 -d build/overlap/src < tests/cases/faults/plain_class_swapped.patch"
fails = "bench:run/test=maps"

# The memory clock judgement must catch a gate held open, which no pixel
# shows, and a gate held shut, by its own message
[[fault]]
name  = "memory_gate_open"
build = "patch -p1 -d build/overlap/src < tests/cases/faults/memory_gate_open.patch"
fails = "bench:run/test=basic"

[[fault]]
name    = "memory_gate_shut"
build   = "patch -p1 -d build/overlap/src < tests/cases/faults/memory_gate_shut.patch"
command = "make overlap-memory-judgement"
says    = "memory clock and ce_in disagree"

# The next stripe's rows must wait for their line-buffer places: a receiver
# that ignores the running stripe's bands overwrites rows still read
[[fault]]
name  = "overlap_ring"
build = "patch -p1 -d build/overlap/src < tests/cases/faults/overlap_ring.patch"
fails = "bench:run/test=workload"

# A queued stripe keeps the taps and PLAIN of its first beat (interface 10.2)
[[fault]]
name  = "queued_taps"
build = "patch -p1 -d build/overlap/src < tests/cases/faults/queued_taps.patch"
fails = "bench:run/test=workload"

# A queued stripe's map is chosen when its tiles begin (interface 5.3)
[[fault]]
name  = "queued_map"
build = "patch -p1 -d build/overlap/src < tests/cases/faults/queued_map.patch"
fails = "bench:run/test=maps"
