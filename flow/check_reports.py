#!/usr/bin/env python3
# Place-and-route report check

import argparse
import json
import re
import sys

# Clock plan, target in MHz and whether every routed image must time it
CLOCKS = {
    "core": (100.0, True),
    "ctrl": (50.0, True),
    "rgmii_tx": (125.0, True),
    "rgmii_rx": (125.0, True),
    "cd_rx": (100.0, True),
    "sclk_l": (150.0, True),
    "sclk_r": (150.0, True),
    "eclk_l": (300.0, True),
    "eclk_r": (300.0, True),
    "torus_ref_l": (25.0, False),
    "torus_ref_r": (25.0, False),
    "local_osc": (25.0, False),
}

# Net names that nextpnr may give each clock, after the hierarchy and the
# global-buffer and I/O suffixes are stripped
ALIASES = {
    "core": "core", "core_clk": "core",
    "ctrl": "ctrl", "ctrl_clk": "ctrl",
    "rgmii_tx": "rgmii_tx", "rgmii_tx_clk": "rgmii_tx", "rgmii_txc": "rgmii_tx",
    "rgmii_rx": "rgmii_rx", "rgmii_rx_clk": "rgmii_rx", "rgmii_rxc": "rgmii_rx",
    "cd_rx": "cd_rx", "cd_rx_clk": "cd_rx",
    "sclk_l": "sclk_l", "sclk_r": "sclk_r",
    "eclk_l": "eclk_l", "eclk_r": "eclk_r",
    "torus_ref_l": "torus_ref_l", "torus_ref_r": "torus_ref_r",
    "local_osc": "local_osc",
}

UTILIZATION = [
    ("LUT4", None),
    ("TRELLIS_COMB", "TRELLIS_COMB"),
    ("FF", "TRELLIS_FF"),
    ("EBR", "DP16KD"),
    ("MULT18X18D", "MULT18X18D"),
    ("I/O", "TRELLIS_IO"),
    ("IOLOGIC", "IOLOGIC"),
    ("PLL", "EHXPLLL"),
]

# The edge clocks drive only the IDDRX2F and ODDRX2F gearing, whose fabric
# side nextpnr times on the side's sclk, so nextpnr reports no Fmax for them.
# Such a clock is accepted without an Fmax only when the log shows the
# constraint that nextpnr derived for it, and it is listed as not timed.
UNTIMED_ALLOWED = {"eclk_l", "eclk_r"}

# nextpnr's constraint may differ from the plan by its PLL rounding
CONSTRAINT_TOLERANCE = 0.01


def domain_of(net):
    name = net.replace("$glbnet$", "")
    name = re.sub(r"\$TRELLIS_IO_IN$", "", name)
    name = re.sub(r"\$eclk\d+_\d+$", "", name)
    name = name.split(".")[-1]
    return ALIASES.get(name)


