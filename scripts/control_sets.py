#!/usr/bin/env python3
# Control set check of a synthesized ECP5 netlist

import argparse
import collections
import fnmatch
import json
import sys

# Flop settings that every flop of a logic tile must share besides its clock
# and LSR nets, with the defaults that nextpnr assumes when one is missing
TILE_PARAMS = {"SRMODE": "LSR_OVER_CE", "CLKMUX": "CLK", "LSRMUX": "LSR"}
SRMODES = {"LSR_OVER_CE", "ASYNC"}


def bit_names(module):
    """Map every net bit to all of its names, public names first and shortest first."""
    names = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        hidden = bool(net.get("hide_name", 0)) or name.startswith("$")
        for bit in net["bits"]:
            if isinstance(bit, int):
                names[bit].append((hidden, name.count("."), len(name), name))
    return {bit: [entry[3] for entry in sorted(entries)] for bit, entries in names.items()}


def signal(bits, what, cell):
    if not bits:
        return None
    if len(bits) != 1:
        raise ValueError(f"{cell}: {what} is {len(bits)} bits wide")
    bit = bits[0]
    if bit in ("0", "1", "x", "z"):
        return f"const {bit}"
    if not isinstance(bit, int):
        raise ValueError(f"{cell}: cannot read {what} bit {bit!r}")
    return bit


def find_top(netlist, top):
    modules = netlist.get("modules")
    if not modules:
        raise ValueError("the netlist holds no module")
    if top:
        if top not in modules:
            raise ValueError(f"the netlist has no module {top}")
        return modules[top]
    tops = [module for module in modules.values() if int(str(module.get("attributes", {}).get("top", "0")), 2) == 1]
    if len(tops) != 1:
        raise ValueError(f"found {len(tops)} top modules, name one with --top")
    return tops[0]


def collect_groups(module):
    names = bit_names(module)
    groups = collections.defaultdict(list)
    for cell_name, cell in module["cells"].items():
        if cell["type"] != "TRELLIS_FF":
            continue
        connections = cell["connections"]
        parameters = {key: str(cell["parameters"].get(key, default)) for key, default in TILE_PARAMS.items()}
        if parameters["SRMODE"] not in SRMODES:
            raise ValueError(f"{cell_name}: unknown SRMODE {parameters['SRMODE']}")
        clock = signal(connections.get("CLK", []), "CLK", cell_name)
        if clock is None or isinstance(clock, str):
            raise ValueError(f"{cell_name}: CLK is not driven by a net")
        lsr = signal(connections.get("LSR", []), "LSR", cell_name)
        if lsr == "const 0":
            lsr = None
        key = (clock, lsr, parameters["SRMODE"], parameters["CLKMUX"], parameters["LSRMUX"])
        groups[key].append(cell_name)
    return groups, names


def label(bit, names):
    if bit is None:
        return "none"
    if isinstance(bit, str):
        return bit
    return names.get(bit, [f"bit {bit}"])[0]


def main():
    parser = argparse.ArgumentParser(description="count the (clock, LSR) control sets of an ECP5 netlist")
    parser.add_argument("netlist", help="yosys JSON netlist after synth_ecp5")
    parser.add_argument("--top", help="top module (default: the module marked top)")
    parser.add_argument("--reset-nets", default="*_rst",
                        help="name pattern of the nets that may drive a synchronous LSR (default *_rst)")
    parser.add_argument("--small", type=int, default=8,
                        help="a group with fewer flops than this is small (default 8, one logic tile)")
    parser.add_argument("--max-groups", type=int, default=128, help="most (clock, LSR) groups allowed")
    parser.add_argument("--max-small-groups", type=int, default=64, help="most small groups allowed")
    parser.add_argument("--out", help="write the report to this file as well")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            netlist = json.load(handle)
        module = find_top(netlist, args.top)
        groups, names = collect_groups(module)
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"control_sets: FAILED: cannot read {args.netlist}: {error}", file=sys.stderr)
        return 1
    flops = sum(len(cells) for cells in groups.values())
    if flops == 0:
        print(f"control_sets: FAILED: no TRELLIS_FF in {args.netlist}", file=sys.stderr)
        return 1

    # sort the groups and find the small ones and the stray synchronous LSR nets
    lines = []
    errors = []
    rows = sorted(groups.items(), key=lambda item: (-len(item[1]), label(item[0][0], names), label(item[0][1], names)))
    small = [(key, cells) for key, cells in rows if len(cells) < args.small]
    stray = {}
    for (clock, lsr, srmode, clkmux, lsrmux), cells in rows:
        if lsr is None or isinstance(lsr, str) or srmode != "LSR_OVER_CE":
            continue
        if not any(fnmatch.fnmatchcase(name, args.reset_nets) for name in names.get(lsr, [])):
            stray[lsr] = stray.get(lsr, 0) + len(cells)
    kinds = collections.Counter("none" if key[1] is None else key[2] for key in groups)

    lines.append(f"control_sets: {flops} flops in {len(groups)} (clock, LSR) groups: {kinds['none']} without LSR, "
                 f"{kinds['LSR_OVER_CE']} synchronous, {kinds['ASYNC']} asynchronous")
    lines.append(f"control_sets: {len(small)} groups of fewer than {args.small} flops, "
                 f"{len(stray)} synchronous LSR nets outside {args.reset_nets}")
    lines.append("")
    lines.append(f"{'flops':>7}  {'clock':<24} {'mode':<12} {'mux':<8} LSR net")
    for (clock, lsr, srmode, clkmux, lsrmux), cells in rows:
        mux = ("" if clkmux == "CLK" else "clk " + clkmux) + ("" if lsrmux == "LSR" else " lsr " + lsrmux)
        lines.append(f"{len(cells):7d}  {label(clock, names):<24} {srmode if lsr is not None else '-':<12} "
                     f"{mux or '-':<8} {label(lsr, names)}")
    lines.append("")

    if len(groups) > args.max_groups:
        errors.append(f"{len(groups)} groups, more than {args.max_groups}")
    if len(small) > args.max_small_groups:
        errors.append(f"{len(small)} groups of fewer than {args.small} flops, more than {args.max_small_groups}")
    for lsr, count in sorted(stray.items(), key=lambda item: -item[1]):
        errors.append(f"synchronous LSR {label(lsr, names)} ({count} flops) is not a reset net")

    for error in errors:
        lines.append(f"control_sets: error: {error}")
    if errors:
        lines.append(f"control_sets: FAILED, {len(errors)} errors")
    else:
        lines.append(f"control_sets: passed, {len(groups)} groups of which {len(small)} small")
    report = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(report)

    # print the summary and the errors, not the whole table
    for line in lines[:2]:
        print(line)
    for error in errors[:20]:
        print(f"control_sets: error: {error}")
    if len(errors) > 20:
        print(f"control_sets: {len(errors) - 20} more errors in {args.out or 'the report'}")
    print(lines[-1])
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
