#!/usr/bin/env python3
# =============================================================================
# make_netlist.py : netlist with a reset left open or crossed
# =============================================================================
import argparse
import re
import sys

# By default the first stage of cfg_rst_n's synchronizer loses its input, as
# an open in the reset's path would leave it. The cfg domain then never leaves
# the unknown start state, and the reset check must fail.
#
# With --unreset, only the named register loses its reset: every gate input
# in the logic before its D pin that a reset synchronizer drives, through
# buffers and inverters, is left open. A register whose reset acts through
# both its load and its hold term then holds X after every reset as well, and
# a read of it must fail the check.
#
# With --crossed, the cfg domain's synchronizer takes core_rst_n in place of
# cfg_rst_n. All three resets together still clear every register, so only
# the resets applied alone can find it.
OUTPUTS = {"QN", "Q", "Y", "CON", "SN", "GCLK", "H", "L", "rd_out"}
REPEATERS = ("BUF", "HB", "INV")
SYNCHRONIZER = re.compile(r"_rst\.u_sync\.stage\d")
DEPTH = 12

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("out")
parser.add_argument("--unreset", metavar="INSTANCE",
                    help="register to cut from its reset, such as u_csr.run or a spare flip-flop")
parser.add_argument("--crossed", action="store_true", help="cfg domain reset from core_rst_n")
args = parser.parse_args()

with open(args.netlist) as stream:
    text = stream.read()


def plain(name):
    return name.strip().lstrip("\\")


def write(edits):
    """The netlist with each (statement, new text) put in, in file order."""
    parts = []
    end = 0
    for statement, broken in sorted(edits, key=lambda edit: edit[0].start()):
        parts += [text[end:statement.start()], broken]
        end = statement.end()
    with open(args.out, "w") as stream:
        stream.write("".join(parts) + text[end:])


def open_pins(statement, pins):
    broken = statement.group(0)
    for pin in pins:
        cut = re.sub(rf"\.{pin}\(\s*(\\\S+\s|[^()\s]+)\s*\)", f".{pin}(1'bz)", broken, count=1)
        if cut == broken:
            sys.exit(f"make_netlist: no {pin} connection in {statement.group(2).strip()}")
        broken = cut
    return broken


# -----------------------------------------------------------------------------
# The cfg reset synchronizer's first stage
# -----------------------------------------------------------------------------
def first_stage(domain):
    stage = re.search(rf"^\s*(\w+)\s+(\\u_{domain}_rst\.u_sync\.stage1\S*)\s*\(.*?\);", text, re.M | re.S)
    if stage is None:
        sys.exit(f"make_netlist: no first stage of the {domain} reset synchronizer")
    return stage


if args.crossed:
    stage = first_stage("cfg")
    source = re.search(r"\.D\(\s*(\\\S+\s|[^()\s]+)\s*\)", first_stage("core").group(0))
    if source is None:
        sys.exit("make_netlist: the core reset synchronizer has no D connection")
    crossed = re.sub(r"\.D\(\s*(\\\S+\s|[^()\s]+)\s*\)", lambda found: f".D({source.group(1)})",
                     stage.group(0), count=1)
    write([(stage, crossed)])
    print(f"make_netlist: u_cfg_rst first stage takes {source.group(1).strip()}, core_rst_n's input")
    sys.exit(0)

if not args.unreset:
    stage = first_stage("cfg")
    write([(stage, open_pins(stage, ["D"]))])
    print("make_netlist: u_cfg_rst first stage input left open")
    sys.exit(0)

# -----------------------------------------------------------------------------
# One register's reset term
# -----------------------------------------------------------------------------
statements = {}
drivers = {}
loads = {}
connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
for statement in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
    cell, name = statement.group(1), plain(statement.group(2))
    if cell in ("module", "input", "output", "wire", "inout", "assign"):
        continue
    pins = {pin: plain(net) for pin, net in connection.findall(statement.group(3)) if net}
    statements[name] = (statement, cell, pins)
    for pin, net in pins.items():
        if pin in OUTPUTS:
            drivers[net] = (name, pin)
        else:
            loads.setdefault(net, []).append((name, pin))

register = next((name for name in statements if name == args.unreset or name.split("$")[0] == args.unreset), None)
if register is None or "CLK" not in statements[register][2]:
    sys.exit(f"make_netlist: no register {args.unreset} in the netlist")

# Every net that a synchronizer stage drives, and its repeated copies
reset_nets = set()
queue = [net for name, (_, _, pins) in statements.items() if SYNCHRONIZER.search(name)
         for pin, net in pins.items() if pin in OUTPUTS]
while queue:
    net = queue.pop()
    if net in reset_nets:
        continue
    reset_nets.add(net)
    for name, pin in loads.get(net, []):
        _, cell, pins = statements[name]
        if cell.startswith(REPEATERS):
            queue += [out for port, out in pins.items() if port in OUTPUTS]
if not reset_nets:
    sys.exit("make_netlist: no reset synchronizer in the netlist")

# Back from D through the gates, up to the registers before them
level = [statements[register][2].get("D")]
seen = set()
cuts = {}
for _ in range(DEPTH):
    following = []
    for net in level:
        if net in seen or net not in drivers:
            continue
        seen.add(net)
        name, _ = drivers[net]
        _, cell, pins = statements[name]
        if "CLK" in pins:
            continue
        for pin, source in pins.items():
            if pin in OUTPUTS:
                continue
            if source in reset_nets:
                cuts.setdefault(name, []).append(pin)
            else:
                following.append(source)
    level = following
if not cuts:
    sys.exit(f"make_netlist: no reset term within {DEPTH} gates of {register} D")

write([(statements[name][0], open_pins(statements[name][0], pins)) for name, pins in cuts.items()])
opened = ", ".join(f"{name} {pin}" for name, pins in cuts.items() for pin in pins)
print(f"make_netlist: {opened} left open, so {register} keeps no reset")