def parse_log(path):
    text = open(path).read()
    lines = text.splitlines()
    fmax_lines = [line for line in lines if "Max frequency for clock" in line]
    pattern = re.compile(r"Max frequency for clock +'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
    final = {}
    for line in fmax_lines:
        match = pattern.search(line)
        if not match:
            raise ValueError(f"unparsed line in {path}: {line}")
        final[match.group(1)] = float(match.group(2))
    luts = re.search(r"Total LUT4s: +(\d+)/", text)
    derived = {}
    for match in re.finditer(r"Derived frequency constraint of ([0-9.]+) MHz for net (\S+)", text):
        derived[match.group(2)] = float(match.group(1))

    # nextpnr analyses hold after routing and prints only the violations, so the
    # timing report after routing must be there for a clean hold result to count.
    routed_at = [index for index, line in enumerate(lines)
                 if "Routing complete" in line or re.search(r"Router[12] time", line)]
    after_route = lines[routed_at[-1] + 1:] if routed_at else []
    timing_report = any("Critical path report for" in line for line in after_route)
    hold_count = None
    for line in after_route:
        match = re.search(r"(\d+) Hold/min time violations", line)
        if match:
            hold_count = int(match.group(1))
        elif "Hold/min time violation" in line and "violation for" not in line:
            raise ValueError(f"unparsed line in {path}: {line}")
    hold = [line for line in after_route if "Hold/min time violation for" in line]
    return {
        "fmax": final,
        "luts": int(luts.group(1)) if luts else None,
        "hold": hold,
        "hold_count": hold_count,
        "timing_report": timing_report,
        "derived": derived,
        "finished": "Program finished normally" in text,
        "routed": bool(routed_at),
        "excerpt": [line for line in lines if re.search(r"Max frequency|Total LUT4s|Hold/min|^ERROR|"
                                                        r"Device utilisation|TRELLIS_COMB:|TRELLIS_FF:|"
                                                        r"DP16KD:|MULT18X18D:|TRELLIS_IO:", line)],
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="nextpnr --report JSON")
    parser.add_argument("--log", required=True, help="nextpnr log")
    parser.add_argument("--excerpt", help="markdown excerpt to write")
    parser.add_argument("--label", default="", help="run label for the excerpt")
    args = parser.parse_args()

    failures = []
    print(f"check: reading {args.report} and {args.log}")
    try:
        report = json.load(open(args.report))
        log = parse_log(args.log)
    except (OSError, ValueError) as error:
        print(f"check: FAILED, cannot read the reports: {error}")
        return 1
    for section in ("utilization", "fmax", "critical_paths"):
        if section not in report:
            failures.append(f"report has no {section} section")
    if not log["finished"]:
        failures.append("log does not end with 'Program finished normally'")
    if not log["routed"]:
        failures.append("log shows no completed routing")
    elif not log["timing_report"]:
        failures.append("log has no timing report after routing, so hold is unknown")
    if log["luts"] is None:
        failures.append("log has no LUT4 total")
    utilization = report.get("utilization", {})
    fmax = report.get("fmax", {})

    # utilization
    rows = []
    for label, key in UTILIZATION:
        if key is None:
            used, available = log["luts"], utilization.get("TRELLIS_COMB", {}).get("available")
        elif key in utilization:
            used, available = utilization[key]["used"], utilization[key]["available"]
        else:
            failures.append(f"report has no {key} utilization")
            continue
        share = f"{100.0 * used / available:.0f} %" if used is not None and available else "n/a"
        rows.append((label, used, available, share))
    print("check: utilization")
    for label, used, available, share in rows:
        print(f"  {label:<13} {used!s:>7} / {available!s:<7} {share:>5}")

    # clocks
    seen = {}
    for net, entry in fmax.items():
        domain = domain_of(net)
        if domain is None:
            failures.append(f"clock {net} is not in the clock plan")
            continue
        if domain in seen:
            failures.append(f"clock {domain} appears twice ({seen[domain][0]} and {net})")
        seen[domain] = (net, entry)
        if net not in log["fmax"]:
            failures.append(f"clock {net} is in the report but not in the log")
        elif abs(log["fmax"][net] - entry["achieved"]) > 0.01:
            failures.append(f"clock {net}: log {log['fmax'][net]:.2f} MHz, report {entry['achieved']:.2f} MHz")
    clock_rows = []
    for domain, (target, required) in CLOCKS.items():
        if domain not in seen:
            derived = [mhz for net, mhz in log["derived"].items() if domain_of(net) == domain]
            if domain in UNTIMED_ALLOWED and derived and all(abs(mhz - target) <= CONSTRAINT_TOLERANCE * target
                                                             for mhz in derived):
                clock_rows.append((domain, "none", target, f"{derived[0]:.2f}", "not timed by nextpnr"))
            elif required:
                failures.append(f"clock {domain} has no Fmax in the report")
                clock_rows.append((domain, "missing", target, "", "MISSING"))
            continue
        net, entry = seen[domain]
        achieved, constraint = entry["achieved"], entry["constraint"]
        if abs(constraint - target) > CONSTRAINT_TOLERANCE * target:
            failures.append(f"clock {domain} is constrained to {constraint:.2f} MHz, the plan says {target:.2f}")
        verdict = "met" if achieved >= target else "MISSED"
        if achieved < target:
            failures.append(f"clock {domain} reaches {achieved:.2f} MHz against {target:.2f}")
        clock_rows.append((domain, f"{achieved:.2f}", target, f"{constraint:.2f}", verdict))
    print("check: clocks (MHz)")
    for domain, achieved, target, constraint, verdict in clock_rows:
        print(f"  {domain:<12} {achieved:>8}  target {target:7.2f}  constraint {constraint:>7}  {verdict}")

    # critical paths within each clock
    path_rows = []
    for path in report.get("critical_paths", []):
        source, sink = path.get("from", ""), path.get("to", "")
        if source != sink or not path.get("path"):
            continue
        domain = domain_of(source.split(" ", 1)[-1]) or source
        steps = path["path"]
        routing = sum(step["delay"] for step in steps if step["type"] == "routing")
        total = sum(step["delay"] for step in steps)
        start_cell = steps[0]["from"]["cell"]
        end_cell = steps[-1]["to"]["cell"]
        path_rows.append((domain, total, routing, start_cell, end_cell))
    print("check: critical path of each clock (ns total, ns routing, from, to)")
    for domain, total, routing, start_cell, end_cell in path_rows:
        print(f"  {domain:<12} {total:6.2f} {routing:6.2f}  {start_cell}  ->  {end_cell}")

    # hold
    count, listed = log["hold_count"], len(log["hold"])
    if count is None and listed:
        failures.append(f"{listed} hold violation lines without nextpnr's count of them")
    elif count is not None and listed != min(count, 10):
        failures.append(f"nextpnr counts {count} hold violations but lists {listed}")
    if count or listed:
        failures.append(f"{count or listed} hold violations")
        hold_text = "; ".join(line.replace("ERROR: ", "") for line in log["hold"][:3])
    elif log["timing_report"]:
        hold_text = "no hold violation in nextpnr's timing report after routing"
    else:
        hold_text = "unknown, no timing report after routing"
    print(f"check: hold: {hold_text}")

    verdict = "FAILED" if failures else "passed"
    fmax_text = " ".join(f"{domain} {achieved}" for domain, achieved, _, _, _ in clock_rows)
    hold_word = "hold failed" if count or listed else ("hold clean" if log["timing_report"] else "hold unknown")
    print(f"check: summary {fmax_text}, {hold_word}, {verdict}")
    for failure in failures:
        print(f"check: {failure}")
    print(f"check: {verdict}")

    # write the excerpt
    if args.excerpt:
        with open(args.excerpt, "w") as out:
            out.write(f"### {args.label or args.report}\n\n")
            out.write("| Resource | Used | Available | Share |\n|---|---|---|---|\n")
            for label, used, available, share in rows:
                out.write(f"| {label} | {used} | {available} | {share} |\n")
            out.write("\n| Clock | Fmax (MHz) | Target (MHz) | Verdict |\n|---|---|---|---|\n")
            for domain, achieved, target, constraint, verdict_text in clock_rows:
                out.write(f"| {domain} | {achieved} | {target:.0f} | {verdict_text} |\n")
            out.write("\n| Clock | Path (ns) | Routing (ns) | From | To |\n|---|---|---|---|---|\n")
            for domain, total, routing, start_cell, end_cell in path_rows:
                out.write(f"| {domain} | {total:.2f} | {routing:.2f} | `{start_cell[:70]}` | `{end_cell[:70]}` |\n")
            out.write(f"\nHold: {hold_text}.\n\nCheck: {verdict}.\n")
            for failure in failures:
                out.write(f"- {failure}\n")
            out.write("\n```\n" + "\n".join(log["excerpt"][-40:]) + "\n```\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
