#!/usr/bin/env python3
# Clock crossing bound check on a routed nextpnr report

import argparse
import json
import re
import sys

# Clock nets of the design, by domain
DOMAINS = [
    ("core", r"(^|[.$])core(_clk)?$"),
    ("ctrl", r"(^|[.$])ctrl(_clk)?$"),
    ("rgmii_tx", r"(^|[.$])rgmii_tx(_clk)?$"),
    ("rgmii_rx", r"(^|[.$])rgmii_(rxc|rx_clk)(\$TRELLIS_IO_IN)?$"),
    ("cd_rx", r"(^|[.$])cd_rx_clk(\$TRELLIS_IO_IN)?$"),
    ("sclk_l", r"(^|[.$])sclk_l$"),
    ("sclk_r", r"(^|[.$])sclk_r$"),
    ("eclk_l", r"(^|[.$])eclk_l(\$eclk\d+_\d+)?$"),
    ("eclk_r", r"(^|[.$])eclk_r(\$eclk\d+_\d+)?$"),
    ("torus_ref_l", r"(^|[.$])torus_ref_l(\$TRELLIS_IO_IN)?$"),
    ("torus_ref_r", r"(^|[.$])torus_ref_r(\$TRELLIS_IO_IN)?$"),
]

# Bound on the routed delay into the first capturing flop of every crossing
# between two domains, in ns. Each is the tightest bound of the crossings
# between that pair in the clock and reset plan. A crossing FIFO carries its
# read pointer back to the write side, so both directions are listed. None
# marks a pair whose crossings are all two-flop synchronizers, and each of its
# endpoints must then be the first flop of one. The asynchronous assertion of
# a reset into a reset synchronizer needs no bound and is recognized from the
# netlist, so a pair that carries only reset requests has no entry.
BOUNDS = {
    ("cd_rx", "core"): 10.0,
    ("core", "cd_rx"): 10.0,
    ("core", "sclk_l"): 6.67,
    ("core", "sclk_r"): 6.67,
    ("sclk_l", "core"): 6.67,
    ("sclk_r", "core"): 6.67,
    ("core", "ctrl"): 20.0,
    ("ctrl", "core"): 10.0,
    ("torus_ref_l", "ctrl"): 20.0,
    ("torus_ref_r", "ctrl"): 20.0,
    ("rgmii_rx", "ctrl"): 8.0,
    ("ctrl", "rgmii_rx"): 8.0,
    ("ctrl", "rgmii_tx"): 8.0,
    ("core", "rgmii_tx"): 8.0,
    ("rgmii_tx", "core"): 8.0,
    ("rgmii_tx", "ctrl"): None,
    ("ctrl", "sclk_l"): None,
    ("ctrl", "sclk_r"): None,
}

# Register cells and the ports that carry their clock
CLOCK_PORTS = {
    "TRELLIS_FF": ("CLK",),
    "DP16KD": ("CLKA", "CLKB"),
    "MULT18X18D": ("CLK0", "CLK1", "CLK2", "CLK3"),
    "ALU54B": ("CLK0", "CLK1", "CLK2", "CLK3"),
    "IOLOGIC": ("CLK",),
    "SIOLOGIC": ("CLK",),
    "TRELLIS_RAMW": ("WCK",),
}


def domain_of(clock):
    name = re.sub(r"^(posedge|negedge) ", "", clock)
    name = name.replace("$glbnet$", "")
    for domain, pattern in DOMAINS:
        if re.search(pattern, name):
            return domain
    return None


