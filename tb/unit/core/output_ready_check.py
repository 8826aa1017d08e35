#!/usr/bin/env python3
# Output port pop flops

import json
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: output_ready_check.py NETLIST.json TOP")
        return 1
    path, top = sys.argv[1], sys.argv[2]
    print(f"output-ready: reading {path}")
    with open(path) as handle:
        netlist = json.load(handle)
    module = netlist["modules"].get(top)
    if module is None:
        print(f"output-ready: ERROR: no module {top} in the netlist")
        return 1
    port = module["ports"].get("face_ready")
    if port is None or port["direction"] != "output" or not port["bits"]:
        print("output-ready: ERROR: no face_ready output")
        return 1

    # map every net bit to the cell pin that drives it and the pins it feeds
    drivers = {}
    loads = {}
    for name, cell in module["cells"].items():
        for pin, bits in cell["connections"].items():
            direction = cell.get("port_directions", {}).get(pin)
            for bit in bits:
                if direction == "output":
                    drivers[bit] = (name, cell["type"], pin)
                else:
                    loads.setdefault(bit, []).append((name, cell["type"], pin))

    # require a flop output on every bit
    errors = 0
    for index, bit in enumerate(port["bits"]):
        driver = drivers.get(bit)
        if driver is None:
            print(f"output-ready: ERROR: face_ready[{index}] has no driver (net {bit})")
            errors += 1
        elif driver[1] != "TRELLIS_FF" or driver[2] != "Q":
            print(f"output-ready: ERROR: face_ready[{index}] driven by {driver[1]} "
                  f"{driver[0]} pin {driver[2]}, not a flop")
            errors += 1
        else:
            print(f"output-ready: face_ready[{index}] from flop {driver[0]}")

        # a load inside the port could be shared with a read slice's logic
        for load in loads.get(bit, []):
            print(f"output-ready: ERROR: face_ready[{index}] also feeds {load[1]} "
                  f"{load[0]} pin {load[2]} inside the port")
            errors += 1
    if errors:
        print(f"output-ready: FAILED, {errors} errors on {len(port['bits'])} bits")
        return 1
    print(f"output-ready: passed, {len(port['bits'])} bits from flops with no load in the port")
    return 0


if __name__ == "__main__":
    sys.exit(main())
