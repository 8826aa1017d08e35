#!/usr/bin/env python3
# External interface timing budgets

import argparse
import json
import os
import re
import sys

DATABASE = "/usr/local/share/trellis/database/ECP5"


class BudgetError(Exception):
    pass


def say(message):
    print(f"io_budget: {message}", flush=True)


# Figures that neither the timing database nor the routed run gives. Each is
# (value or (low, high) in ns, owner, reason), and every row that uses one
# is marked with its owner in the budget.
ASSUMED = {
    "primary_insertion": ((0.5, 1.5), "device",
                          "primary clock network from the DCCA to an I/O register, which nextpnr "
                          "counts as zero; 1.0 ns is inferred from the 59 taps of the factory "
                          "zero-hold input delay, less the IREG hold time and the routed pad delays, "
                          "and 0.5 ns either side is allowed"),
    "primary_skew_bank": (0.1, "device", "primary clock skew between I/O registers of one bank"),
    "primary_skew_banks": (0.3, "device", "primary clock skew between I/O registers of banks 0, 1 and 4"),
    "tap_step": (0.025, "device", "input delay step a tap, the value of the DELAYF and DELAYG models"),
    "pll_duty": (0.1, "device", "duty cycle error of a PLL output at 100 MHz, each way"),
    "pll_jitter": (0.1, "device", "peak-to-peak jitter of one link PLL's edge clock"),
    "eclk_skew": (0.05, "device", "edge clock skew across a link bank, which nextpnr counts as zero"),
    "eclk_insertion": ((0.1, 0.5), "device", "edge clock tree from the ECLKSYNCB to an I/O logic cell, "
                                             "which nextpnr counts as zero"),
    "eclk_skew_drift": (0.02, "device", "change of that skew between pairs after training"),
    "clkdivf": ((0.2, 0.6), "device", "CLKDIVF clock to output"),
    "lvds_tx_jitter": (0.1, "device", "duty cycle error and jitter of an LVDS output at 600 Mb/s"),
    "rgmii_valid": (1.2, "PHY", "RGMII 2.0 with internal delay, data valid before and after RXC at the PHY pins"),
    "rgmii_skew": (0.5, "PHY", "RGMII 2.0 with internal delay, TXC to TXD skew the PHY accepts, each way"),
    "rgmii_board": (0.1, "board", "RGMII trace skew between clock and data, layout rule"),
    "cd_valid": (4.5, "compute device", "data valid before and after each rising cd_rx_clk edge at its pins, "
                                        "data launched on the falling edge with 0.5 ns skew"),
    "cd_setup": (1.0, "compute device", "setup time of its inputs at its pins"),
    "cd_hold": (1.0, "compute device", "hold time of its inputs at its pins"),
    "cd_board": (0.2, "board", "compute bus trace skew between clock and data, layout rule"),
    "cable_isi": (0.25, "cable", "intersymbol interference and crosstalk, peak to peak"),
    "cable_drift": (0.03, "cable", "drift of one pair against the clock pair after training"),
    "drift_rate": (10.0, "cable", "phase drift between the nodes' edge clocks in ps/us"),
}


def assumed(key):
    return ASSUMED[key][0]


def span(value):
    return value if isinstance(value, tuple) else (value, value)


# Timing database

def load_cells(path):
    say(f"reading device timing from {path}")
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise BudgetError(f"cannot read the timing database {path}: {error}")


def cell_entries(cells, cell):
    if cell not in cells:
        raise BudgetError(f"the timing database has no cell {cell}")
    return cells[cell]


def setup_hold(cells, cell, pin, clock):
    for entry in cell_entries(cells, cell):
        if entry.get("type") == "SetupHold" and entry.get("pin") == pin and entry.get("clock") == ["posedge", clock]:
            return max(entry["setup"]) / 1000.0, max(entry["hold"]) / 1000.0
    raise BudgetError(f"the timing database has no setup and hold of {cell} {pin} to {clock}")


def io_path(cells, cell, source, target):
    for entry in cell_entries(cells, cell):
        if entry.get("type") == "IOPath" and entry.get("from_pin") == source and entry.get("to_pin") == target:
            values = entry["rising"] + entry["falling"]
            return min(values) / 1000.0, max(values) / 1000.0
    raise BudgetError(f"the timing database has no delay of {cell} {source} to {target}")


# Routed delays

