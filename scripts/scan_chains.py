#!/usr/bin/env python3
# =============================================================================
# scan_chains.py : scan chains traced through a gate-level netlist
# =============================================================================
import argparse
import re
import sys

# Cells that a chain may pass: the scan flip-flop (SI to QN, inverting) and
# the buffers and inverters that repair puts on its wires
FLOP = re.compile(r"SDFH")
INVERTER = re.compile(r"INV")
BUFFER = re.compile(r"BUF|HB")
OUTPUTS = {"QN", "Q", "Y", "CON", "SN", "GCLK", "H", "L", "rd_out"}


def fail(message):
    print(f"scan_chains: FAIL, {message}")
    sys.exit(1)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, top):
    with open(path) as stream:
        text = stream.read()
    match = re.search(rf"^module\s+{re.escape(top)}\b(.*?)^endmodule", text, re.M | re.S)
    if match is None:
        fail(f"{path} has no module {top}")
    body = match.group(1)
    drivers = {}
    aliases = {}
    pins = {}
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            aliases[plain(left)] = plain(right)
            continue
        if statement.split()[0] in {"input", "output", "wire", "inout"}:
            continue
        found = instance.match(statement)
        if not found:
            continue
        cell, name, body_pins = found.group(1), plain(found.group(2)), found.group(3)
        connected = {pin: plain(net) for pin, net in connection.findall(body_pins) if net}
        pins[name] = (cell, connected)
        for pin, net in connected.items():
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
    return drivers, aliases, pins


def trace(chain, drivers, aliases, pins):
    source = f"scan_in[{chain}]"
    net = aliases.get(f"scan_out[{chain}]", f"scan_out[{chain}]")
    flops = []
    inversions = 0
    for _ in range(1000000):
        if net == source or aliases.get(net) == source:
            flops.reverse()
            return flops, inversions % 2
        if net not in drivers:
            fail(f"chain {chain} stops at net {net}, which nothing drives")
        name, pin = drivers[net]
        cell, connected = pins[name]
        if FLOP.search(cell) and pin == "QN":
            flops.append(name)
            inversions += 1
            net = connected.get("SI")
        elif INVERTER.search(cell):
            inversions += 1
            net = connected.get("A")
        elif BUFFER.search(cell):
            net = connected.get("A")
        else:
            fail(f"chain {chain} passes {cell} {name}")
        if net is None:
            fail(f"chain {chain} has an open input at {name}")
    fail(f"chain {chain} does not end")


def stitched_lengths(path):
    lengths = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) >= 3 and fields[0].isdigit():
                lengths[int(fields[0])] = int(fields[2])
    if not lengths:
        fail(f"{path} lists no chain")
    return lengths


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", default="sru_top")
parser.add_argument("--chains", type=int, default=16)
parser.add_argument("--stitched", help="chain report of the stitching step")
parser.add_argument("--added", help="registers that an ECO added to the stitched chains, one a line")
parser.add_argument("--header", required=True, help="SystemVerilog include for the testbench")
args = parser.parse_args()

drivers, aliases, pins = read_netlist(args.netlist, args.top)
results = [trace(chain, drivers, aliases, pins) for chain in range(args.chains)]

if args.stitched:
    expected = stitched_lengths(args.stitched)
    if args.added:
        with open(args.added) as stream:
            added = {line.strip() for line in stream if line.strip()}
        if not added:
            fail(f"{args.added} lists no register")
        for name in sorted(added):
            homes = [chain for chain, (flops, inverted) in enumerate(results) if name in flops]
            if len(homes) != 1:
                fail(f"added register {name} is on {len(homes)} chains")
            expected[homes[0]] = expected.get(homes[0], 0) + 1
    for chain, (flops, inverted) in enumerate(results):
        if expected.get(chain) != len(flops):
            fail(f"chain {chain} has {len(flops)} registers, the stitching step made {expected.get(chain)}")

print(f"{'chain':<6} {'length':>7} {'inverted':>9}   first / last")
for chain, (flops, inverted) in enumerate(results):
    print(f"{chain:<6} {len(flops):>7} {inverted:>9}   {flops[0]} / {flops[-1]}")

lengths = ", ".join(str(len(flops)) for flops, inverted in results)
inversions = ", ".join(str(inverted) for flops, inverted in results)
with open(args.header, "w") as stream:
    stream.write(f"localparam int CHAINS = {args.chains};\n")
    stream.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
    stream.write(f"localparam bit INVERTED [CHAINS] = '{{{inversions}}};\n")
    stream.write(f"localparam int LONGEST = {max(len(flops) for flops, inverted in results)};\n")
