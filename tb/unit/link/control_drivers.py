#!/usr/bin/env python3
# Drivers of flop controls in a synthesized netlist

import argparse
import json
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser(description="List registers whose CE or synchronous LSR comes from a LUT cone")
parser.add_argument("netlist", help="yosys JSON netlist after synth_ecp5")
parser.add_argument("--top", default="link_port")
parser.add_argument("--width", type=int, default=4, help="smallest register counted as wide")
parser.add_argument("--depth", type=int, default=2, help="cone depth counted as multi-level")
parser.add_argument("--limit", type=int, default=None, help="fail when more wide registers than this have a multi-level control")
arguments = parser.parse_args()

# Load the netlist
try:
    module = json.load(open(arguments.netlist))["modules"][arguments.top]
    cells = module["cells"]
    netnames = module["netnames"]
except (OSError, ValueError, KeyError) as error:
    print(f"control_drivers: netlist {arguments.netlist} unusable: {error!r}", file=sys.stderr)
    sys.exit(1)

# Index drivers and names of every bit
driver = {}
for name, cell in cells.items():
    for port, direction in cell.get("port_directions", {}).items():
        if direction == "output":
            for bit in cell["connections"][port]:
                driver[bit] = (name, cell["type"], port)
for bit in module["ports"].values():
    if bit["direction"] == "input":
        for b in bit["bits"]:
            driver[b] = ("port", "input", "")

bit_name = {}
for name, net in sorted(netnames.items(), key=lambda item: (item[1].get("hide_from_display", 0), len(item[0]))):
    for index, bit in enumerate(net["bits"]):
        if isinstance(bit, int) and bit not in bit_name:
            bit_name[bit] = re.sub(r"\[\d+\]$", "", name) if len(net["bits"]) == 1 else name

# Measure the LUT cone in front of a bit
depth_memo = {}


def cone_depth(bit):
    if not isinstance(bit, int):
        return 0
    if bit in depth_memo:
        return depth_memo[bit]
    depth_memo[bit] = 0
    source = driver.get(bit)
    if source is None:
        raise SystemExit(f"control_drivers: bit {bit} has no driver")
    name, kind, _ = source
    if kind in ("LUT4", "PFUMX", "L6MUX21", "CCU2C"):
        inputs = [b for port, direction in cells[name]["port_directions"].items()
                  if direction == "input" for b in cells[name]["connections"][port]]
        depth_memo[bit] = 1 + max((cone_depth(b) for b in inputs), default=0)
    return depth_memo[bit]


def classify(bit):
    if not isinstance(bit, int):
        return "constant", 0
    kind = driver[bit][1]
    if kind == "TRELLIS_FF":
        return "flop", 0
    if kind == "input":
        return "port", 0
    if kind in ("LUT4", "PFUMX", "L6MUX21", "CCU2C"):
        return "cone", cone_depth(bit)
    return kind, 0


# Group flops into registers by the name of their Q net
registers = defaultdict(list)
for name, cell in cells.items():
    if cell["type"] != "TRELLIS_FF":
        continue
    q = cell["connections"]["Q"][0]
    register = bit_name.get(q, name)

    # name a flop that lost its net name by its source line
    if re.search(r"_(TRELLIS_FF|LUT4|CCU2C|PFUMX)_", register):
        source = cell["attributes"].get("src", "").split("|")[0]
        line = re.sub(r"^.*/", "", source).split(".sv:")
        prefix = name.split(".")[0] + "." if "." in name else ""
        register = f"{prefix}(line {line[1].split('.')[0]} of {line[0]}.sv)" if len(line) == 2 else f"{prefix}(unnamed)"
    registers[register].append(cell)

if not registers:
    print(f"control_drivers: no TRELLIS_FF in {arguments.top}", file=sys.stderr)
    sys.exit(1)
print(f"control_drivers: {sum(len(r) for r in registers.values())} flops in {len(registers)} registers")

# Classify the CE and LSR drivers of every register
wide = 0
wide_cone = 0
rows = []
for register, flops in sorted(registers.items()):
    controls = {}
    for pin in ("CE", "LSR"):
        found = set()
        for cell in flops:
            bit = cell["connections"].get(pin, ["0"])[0]
            if pin == "LSR" and cell["parameters"].get("SRMODE") == "ASYNC":
                found.add(("async", 0))
            else:
                found.add(classify(bit))
        controls[pin] = found
    worst = max(depth for pin in controls.values() for kind, depth in pin if kind == "cone") \
        if any(kind == "cone" for pin in controls.values() for kind, _ in pin) else 0
    named = "(" not in register
    if named and len(flops) >= arguments.width:
        wide += 1
        if worst >= arguments.depth:
            wide_cone += 1
    if worst:
        text = "  ".join(f"{pin} " + ",".join(sorted(f"{kind}{depth if kind == 'cone' else ''}" for kind, depth in found))
                         for pin, found in controls.items())
        tag = "WIDE " if named and len(flops) >= arguments.width and worst >= arguments.depth else \
              "BLOCK" if not named and worst >= arguments.depth else "     "
        rows.append((tag, len(flops), register, text))

# Report the registers with a cone and judge the count
for tag, count, register, text in sorted(rows, key=lambda row: (row[0] == "     ", row[0], -row[1], row[2])):
    print(f"{tag} {count:4d} {register:60s} {text}")
blocks = sum(1 for row in rows if row[0] == "BLOCK")
print(f"control_drivers: {wide} wide registers (at least {arguments.width} flops), "
      f"{wide_cone} with a CE or LSR cone of {arguments.depth} or more LUT levels")
print(f"control_drivers: {blocks} groups of flops without a net name (BLOCK, by source line) "
      f"have such a cone and are listed but not counted")
if arguments.limit is not None and wide_cone > arguments.limit:
    print(f"control_drivers: FAIL, more than {arguments.limit}")
    sys.exit(2)
