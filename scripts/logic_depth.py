#!/usr/bin/env python3
# ============================================================================
# logic_depth.py
# LUT levels from a net to the flops of one module
# ============================================================================
"""usage: logic_depth.py NETLIST MODULE NET_REGEX [--top K]

Reads a synthesized JSON netlist with hierarchy kept, and counts the LUT4 and
CCU2C levels from every net of MODULE whose name matches NET_REGEX to the data
input of each flop that it reaches inside MODULE. Prints the deepest endpoints."""

import argparse
import json
import re
import sys
from collections import defaultdict

LOGIC = {"LUT4": ("A", "B", "C", "D"), "CCU2C": ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN")}
FLOPS = {"TRELLIS_FF"}

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("module")
parser.add_argument("net")
parser.add_argument("--top", type=int, default=12)
parser.add_argument("--path", action="store_true", help="print the chain of the deepest endpoint")
args = parser.parse_args()

design = json.load(open(args.netlist))
matches = [name for name in design["modules"] if name == args.module or name.endswith("$" + args.module)]
if len(matches) != 1:
    sys.exit(f"logic_depth: module {args.module} matches {len(matches)} modules")
module = design["modules"][matches[0]]
cells = module["cells"]

# Names and loads of every bit
names = {}
aliases = defaultdict(list)
for name, net in module["netnames"].items():
    for index, bit in enumerate(net["bits"]):
        if isinstance(bit, int):
            aliases[bit].append(f"{name}[{index}]")
            if bit not in names or name.count("$") < names[bit].count("$"):
                names[bit] = f"{name}[{index}]"

loads = defaultdict(list)
for cell_name, cell in cells.items():
    for port, direction in cell["port_directions"].items():
        if direction == "input":
            for bit in cell["connections"][port]:
                if isinstance(bit, int):
                    loads[bit].append((cell_name, port))

pattern = re.compile(args.net)
starts = [bit for bit, all_names in aliases.items() if any(pattern.search(name) for name in all_names)]
if not starts:
    sys.exit(f"logic_depth: no net of {args.module} matches {args.net}")

# Longest path in levels, forward from the start bits
level = {bit: 0 for bit in starts}
source = {}
endpoints = {}
work = list(starts)
while work:
    bit = work.pop()
    for cell_name, port in loads[bit]:
        cell = cells[cell_name]
        if cell["type"] in FLOPS:
            if port == "DI" and level[bit] > endpoints.get(cell_name, -1):
                endpoints[cell_name] = level[bit]
            continue
        if cell["type"] not in LOGIC:
            continue
        for out_port, direction in cell["port_directions"].items():
            if direction != "output":
                continue
            for out_bit in cell["connections"][out_port]:
                if isinstance(out_bit, int) and level.get(out_bit, -1) < level[bit] + 1:
                    level[out_bit] = level[bit] + 1
                    source[out_bit] = (bit, cell_name)
                    work.append(out_bit)

if not endpoints:
    sys.exit(f"logic_depth: no flop of {args.module} is reached from {args.net}")

print(f"{len(starts)} start bits, {len(endpoints)} flops reached")
for cell_name, levels in sorted(endpoints.items(), key=lambda item: -item[1])[: args.top]:
    data = cells[cell_name]["connections"]["DI"][0]
    print(f"{levels:3d}  {names.get(data, '?')}  ({cell_name})")

if args.path:
    worst = max(endpoints, key=endpoints.get)
    bit = cells[worst]["connections"]["DI"][0]
    chain = []
    while bit in source:
        bit, cell_name = source[bit]
        chain.append(f"  {cells[cell_name]['type']:6s} {cell_name}  <- {names.get(bit, '?')}")
    print("\n".join(reversed(chain)))
