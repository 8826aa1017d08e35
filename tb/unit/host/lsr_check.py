#!/usr/bin/env python3
# Decoded LSR check of a synthesized netlist

import argparse
import json
import sys

LOGIC = {"LUT4", "PFUMX", "L6MUX21", "CCU2C"}


def fail(message):
    print(f"lsr_check: error: {message}")
    print("lsr_check: FAILED")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Fail on flops of the given clocks whose LSR is decoded "
                                                 "from flops other than reset synchronizers")
    parser.add_argument("netlist", help="JSON netlist written by synth_ecp5")
    parser.add_argument("clocks", nargs="+", help="clock ports of the top module")
    args = parser.parse_args()

    # Read the top module
    try:
        with open(args.netlist) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.netlist}: {error}")
    tops = [module for module in design.get("modules", {}).values() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        fail(f"{args.netlist} has {len(tops)} top modules")
    top = tops[0]
    cells = top["cells"]
    print(f"lsr_check: {args.netlist}, {len(cells)} cells")

    # Find the clock bits
    clock_bits = {}
    for clock in args.clocks:
        port = top["ports"].get(clock)
        if port is None or len(port["bits"]) != 1:
            fail(f"the top module has no one-bit port {clock}")
        clock_bits[port["bits"][0]] = clock

    # Name each bit and find its driver
    async_reg_bits = set()
    names = {}
    for name, net in top["netnames"].items():
        for bit in net["bits"]:
            if not name.startswith("$") or bit not in names:
                names[bit] = name
            if net.get("attributes", {}).get("async_reg") in ("true", "1", 1, True):
                async_reg_bits.add(bit)
    drivers = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    drivers[bit] = name

    # A reset source is a top-level input or a flop of a reset synchronizer,
    # which has the async_reg attribute and an asynchronous set.
    def is_reset_flop(name):
        cell = cells[name]
        parameters = cell.get("parameters", {})
        return (cell["connections"]["Q"][0] in async_reg_bits
                and str(parameters.get("SRMODE", "")).strip() == "ASYNC"
                and str(parameters.get("REGSET", "")).strip() == "SET")

    def flop_sources(bit):
        found = set()
        stack, seen = [bit], set()
        while stack:
            current = stack.pop()
            if isinstance(current, str) or current in seen:
                continue
            seen.add(current)
            driver = drivers.get(current)
            if driver is None:
                continue
            cell = cells[driver]
            if cell["type"] in LOGIC:
                for port, bits in cell["connections"].items():
                    if cell["port_directions"].get(port) == "input":
                        stack.extend(bits)
            elif cell["type"] == "TRELLIS_FF":
                if not is_reset_flop(driver):
                    found.add(driver)
            else:
                found.add(driver)
        return found

    # Check every flop of the given clocks
    checked = 0
    offenders = {}
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_FF":
            continue
        clock = cell["connections"].get("CLK", [None])[0]
        if clock not in clock_bits:
            continue
        checked += 1
        lsr = cell["connections"].get("LSR", [])
        if not lsr or isinstance(lsr[0], str):
            continue
        sources = flop_sources(lsr[0])
        if sources:
            entry = offenders.setdefault(lsr[0], {"clock": clock_bits[clock], "flops": [], "sources": sources})
            entry["flops"].append(name)
    if checked == 0:
        fail(f"no flop is clocked by {', '.join(args.clocks)}")
    print(f"lsr_check: {checked} flops on {', '.join(args.clocks)}")

    # Report
    total = 0
    for bit, entry in sorted(offenders.items(), key=lambda item: names.get(item[0], "")):
        flops = sorted(entry["flops"])
        sources = sorted(entry["sources"])
        own = " (its own output among them)" if set(flops) & set(sources) else ""
        total += len(flops)
        print(f"lsr_check: {entry['clock']}: LSR {names.get(bit, bit)} of {len(flops)} flops ({flops[0]}"
              f"{', ...' if len(flops) > 1 else ''}) is decoded from {len(sources)} flops ({sources[0]}"
              f"{', ...' if len(sources) > 1 else ''}){own}")
    if total:
        print(f"lsr_check: FAILED, {total} flops have a decoded LSR")
        sys.exit(1)
    print("lsr_check: passed, every LSR comes from a reset")


if __name__ == "__main__":
    main()