TRIPLE = r"\((-?\d+(?:\.\d+)?):(-?\d+(?:\.\d+)?):(-?\d+(?:\.\d+)?)\)"
SDF_LINES = [
    ("interconnect", re.compile(r"\(INTERCONNECT (\S+) (\S+) " + TRIPLE + r" " + TRIPLE + r"\)$")),
    ("iopath", re.compile(r"\(IOPATH (\S+) (\S+) " + TRIPLE + r" " + TRIPLE + r"\)$")),
    ("check", re.compile(r"\((SETUPHOLD|SETUP|HOLD|WIDTH) \((?:posedge|negedge) \S+\)( \((?:posedge|negedge) \S+\))?"
                         r"( " + TRIPLE + r")+\)$")),
    ("celltype", re.compile(r'\(CELLTYPE "([^"]*)"\)$')),
    ("instance", re.compile(r"\(INSTANCE ?(\S*)\)$")),
    ("timescale", re.compile(r"\(TIMESCALE (\S+)\)$")),
    ("header", re.compile(r'\((SDFVERSION|DESIGN|VENDOR|PROGRAM) "[^"]*"\)$|\(DIVIDER /\)$')),
    ("open", re.compile(r"\((DELAYFILE|CELL|DELAY|ABSOLUTE|TIMINGCHECK)$")),
    ("close", re.compile(r"\)+$")),
]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(reference):
    match = re.match(r"(.*[^\\])/([^/]+)$", reference)
    if not match:
        raise BudgetError(f"cannot split {reference} into instance and pin")
    return unescape(match.group(1)), match.group(2)


def keep_net(instance):
    return "$tr_io" in instance or instance.startswith("$gbuf$") or instance.endswith("$buffer")


