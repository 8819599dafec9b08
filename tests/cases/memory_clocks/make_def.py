#!/usr/bin/env python3
# =============================================================================
# make_def.py : layout with one memory clock miswired
# =============================================================================
import argparse
import re
import sys

MEMORY = re.compile(r"^\s*-\s+(\S+)\s+fakeram_\w+\s")
DETOUR = "memory_clock_detour"
DETOUR_CELL = "BUFx4f_ASAP7_75t_SL"
SCAN_ENABLE = "scan_en"

parser = argparse.ArgumentParser()
parser.add_argument("layout", help="DEF whose memories each have their own clock gate")
parser.add_argument("out")
case = parser.add_mutually_exclusive_group(required=True)
case.add_argument("--buffer", action="store_true", help="one macro clocked through a buffer after its gate")
case.add_argument("--scan-en", action="store_true", help="one memory gate's SE on scan_en")
case.add_argument("--shared", action="store_true", help="two macros on one gate")
parser.add_argument("--memory", help="macro to miswire, as the DEF names it; the last by name by default")
args = parser.parse_args()


def fail(message):
    sys.exit(f"make_def: {message}")


# -----------------------------------------------------------------------------
# Components and nets
# -----------------------------------------------------------------------------
with open(args.layout) as stream:
    text = stream.read()
components = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
nets = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.M | re.S)
if components is None or nets is None:
    fail(f"{args.layout} has no COMPONENTS or NETS section")
component_lines = components.group(2).splitlines(keepends=True)
statements = re.findall(r".*?;[ \t]*\n", nets.group(2), re.S)
if "".join(statements) != nets.group(2):
    fail(f"{args.layout} has a net statement that does not end a line")

net_of = {}
net_index = {}
for index, statement in enumerate(statements):
    name = statement.split()[1]
    net_index[name] = index
    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0]):
        net_of[(inst, pin)] = name

memories = sorted(found.group(1) for found in map(MEMORY.match, component_lines) if found)
if len(memories) < 2:
    fail(f"{args.layout} has {len(memories)} memory macros")
memory = args.memory or memories[-1]
if memory not in memories:
    fail(f"no memory macro {memory}")
placement = {line.split()[1]: line for line in component_lines if line.strip().startswith("-")}


def gate_of(macro):
    """The instance that drives a macro's clock net through its GCLK."""
    net = net_of.get((macro, "clk"))
    if net is None:
        fail(f"{macro} clk has no net")
    gates = [inst for (inst, pin), name in net_of.items() if name == net and pin == "GCLK"]
    if len(gates) != 1:
        fail(f"{macro} clk net {net} has {len(gates)} gate outputs")
    return net, gates[0]


def drop_term(net, inst, pin):
    index = net_index[net]
    pattern = rf"\s*\(\s*{re.escape(inst)}\s+{re.escape(pin)}\s*\)"
    changed = re.sub(pattern, "", statements[index], count=1)
    if changed == statements[index]:
        fail(f"net {net} has no pin {inst} {pin}")
    statements[index] = changed


def add_term(net, inst, pin):
    index = net_index[net]
    head = re.match(r"\s*-\s+\S+", statements[index]).group(0)
    statements[index] = f"{head} ( {inst} {pin} ){statements[index][len(head):]}"


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------
net, gate = gate_of(memory)
if args.buffer:
    # The buffer sits on the gate's own spot: the check reads connections, not legality.
    where = re.search(r"\+\s+(?:PLACED|FIXED)\s+(\(\s*-?\d+\s+-?\d+\s*\)\s+\w+)", placement[gate])
    if where is None:
        fail(f"{gate} is not placed")
    component_lines.append(f"    - {DETOUR} {DETOUR_CELL} + PLACED {where.group(1)} ;\n")
    drop_term(net, memory, "clk")
    add_term(net, DETOUR, "A")
    statements.append(f"    - {DETOUR} ( {DETOUR} Y ) ( {memory} clk ) + USE CLOCK ;\n")
    print(f"make_def: {memory} clk moved onto {DETOUR} after {gate}")
elif args.scan_en:
    test_net = net_of.get((gate, "SE"))
    enable_net = next((name for (inst, pin), name in net_of.items() if (inst, pin) == ("PIN", SCAN_ENABLE)), None)
    if test_net is None or enable_net is None:
        fail(f"{gate} SE or the {SCAN_ENABLE} port has no net")
    drop_term(test_net, gate, "SE")
    add_term(enable_net, gate, "SE")
    print(f"make_def: {gate} SE moved from {test_net} onto {enable_net}")
else:
    partner = next(other for other in reversed(memories) if other != memory)
    partner_net, partner_gate = gate_of(partner)
    drop_term(partner_net, partner, "clk")
    add_term(net, partner, "clk")
    print(f"make_def: {partner} clk moved onto {gate} beside {memory}")

with open(args.out, "w") as stream:
    stream.write(text[:components.start()])
    stream.write(f"COMPONENTS {len(component_lines)} ;\n")
    stream.writelines(component_lines)
    stream.write(text[components.end() - len("END COMPONENTS"):nets.start()])
    stream.write(f"NETS {len(statements)} ;\n")
    stream.writelines(statements)
    stream.write(text[nets.end() - len("END NETS"):])
