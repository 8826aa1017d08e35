#!/usr/bin/env python3
# Interface budget check on a routed excerpt and broken copies of it

import json
import os
import re
import subprocess
import sys

DATABASE_CELLS = "/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json"


def run(work, name, sdf, netlist, cells):
    log = os.path.join(work, f"{name}.log")
    command = [sys.executable, "scripts/io_budget.py", "--sdf", sdf, "--netlist", netlist, "--cells", cells,
               "--label", name, "--out", os.path.join(work, f"{name}.md")]
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    with open(log) as handle:
        return status, handle.read()


def main():
    case, work = sys.argv[1], sys.argv[2]
    os.makedirs(work, exist_ok=True)
    sdf = os.path.join(case, "routed.sdf")
    netlist = os.path.join(case, "netlist.json")
    failures = 0

    # run the excerpt as it is
    status, log = run(work, "good", sdf, netlist, DATABASE_CELLS)
    print(f"io-budget-check: excerpt exits {status}")
    for line in log.splitlines():
        if line.startswith("io_budget: smallest") or line.startswith("io_budget: passed"):
            print(f"  {line}")
    if status != 0 or "io_budget: passed" not in log:
        print(log[-2000:])
        print("io-budget-check: the excerpt did not pass")
        failures += 1

    # write the broken copies
    with open(sdf) as handle:
        sdf_text = handle.read()
    with open(netlist) as handle:
        design = json.load(handle)
    with open(DATABASE_CELLS) as handle:
        database = json.load(handle)

    broken = {}
    clock_line = re.compile(r".*gbuf\\\$rgmii_rxc\\\$TRELLIS_IO_IN/CLKO rgmii_rxd\\\[0\\\]\\\$tr_io\\\$IOL/CLK .*\n")
    without_clock, count = clock_line.subn("", sdf_text)
    if count != 1:
        print(f"io-budget-check: the excerpt has {count} lines of the rgmii_rxc clock into rgmii_rxd[0]")
        return 1
    broken["sdf_clock_net"] = ("sdf", without_clock,
                               r"no routed delay into rgmii_rxd\[0\]\$tr_io\$IOL/CLK")
    broken["sdf_unparsed"] = ("sdf", sdf_text.replace("(ABSOLUTE\n", "(ABSOLUTE\n        (INTERCONNECT cut\n", 1),
                              r"unparsed line: \(INTERCONNECT cut")
    cells = dict(database)
    del cells["IOLOGIC:MODE=IDDRX1F"]
    broken["database_mode"] = ("cells", json.dumps(cells), r"no cell IOLOGIC:MODE=IDDRX1F")
    cells = dict(database)
    del cells["PIO:IOTYPE=LVDS"]
    broken["database_lvds"] = ("cells", json.dumps(cells), r"no cell PIO:IOTYPE=LVDS")
    no_delay = json.loads(json.dumps(design))
    no_delay_cells = next(iter(no_delay["modules"].values()))["cells"]
    for name, cell in no_delay_cells.items():
        if name.startswith("rgmii_r") and name.endswith("$IOL"):
            cell["parameters"]["DELAY.DEL_VALUE"] = "0000000"
    broken["netlist_no_delay"] = ("netlist", json.dumps(no_delay),
                                  r"negative margin: RGMII receive.*hold margin")
    no_port = json.loads(json.dumps(design))
    del next(iter(no_port["modules"].values()))["cells"]["cd_rx_data[7]$tr_io"]
    broken["netlist_port"] = ("netlist", json.dumps(no_port), r"no I/O cell for port cd_rx_data\[7\]")

    # each broken copy must fail for its own reason
    for name, (kind, text, expected) in broken.items():
        path = os.path.join(work, f"{name}.{'sdf' if kind == 'sdf' else 'json'}")
        with open(path, "w") as handle:
            handle.write(text)
        arguments = {"sdf": sdf, "netlist": netlist, "cells": DATABASE_CELLS}
        arguments[kind] = path
        status, log = run(work, name, arguments["sdf"], arguments["netlist"], arguments["cells"])
        reason = [line for line in log.splitlines() if re.search(expected, line)]
        if status != 0 and reason:
            print(f"io-budget-check: {name} refused: {reason[0]}")
        else:
            print(f"io-budget-check: {name} NOT refused for its reason (exit {status})")
            failures += 1

    if failures:
        print("io-budget-check: FAILED")
        return 1
    print("io-budget-check: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