def load_sdf(path):
    say(f"reading routed delays from {path}")
    drivers = {}
    cell_paths = {}
    buffers = set()
    celltype = instance = None
    timescale = None
    try:
        handle = open(path)
    except OSError as error:
        raise BudgetError(f"cannot read the SDF {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            for kind, pattern in SDF_LINES:
                match = pattern.match(text)
                if match:
                    break
            else:
                raise BudgetError(f"{path}:{number}: unparsed line: {text[:120]}")
            if kind == "timescale":
                timescale = match.group(1)
                if timescale != "1ps":
                    raise BudgetError(f"{path}:{number}: timescale {timescale}, expected 1ps")
            elif kind == "celltype":
                celltype = match.group(1)
            elif kind == "instance":
                instance = unescape(match.group(1))
                if celltype == "TRELLIS_ECLKBUF":
                    buffers.add(instance)
            elif kind == "interconnect":
                source = split_pin(match.group(1))
                target = split_pin(match.group(2))
                if keep_net(source[0]) or keep_net(target[0]):
                    delays = [float(value) / 1000.0 for value in match.groups()[2:]]
                    drivers[target] = (source, min(delays), max(delays))
            elif kind == "iopath" and celltype in ("DCCA", "TRELLIS_ECLKBUF", "ECLKSYNCB", "CLKDIVF"):
                delays = [float(value) / 1000.0 for value in match.groups()[2:]]
                cell_paths[(instance, match.group(1), match.group(2))] = (min(delays), max(delays))
    if timescale is None:
        raise BudgetError(f"{path}: no TIMESCALE line")
    say(f"kept {len(drivers)} routed I/O and clock arcs")
    return drivers, cell_paths, buffers


def load_netlist(path):
    say(f"reading the routed netlist {path}")
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        raise BudgetError(f"cannot read the routed netlist {path}: {error}")
    modules = design.get("modules", {})
    if len(modules) != 1:
        raise BudgetError(f"{path}: expected one module, found {len(modules)}")
    return next(iter(modules.values()))["cells"]


def load_banks(device):
    path = f"{DATABASE}/{device}/iodb.json"
    try:
        with open(path) as handle:
            metadata = json.load(handle)["pio_metadata"]
    except (OSError, ValueError, KeyError) as error:
        raise BudgetError(f"cannot read the package database {path}: {error}")
    return {(entry["col"], entry["row"], entry["pio"]): entry["bank"] for entry in metadata}


# One port's I/O cell and routed arcs

class Pin:
    def __init__(self, design, port):
        self.port = port
        self.pad_name = f"{port}$tr_io"
        self.logic_name = f"{port}$tr_io$IOL"
        cells = design.cells
        if self.pad_name not in cells:
            raise BudgetError(f"the routed netlist has no I/O cell for port {port}")
        pad = cells[self.pad_name]
        self.io_type = pad.get("attributes", {}).get("IO_TYPE")
        if not self.io_type:
            raise BudgetError(f"port {port} has no IO_TYPE in the routed netlist")
        self.direction = pad.get("parameters", {}).get("DIR")
        bel = pad.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/PIO([A-D])$", bel)
        if not match:
            raise BudgetError(f"port {port} is not placed on a PIO ({bel or 'no NEXTPNR_BEL'})")
        site = (int(match.group(1)), int(match.group(2)), match.group(3))
        if site not in design.banks:
            raise BudgetError(f"port {port} sits on {bel}, which the package database does not list")
        self.bank = design.banks[site]
        self.logic = cells.get(self.logic_name)
        self.taps = 0
        self.mode = None
        if self.logic is not None:
            self.mode = self.logic_mode()
            value = self.logic.get("parameters", {}).get("DELAY.DEL_VALUE", "0")
            self.taps = int(value, 2) if set(value.strip()) <= {"0", "1"} else int(value)

    def logic_mode(self):
        parameters = self.logic.get("parameters", {})
        mode = parameters.get("MODE")
        if mode == "IDDRX1_ODDRX1":
            return "IDDRX1F" if self.direction == "INPUT" else "ODDRX1F"
        if mode == "IREG_OREG":
            return "IREG" if self.direction == "INPUT" else "OREG"
        if mode == "IDDRXN" and parameters.get("IDDRXN.MODE") == "IDDRX2":
            return "IDDRX2F"
        if mode == "ODDRXN" and parameters.get("ODDRXN.MODE") == "ODDRX2":
            return "ODDRX2F"
        raise BudgetError(f"port {self.port} has I/O logic mode {mode}, which no budget covers")

    def expect(self, mode):
        if self.mode != mode:
            raise BudgetError(f"port {self.port} is captured or launched by {self.mode or 'no I/O logic'}, "
                              f"the budget expects {mode}")


class Design:
    def __init__(self, cells_path, sdf_path, netlist_path, device):
        self.cells = load_netlist(netlist_path)
        self.banks = load_banks(device)
        self.database = load_cells(cells_path)
        self.drivers, self.cell_paths, self.edge_buffers = load_sdf(sdf_path)
        self.used = set()

    def arc(self, instance, pin):
        key = (instance, pin)
        if key not in self.drivers:
            raise BudgetError(f"the SDF has no routed delay into {instance}/{pin}")
        self.used.add(key)
        return self.drivers[key]

    def pin(self, port):
        return Pin(self, port)

    def clock_tree(self, instance, pin):
        """Follow a clock back from an I/O logic pin through its buffers, summing the routed delays."""
        low = high = 0.0
        hops = []
        while True:
            (source, source_pin), arc_low, arc_high = self.arc(instance, pin)
            low += arc_low
            high += arc_high
            hops.append(f"{source}/{source_pin}")
            buffer_input = {"CLKO": "CLKI", "ECLKO": "ECLKI"}.get(source_pin)
            if buffer_input and (source.startswith("$gbuf$") or source.endswith("$buffer")):
                path = self.cell_paths.get((source, buffer_input, source_pin))
                # nextpnr writes the edge clock buffer without a delay arc, and
                # the edge clock insertion is an assumed figure instead.
                if path is None and source in self.edge_buffers:
                    path = (0.0, 0.0)
                if path is None:
                    raise BudgetError(f"the SDF has no delay through clock buffer {source}")
                low += path[0]
                high += path[1]
                instance, pin = source, buffer_input
                continue
            return source, source_pin, low, high, hops

    def pad_in(self, pin):
        (source, source_pin), low, high = self.arc(pin.logic_name, "PADDI")
        if (source, source_pin) != (pin.pad_name, "O"):
            raise BudgetError(f"{pin.logic_name}/PADDI is driven by {source}/{source_pin}, not its pad")
        if pin.taps:
            (source, source_pin), delay_low, delay_high = self.arc(pin.logic_name, "DI")
            if (source, source_pin) != (pin.logic_name, "INDD"):
                raise BudgetError(f"{pin.logic_name}/DI is not driven through its input delay")
            low += delay_low
            high += delay_high
        return low, high

    def pad_out(self, pin):
        (source, source_pin), low, high = self.arc(pin.pad_name, "IOLDO")
        if (source, source_pin) != (pin.logic_name, "IOLDO"):
            raise BudgetError(f"{pin.pad_name}/IOLDO is driven by {source}/{source_pin}, not its I/O logic")
        return low, high


# Budget tables

class Table:
    def __init__(self, title, unit="ns"):
        self.title = title
        self.rows = []
        self.margins = []
        self.unit = unit

    def row(self, item, value, source):
        self.rows.append((item, value, source))

    def margin(self, item, value, source="derived"):
        self.rows.append((item, value, source))
        self.margins.append((item, value))

    def text(self):
        lines = [f"### {self.title}", "", f"| Item | Value ({self.unit}) | Source |", "|---|---|---|"]
        for item, value, source in self.rows:
            shown = value if isinstance(value, str) else f"{value:.3f}"
            lines.append(f"| {item} | {shown} | {source} |")
        return "\n".join(lines) + "\n"


def source_of(key):
    return f"assumed ({ASSUMED[key][1]})"


def interval(low, high):
    return f"{low:.3f} to {high:.3f}"


def input_capture(design, table, data_ports, clock_port, mode, valid_key, board_key):
    """Window needed at the pins of a capture clocked through the primary network."""
    database = design.database
    pins = [design.pin(port) for port in data_ports]
    for pin in pins:
        pin.expect(mode)
    clock_pad = design.pin(clock_port)
    pad_in = io_path(database, f"PIO:IOTYPE={clock_pad.io_type}", "PAD", "PADDI")
    setup, hold = setup_hold(database, f"IOLOGIC:MODE={mode}", "DI", "CLK")
    insertion = span(assumed("primary_insertion"))
    step = assumed("tap_step")

    need_setup = need_hold = None
    for pin in pins:
        source, source_pin, tree_low, tree_high, _ = design.clock_tree(pin.logic_name, "CLK")
        if (source, source_pin) != (clock_pad.pad_name, "O"):
            raise BudgetError(f"{pin.logic_name}/CLK comes from {source}/{source_pin}, not from {clock_port}")
        data_pad = io_path(database, f"PIO:IOTYPE={pin.io_type}", "PAD", "PADDI")
        route_low, route_high = design.pad_in(pin)
        delay = pin.taps * step
        # Pads of one die share a corner, so each corner is taken whole.
        for corner in (0, 1):
            for spread in insertion:
                clock = pad_in[corner] + (tree_low, tree_high)[corner] + spread
                data = data_pad[corner] + (route_low, route_high)[corner] + delay
                setup_here = setup + data - clock
                hold_here = hold + clock - data
                need_setup = setup_here if need_setup is None else max(need_setup, setup_here)
                need_hold = hold_here if need_hold is None else max(need_hold, hold_here)
    first = pins[0]
    route_low, route_high = design.pad_in(first)
    tree = design.clock_tree(first.logic_name, "CLK")

    table.row(f"{clock_port} pad to PADDI ({clock_pad.io_type})", interval(*pad_in), "database")
    table.row(f"{clock_port} pad to the I/O logic clock, routed ({len(tree[4])} arcs)",
              interval(tree[2], tree[3]), "routed")
    table.row("primary clock network insertion", interval(*insertion), source_of("primary_insertion"))
    data_pad = io_path(database, f"PIO:IOTYPE={first.io_type}", "PAD", "PADDI")
    table.row(f"data pad to PADDI ({first.io_type})", interval(*data_pad), "database")
    table.row("data pad to the I/O logic, routed", interval(route_low, route_high), "routed")
    table.row(f"input delay, {first.taps} taps of {step * 1000:.0f} ps", first.taps * step,
              f"routed netlist, step {source_of('tap_step')}")
    table.row(f"{mode} setup and hold of DI to CLK", f"{setup:.3f} and {hold:.3f}", "database")
    nominal = (sum(pad_in) / 2 + (tree[2] + tree[3]) / 2 + sum(insertion) / 2) \
        - (sum(data_pad) / 2 + (route_low + route_high) / 2)
    table.row("clock path less data path without the delay taps, nominal", nominal, "derived")
    table.row("setup needed at the pins, worst corner", need_setup, "derived")
    table.row("hold needed at the pins, worst corner", need_hold, "derived")
    valid = assumed(valid_key)
    board = assumed(board_key)
    table.row("data valid before and after the clock edge at the pins", valid, source_of(valid_key))
    table.row("board skew between clock and data", board, source_of(board_key))
    table.margin("setup margin", valid - board - need_setup)
    table.margin("hold margin", valid - board - need_hold)
    table.row("sampling window at the pins for a testbench at nominal delays (before, after)",
              f"{valid - board - setup:.3f}, {valid - board - hold:.3f}", "derived")
    return nominal


def pins_in_mode(design, ports, mode):
    pins = [design.pin(port) for port in ports]
    for pin in pins:
        pin.expect(mode)
    return pins


def launch_paths(design, pins, clock_pin, cell_path):
    """Clock to pad delay of each pin at each corner, routed clock tree included."""
    database = design.database
    launch = io_path(database, f"IOLOGIC:MODE={cell_path[0]}", cell_path[1], "IOLDO")
    paths = {}
    for pin in pins:
        _, _, tree_low, tree_high, _ = design.clock_tree(pin.logic_name, clock_pin)
        route = design.pad_out(pin)
        pad = io_path(database, f"PIO:IOTYPE={pin.io_type}", "PADDO", "PAD")
        paths[pin.port] = [(tree_low, tree_high)[corner] + launch[corner] + route[corner] + pad[corner]
                           for corner in (0, 1)]
    return launch, paths


def skew_of(paths, ports_a, ports_b):
    """Largest difference between two groups of paths at one corner."""
    worst = 0.0
    for corner in (0, 1):
        for a in ports_a:
            for b in ports_b:
                worst = max(worst, abs(paths[a][corner] - paths[b][corner]))
    return worst


def rgmii_receive(design):
    table = Table("RGMII receive, IDDRX1F on rgmii_rxc, each half period of 4.0 ns")
    ports = [f"rgmii_rxd[{index}]" for index in range(4)] + ["rgmii_rx_ctl"]
    input_capture(design, table, ports, "rgmii_rxc", "IDDRX1F", "rgmii_valid", "rgmii_board")
    return table


def rgmii_transmit(design):
    table = Table("RGMII transmit, ODDRX1F on rgmii_tx, TXC edge-aligned")
    ports = [f"rgmii_txd[{index}]" for index in range(4)] + ["rgmii_tx_ctl"]
    pins = pins_in_mode(design, ports + ["rgmii_txc"], "ODDRX1F")
    launch, paths = launch_paths(design, pins, "CLK", ("ODDRX1F", "CLK"))
    banks = sorted({pin.bank for pin in pins})
    routed_skew = skew_of(paths, ports, ["rgmii_txc"])
    table.row("ODDRX1F clock to output", interval(*launch), "database")
    table.row(f"TXC to TXD and TX_CTL skew from the routed clock tree, pads and database, banks {banks}",
              routed_skew, "routed and database")
    network = assumed("primary_skew_bank")
    table.row("primary clock skew between I/O registers of one bank", network, source_of("primary_skew_bank"))
    table.row("board skew between TXC and TXD", assumed("rgmii_board"), source_of("rgmii_board"))
    table.row("skew the PHY accepts, each way", assumed("rgmii_skew"), source_of("rgmii_skew"))
    table.margin("skew margin", assumed("rgmii_skew") - routed_skew - network - assumed("rgmii_board"))
    return table


def compute_input(design):
    table = Table("Compute bus input, IREG on cd_rx_clk, period 10 ns")
    ports = [f"cd_rx_data[{index}]" for index in range(36)]
    input_capture(design, table, ports, "cd_rx_clk", "IREG", "cd_valid", "cd_board")
    return table


def compute_output(design):
    table = Table("Compute bus output, ODDRX1F on core, clock rising at the middle of each bit")
    data_ports = [f"cd_tx_data[{index}]" for index in range(36)]
    pins = pins_in_mode(design, data_ports + ["cd_tx_clk"], "ODDRX1F")
    launch, paths = launch_paths(design, pins, "CLK", ("ODDRX1F", "CLK"))
    by_bank = {}
    for pin in pins[:-1]:
        by_bank.setdefault(pin.bank, []).append(pin)
    clock_bank = pins[-1].bank
    table.row("ODDRX1F clock to output", interval(*launch), "database")
    for bank, bank_pins in sorted(by_bank.items()):
        trees = [design.clock_tree(pin.logic_name, "CLK") for pin in bank_pins]
        table.row(f"bank {bank}, {len(bank_pins)} data bits, routed core clock delay to the ODDRX1F",
                  interval(min(tree[2] for tree in trees), max(tree[3] for tree in trees)), "routed")
    clock_tree = design.clock_tree(pins[-1].logic_name, "CLK")
    table.row(f"bank {clock_bank}, cd_tx_clk, routed core clock delay to the ODDRX1F",
              interval(clock_tree[2], clock_tree[3]), "routed")
    routed_skew = skew_of(paths, data_ports, data_ports)
    table.row("skew between the data bits of banks 0, 1 and 4, routed and database", routed_skew,
              "routed and database")
    to_clock = max(max(paths[port][corner] - paths["cd_tx_clk"][corner] for port in data_ports)
                   for corner in (0, 1))
    from_clock = max(max(paths["cd_tx_clk"][corner] - paths[port][corner] for port in data_ports)
                     for corner in (0, 1))
    network = assumed("primary_skew_banks")
    table.row("primary clock skew between banks", network, source_of("primary_skew_banks"))
    half = 5.0 - assumed("pll_duty")
    table.row("half period of core, less the duty cycle error", half, source_of("pll_duty"))
    board = assumed("cd_board")
    table.row("board skew between clock and data", board, source_of("cd_board"))
    before = half - max(to_clock, 0.0) - network - board
    after = half - max(from_clock, 0.0) - network - board
    table.row("data valid before the cd_tx_clk rising edge at the compute device", before, "derived")
    table.row("data valid after the cd_tx_clk rising edge at the compute device", after, "derived")
    table.row("compute device setup and hold", f"{assumed('cd_setup'):.3f} and {assumed('cd_hold'):.3f}",
              source_of("cd_setup"))
    table.margin("setup margin at the compute device", before - assumed("cd_setup"))
    table.margin("hold margin at the compute device", after - assumed("cd_hold"))
    return table


FACES = ["-x", "+x", "-y", "+y", "-z", "+z"]


def torus_transmit(design):
    table = Table("Torus transmit, ODDRX2F on the side's edge clock, each face's two lanes and clock")
    worst = 0.0
    launch = None
    for face in range(6):
        ports = [f"link_tx_data[{2 * face}]", f"link_tx_data[{2 * face + 1}]", f"link_tx_clk[{face}]"]
        pins = pins_in_mode(design, ports, "ODDRX2F")
        launch, paths = launch_paths(design, pins, "ECLK", ("ODDRX2F", "ECLK"))
        skew = skew_of(paths, ports[:2], ports[2:])
        table.row(f"face {FACES[face]} lane to clock skew, routed edge clock and database", skew,
                  "routed and database")
        worst = max(worst, skew)
    table.row("ODDRX2F edge clock to output", interval(*launch), "database")
    table.row("edge clock skew across the bank", assumed("eclk_skew"), source_of("eclk_skew"))
    total = worst + assumed("eclk_skew")
    table.row("worst lane to clock skew at the pins", total, "derived")
    table.row("largest skew that training removes, 127 taps", 127 * assumed("tap_step"),
              f"derived, step {source_of('tap_step')}")
    table.margin("skew margin against the tap range", 127 * assumed("tap_step") - total)
    return table


def torus_receive(design):
    table = Table("Torus receive at 600 Mb/s, DELAYF and IDDRX2F on the side's edge clock")
    database = design.database
    unit = 1000.0 / 600.0
    ports = [f"link_rx_data[{index}]" for index in range(12)] + [f"link_rx_clk[{face}]" for face in range(6)]
    pins = pins_in_mode(design, ports, "IDDRX2F")
    for pin in pins:
        design.pad_in(pin)
        design.clock_tree(pin.logic_name, "ECLK")
        design.clock_tree(pin.logic_name, "CLK")
    setup, hold = setup_hold(database, "IOLOGIC:MODE=IDDRX2F", "DI", "ECLK")
    step = assumed("tap_step")
    drift_interval = 16 / 150.0
    table.row("unit interval", unit, "derived")
    table.row("IDDRX2F setup and hold of DI to ECLK", f"{setup:.3f} and {hold:.3f}", "database")
    terms = [
        ("IDDRX2F aperture", setup + hold, "database"),
        ("tap quantization, one step", step, source_of("tap_step")),
        ("data taps behind the clock tap, one tap of hysteresis and one of dither", 2 * step,
         "derived, step " + source_of("tap_step")),
        (f"drift between tracking updates, {drift_interval * 1000:.0f} ns at {assumed('drift_rate'):.0f} ps/us",
         assumed("drift_rate") * drift_interval / 1000.0, source_of("drift_rate")),
        ("jitter of both link PLLs", 2 * assumed("pll_jitter"), source_of("pll_jitter")),
        ("edge clock skew change between pairs", assumed("eclk_skew_drift"), source_of("eclk_skew_drift")),
        ("transmitter duty cycle error and jitter", assumed("lvds_tx_jitter"), source_of("lvds_tx_jitter")),
        ("cable intersymbol interference and crosstalk", assumed("cable_isi"), source_of("cable_isi")),
        ("pair drift against the clock pair", assumed("cable_drift"), source_of("cable_drift")),
    ]
    eye = unit
    for item, value, source in terms:
        table.row(item, value, source)
        eye -= value
    table.row("eye left after every term", eye, "derived")
    table.margin("margin each side of the sampling point", eye / 2)
    scan_eye = unit - setup - hold - 2 * assumed("pll_jitter") - assumed("lvds_tx_jitter") - assumed("cable_isi")
    table.row("eye seen by the training scan", scan_eye, "derived")
    table.margin("eye above the scan's 20-tap minimum", scan_eye - 20 * step)
    table.row("DELAYF range, 128 taps", 128 * step, "derived, step " + source_of("tap_step"))
    table.margin("range above one unit interval and one eye", 128 * step - unit - scan_eye)
    return table


def gearing(design):
    table = Table("Gearing transfer between eclk and sclk inside IDDRX2F and ODDRX2F")
    database = design.database
    receive_setup, receive_hold = setup_hold(database, "IOLOGIC:MODE=IDDRX2F", ["posedge", "ECLK"], "CLK")
    transmit_setup, transmit_hold = setup_hold(database, "IOLOGIC:MODE=ODDRX2F", ["posedge", "CLK"], "ECLK")
    worst_low = worst_high = None
    for side, ports in (("left", ["link_rx_data[0]", "link_tx_data[0]"]), ("right", ["link_rx_data[2]", "link_tx_data[2]"])):
        for port in ports:
            pin = design.pin(port)
            eclk = design.clock_tree(pin.logic_name, "ECLK")
            sclk = design.clock_tree(pin.logic_name, "CLK")
            table.row(f"{port} ({side}) routed edge clock and geared clock delays",
                      f"{interval(eclk[2], eclk[3])}, {interval(sclk[2], sclk[3])}", "routed")
            low = sclk[2] - eclk[3]
            high = sclk[3] - eclk[2]
            worst_low = low if worst_low is None else min(worst_low, low)
            worst_high = high if worst_high is None else max(worst_high, high)
    divider = span(assumed("clkdivf"))
    insertion = span(assumed("primary_insertion"))
    table.row("CLKDIVF clock to output", interval(*divider), source_of("clkdivf"))
    table.row("primary clock network insertion of sclk", interval(*insertion), source_of("primary_insertion"))
    table.row("eclk to CLK and CLK to eclk setup and hold in the database",
              f"{receive_setup:.3f}/{receive_hold:.3f}, {transmit_setup:.3f}/{transmit_hold:.3f}", "database")
    edge = span(assumed("eclk_insertion"))
    table.row("edge clock tree insertion", interval(*edge), source_of("eclk_insertion"))
    offset_low = worst_low + divider[0] + insertion[0] - edge[1] - assumed("eclk_skew")
    offset_high = worst_high + divider[1] + insertion[1] - edge[0] + assumed("eclk_skew")
    table.row("sclk edge after the eclk edge that made it, at the I/O logic", interval(offset_low, offset_high),
              "derived")
    period = 1000.0 / 300.0
    table.row("window, one eclk period after the divider's edge", period, "derived")
    table.margin("margin after the edge", offset_low - max(receive_hold, transmit_hold))
    table.margin("margin before the next eclk edge", period - offset_high - max(receive_setup, transmit_setup))
    return table


def write_excerpt(design, directory, netlist_path, sdf_path):
    os.makedirs(directory, exist_ok=True)
    names = set()
    for key in design.used:
        names.add(key[0])
        names.add(design.drivers[key][0][0])

    # keep the I/O cells, their pads and the clock buffers that the budgets read
    with open(netlist_path) as handle:
        full = json.load(handle)
    module_name, module = next(iter(full["modules"].items()))
    cells = {}
    for name in sorted(names | {name.replace("$tr_io$IOL", "$tr_io") for name in names}):
        if name in module["cells"]:
            cell = module["cells"][name]
            cells[name] = {"type": cell["type"],
                           "attributes": {key: value for key, value in cell.get("attributes", {}).items()
                                          if key in ("IO_TYPE", "NEXTPNR_BEL")},
                           "parameters": cell.get("parameters", {})}
    with open(f"{directory}/netlist.json", "w") as handle:
        json.dump({"creator": f"scripts/io_budget.py --excerpt from {netlist_path}",
                   "modules": {module_name: {"cells": cells}}}, handle, indent=1, sort_keys=True)
        handle.write("\n")

    # keep the routed arcs that the budgets used and the blocks of their buffers
    header, arcs, blocks = [], [], {}
    celltype = instance = None
    with open(sdf_path) as handle:
        for line in handle:
            text = line.strip()
            if celltype is None and instance is None and not text.startswith("(CELL"):
                header.append(line)
            match = SDF_LINES[0][1].match(text)
            if match:
                if split_pin(match.group(2)) in design.used:
                    arcs.append(line)
                continue
            if text.startswith("(CELLTYPE"):
                celltype = SDF_LINES[3][1].match(text).group(1)
            elif text.startswith("(INSTANCE"):
                raw = SDF_LINES[4][1].match(text).group(1)
                instance = unescape(raw)
                if instance in names and celltype in ("DCCA", "TRELLIS_ECLKBUF"):
                    blocks[instance] = [celltype, raw, []]
            elif text.startswith("(IOPATH") and instance in blocks:
                blocks[instance][2].append(line)
    with open(f"{directory}/routed.sdf", "w") as handle:
        handle.writelines(line for line in header if not line.strip().startswith("(CELL"))
        handle.write('  (CELL\n    (CELLTYPE "top")\n    (INSTANCE )\n    (DELAY\n      (ABSOLUTE\n')
        handle.writelines(sorted(arcs))
        handle.write("      )\n    )\n    )\n")
        for celltype, raw, paths in (blocks[name] for name in sorted(blocks)):
            handle.write(f'  (CELL\n    (CELLTYPE "{celltype}")\n    (INSTANCE {raw})\n')
            if paths:
                handle.write("    (DELAY\n      (ABSOLUTE\n")
                handle.writelines(paths)
                handle.write("      )\n    )\n")
            handle.write("    )\n")
        handle.write(")\n")
    say(f"wrote the excerpt of {len(cells)} cells and {len(arcs)} arcs into {directory}")


def main():
    parser = argparse.ArgumentParser(description="Timing budgets of the external interfaces")
    parser.add_argument("--sdf", required=True, help="SDF written by nextpnr --sdf after routing")
    parser.add_argument("--netlist", required=True, help="routed netlist written by nextpnr --write")
    parser.add_argument("--cells", default=f"{DATABASE}/timing/speed_8/cells.json",
                        help="Trellis timing database of the speed grade")
    parser.add_argument("--device", default="LFE5U-85F")
    parser.add_argument("--label", default="", help="run named in the output")
    parser.add_argument("--out", help="markdown file for the budgets")
    parser.add_argument("--excerpt", help="write the netlist and SDF lines that the budgets use into this folder")
    args = parser.parse_args()

    try:
        design = Design(args.cells, args.sdf, args.netlist, args.device)
        tables = []
        for builder in (rgmii_receive, rgmii_transmit, compute_input, compute_output,
                        torus_transmit, torus_receive, gearing):
            say(f"computing {builder.__name__.replace('_', ' ')}")
            tables.append(builder(design))
    except BudgetError as error:
        say(f"ERROR {error}")
        return 1

    text = [f"## External interface timing budgets{', ' + args.label if args.label else ''}", ""]
    text.append(f"Device figures from {args.cells}, routed figures from {args.sdf} and {args.netlist}.")
    text.append("")
    for table in tables:
        text.append(table.text())
    text.append("### Assumed figures")
    text.append("")
    text.append("| Figure | Value | Owner | Meaning |")
    text.append("|---|---|---|---|")
    for key, (value, owner, meaning) in ASSUMED.items():
        shown = interval(*value) if isinstance(value, tuple) else f"{value:g}"
        text.append(f"| {key} | {shown} | {owner} | {meaning} |")
    report = "\n".join(text) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(report)
    print(report)
    if args.excerpt:
        write_excerpt(design, args.excerpt, args.netlist, args.sdf)

    failed = [(table.title, item, value) for table in tables for item, value in table.margins if value < 0]
    for title, item, value in failed:
        say(f"negative margin: {title}: {item} {value:.3f} ns")
    worst = min((value, table.title, item) for table in tables for item, value in table.margins)
    say(f"smallest margin {worst[0]:.3f} ns ({worst[1]}: {worst[2]})")
    if failed:
        say("FAILED")
        return 1
    say("passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