class Netlist:
    """Drivers, clocks and reset synchronizer stages of a routed netlist."""

    def __init__(self, path):
        netlist = json.load(open(path))
        tops = [module for module in netlist["modules"].values() if module.get("attributes", {}).get("top")]
        if len(tops) != 1:
            raise ValueError("no single top module")
        self.cells = tops[0]["cells"]
        self.net_name = {}
        for name, net in tops[0]["netnames"].items():
            for bit in net["bits"]:
                if isinstance(bit, int) and (bit not in self.net_name or name.startswith("$glbnet$")):
                    self.net_name[bit] = name
        self.driver = {}
        self.users = {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                direction = cell.get("port_directions", {}).get(port)
                for bit in bits:
                    if direction == "output":
                        self.driver[bit] = (name, port)
                    elif direction == "input":
                        self.users.setdefault(bit, []).append((name, port))
        self.launch_cache = {}
        self.stage_cache = {}

    def bit(self, cell, port):
        bits = self.cells[cell]["connections"].get(port, [])
        return bits[0] if bits and isinstance(bits[0], int) else None

    def clock_domains(self, cell):
        kind = self.cells[cell]["type"]
        ports = CLOCK_PORTS.get(kind, ())
        if kind == "TRELLIS_COMB":
            ports = ("WCK",)
        domains = set()
        for port in ports:
            bit = self.bit(cell, port)
            if bit is not None:
                domains.add(domain_of(self.net_name.get(bit, "")) or f"unknown clock {self.net_name.get(bit, bit)}")
        return domains

    def sources(self, bit):
        """Launch clocks of the cell driving a bit, and the bits that its logic passes on."""
        if bit not in self.driver:
            return set(), []
        cell, port = self.driver[bit]
        kind = self.cells[cell]["type"]
        clocks = self.clock_domains(cell)
        if kind == "TRELLIS_IO":
            return {"pin"}, []
        if kind == "DP16KD" and port.startswith(("DOA", "DOB")):
            # At 36 bits the block RAM is pseudo dual port, and both output halves belong to the read port B
            widths = [self.cells[cell]["parameters"].get(name, "18") for name in ("DATA_WIDTH_A", "DATA_WIDTH_B")]
            wide = any(int(width, 2 if set(width) <= {"0", "1"} else 10) == 36 for width in widths)
            clock = self.bit(cell, "CLKA" if port.startswith("DOA") and not wide else "CLKB")
            return {domain_of(self.net_name.get(clock, "")) or f"unknown clock {clock}"}, []
        if clocks and kind != "TRELLIS_COMB":
            return clocks, []

        # Logic, or a distributed RAM read, whose memory belongs to its write clock
        inputs = []
        for other, bits in self.cells[cell]["connections"].items():
            if self.cells[cell].get("port_directions", {}).get(other) == "input" and other != "WCK":
                inputs += [source for source in bits if isinstance(source, int)]
        return clocks, inputs

    def launch_domains(self, bit):
        """Clock domains of the registers whose outputs reach this bit through logic."""
        stack, visiting = [(bit, False)], set()
        while stack:
            node, expanded = stack.pop()
            if node in self.launch_cache:
                continue
            clocks, inputs = self.sources(node)
            if expanded:
                result = set(clocks)
                for source in inputs:
                    result |= self.launch_cache.get(source, set())
                self.launch_cache[node] = result
                visiting.discard(node)
            elif node not in visiting:
                visiting.add(node)
                stack.append((node, True))
                stack += [(source, False) for source in inputs
                          if source not in self.launch_cache and source not in visiting]
        return self.launch_cache[bit]

    def is_constant(self, bit):
        if bit not in self.driver:
            return True
        cell, _ = self.driver[bit]
        entry = self.cells[cell]
        inputs = [bits for port, bits in entry["connections"].items()
                  if entry.get("port_directions", {}).get(port) == "input" and bits]
        return entry["type"] == "TRELLIS_COMB" and not inputs

    def is_reset_stage(self, cell, depth=0):
        """A flop with an asynchronous set or reset fed by a constant or by an earlier stage of its own chain."""
        if cell in self.stage_cache:
            return self.stage_cache[cell]
        entry = self.cells[cell]
        result = False
        if entry["type"] == "TRELLIS_FF" and entry["parameters"].get("SRMODE", "").strip() == "ASYNC" and depth < 8:
            data = self.bit(cell, "M")
            if data is None:
                data = self.bit(cell, "DI")
            if data is None or self.is_constant(data):
                result = True
            elif data in self.driver:
                source, port = self.driver[data]
                same_chain = (port == "Q" and self.cells[source]["type"] == "TRELLIS_FF"
                              and self.bit(source, "LSR") == self.bit(cell, "LSR")
                              and self.bit(source, "CLK") == self.bit(cell, "CLK"))
                result = same_chain and self.is_reset_stage(source, depth + 1)
        self.stage_cache[cell] = result
        return result

    def is_sync_stage(self, cell, port):
        """The data input of a flop whose output feeds only the data inputs of flops on its own clock."""
        entry = self.cells[cell]
        if entry["type"] != "TRELLIS_FF" or port not in ("M", "DI"):
            return False
        users = self.users.get(self.bit(cell, "Q"), [])
        return bool(users) and all(self.cells[user]["type"] == "TRELLIS_FF" and user_port in ("M", "DI")
                                   and self.bit(user, "CLK") == self.bit(cell, "CLK") for user, user_port in users)

    def is_async_reset_pin(self, cell, port):
        entry = self.cells[cell]
        return (port == "LSR" and entry["type"] == "TRELLIS_FF"
                and entry["parameters"].get("SRMODE", "").strip() == "ASYNC")


def check_detailed(report, netlist):
    """Check every crossing endpoint of the detailed net timings."""
    endpoints = {}
    for net in report["detailed_net_timings"]:
        for endpoint in net["endpoints"]:
            key = (endpoint["cell"], endpoint["port"], endpoint["event"])
            endpoints[key] = max(endpoints.get(key, 0.0), endpoint["delay"][1])

    pairs = {}
    errors = []
    for (cell, port, event), delay in sorted(endpoints.items()):
        if "<async>" in event:
            continue
        capture = domain_of(event)
        if capture is None:
            errors.append(f"unknown clock '{event}' at {cell}.{port}")
            continue
        if cell not in netlist.cells:
            errors.append(f"endpoint {cell}.{port} is not in the netlist")
            continue
        bit = netlist.bit(cell, port)
        launches = netlist.launch_domains(bit) if bit is not None else set()
        foreign = {domain for domain in launches if domain not in (capture, "pin")}
        if not foreign:
            continue
        # A distributed RAM read mixes its write clock with the read address, and
        # nextpnr does not say which delay belongs to which, so the longer is taken.
        if netlist.is_async_reset_pin(cell, port):
            kind = "reset" if netlist.is_reset_stage(cell) else "bad reset"
        else:
            kind = "data"
        for launch in sorted(foreign):
            entry = pairs.setdefault((launch, capture), {"data": [], "reset": [], "bad reset": []})
            entry[kind].append((delay, f"{cell}.{port}"))

    checked = 0
    for (launch, capture), entry in sorted(pairs.items()):
        resets = entry["reset"]
        if resets:
            worst = max(resets)
            print(f"crossing_check: ok {launch} -> {capture} {len(resets)} reset assertions into "
                  f"synchronizers, worst {worst[0]:.2f} ns at {worst[1]}, no bound")
        for delay, where in entry["bad reset"]:
            errors.append(f"{launch} -> {capture} asynchronous reset into {where} ({delay:.2f} ns), "
                          f"which is not a reset synchronizer")
        paths = entry["data"]
        if not paths:
            continue
        checked += 1
        worst = max(paths)
        if (launch, capture) not in BOUNDS:
            errors.append(f"{launch} -> {capture} ({worst[0]:.2f} ns) is not a listed crossing, at {worst[1]}")
            continue
        bound = BOUNDS[(launch, capture)]
        if bound is None:
            loose = [path for path in paths if not netlist.is_sync_stage(*path[1].rsplit(".", 1))]
            for delay, where in loose:
                errors.append(f"{launch} -> {capture} has no bound, and {where} ({delay:.2f} ns) is not the "
                              f"first flop of a synchronizer")
            if not loose:
                print(f"crossing_check: ok {launch} -> {capture} {len(paths)} endpoints, each the first flop "
                      f"of a synchronizer, no bound")
            continue
        over = [path for path in paths if path[0] > bound]
        if over:
            errors.append(f"{launch} -> {capture} {len(over)} of {len(paths)} endpoints exceed {bound:.2f} ns, "
                          f"worst {worst[0]:.2f} ns at {worst[1]}")
        else:
            print(f"crossing_check: ok {launch} -> {capture} {len(paths)} endpoints, worst {worst[0]:.2f} ns "
                  f"within {bound:.2f} ns, at {worst[1]}")
    return checked, errors


def check_worst_paths(report, netlist):
    """Check the worst path of each pair, when the report has no detailed net timings."""
    errors = []
    checked = 0
    for path in report["critical_paths"]:
        source, target = path["from"], path["to"]
        if "<async>" in (source, target):
            continue
        launch, capture = domain_of(source), domain_of(target)
        if launch is None or capture is None:
            errors.append(f"unknown clock in '{source}' -> '{target}'")
            continue
        if launch == capture:
            continue
        delay = sum(step["delay"] for step in path["path"])
        checked += 1
        end = path["path"][-1]["to"]
        if end["port"] == "LSR":
            # A reset assertion hides the data paths of the pair behind it
            errors.append(f"{launch} -> {capture} worst path ({delay:.2f} ns) ends at the reset of "
                          f"{end['cell']}, so its data paths are not in the report")
            continue
        if (launch, capture) not in BOUNDS:
            errors.append(f"{launch} -> {capture} ({delay:.2f} ns) is not a listed crossing")
            continue
        bound = BOUNDS[(launch, capture)]
        if bound is None:
            errors.append(f"{launch} -> {capture} ({delay:.2f} ns) is not a listed crossing with a bound, "
                          f"and only the netlist can show that it ends in a synchronizer")
            continue
        if delay > bound:
            errors.append(f"{launch} -> {capture} worst path {delay:.2f} ns exceeds {bound:.2f} ns")
        else:
            print(f"crossing_check: ok {launch} -> {capture} worst path {delay:.2f} ns within {bound:.2f} ns")
    return checked, errors


def main():
    parser = argparse.ArgumentParser(description="check routed clock crossings against their bounds")
    parser.add_argument("report", help="nextpnr --report JSON of a routed design")
    parser.add_argument("netlist", nargs="?", help="nextpnr --write JSON of the same run")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
        if not report["critical_paths"]:
            raise ValueError("the report has no paths")
        netlist = Netlist(args.netlist) if args.netlist else None
    except (OSError, ValueError, KeyError) as error:
        print(f"crossing_check: FAILED: cannot read the reports: {error}", file=sys.stderr)
        return 1

    # Every endpoint needs the detailed report and the netlist, or else only the worst paths are seen
    if "detailed_net_timings" in report and netlist is not None:
        print(f"crossing_check: every crossing endpoint of {args.report}")
        checked, errors = check_detailed(report, netlist)
    else:
        print(f"crossing_check: worst path of each pair in {args.report} (no detailed net timings or netlist)")
        checked, errors = check_worst_paths(report, netlist)

    for error in errors:
        print(f"crossing_check: error: {error}")
    if errors:
        print(f"crossing_check: FAILED, {len(errors)} errors, {checked} domain pairs with data crossings",
              file=sys.stderr)
        return 1
    if not checked:
        print("crossing_check: FAILED, no data crossing found", file=sys.stderr)
        return 1
    print(f"crossing_check: passed, {checked} domain pairs with data crossings")
    return 0


if __name__ == "__main__":
    sys.exit(main())
