#!/usr/bin/env python3
# Report and crossing checks on good and broken reports

import json
import os
import re
import shutil
import subprocess
import sys

CASES = "tests/cases/flow"
CHECK = os.path.join(os.path.dirname(__file__), "check_reports.py")
CROSSING_CHECK = "scripts/crossing_check.py"
DEVICE = ["--85k", "--package", "CABGA554", "--speed", "8"]


def drop_clock(report, log):
    del report["fmax"]["$glbnet$sclk_r"]
    return report, [line for line in log if "sclk_r" not in line]


def drop_section(report, log):
    del report["utilization"]
    return report, log


def slow_clock(report, log):
    report["fmax"]["$glbnet$core_clk"]["achieved"] = 96.5
    log = [line.replace("104.20 MHz (PASS", "96.50 MHz (FAIL") for line in log]
    return report, log


def wrong_divider(report, log):
    report["fmax"]["$glbnet$ctrl_clk"]["constraint"] = 62.5
    return report, log


def hold_violation(report, log):
    at = log.index("Info: Max frequency for clock '$glbnet$core_clk': 104.20 MHz (PASS at 100.00 MHz)")
    log[at:at] = ["Info: 1 Hold/min time violations (showing 10 worst paths):", "",
                  "ERROR: Hold/min time violation for clock 'posedge $glbnet$core_clk':",
                  "Info:       hold -0.23 -0.38 Source g_face[0].u_buffer.address_TRELLIS_FF_Q.M", ""]
    return report, log


def hold_uncounted(report, log):
    report, log = hold_violation(report, log)
    return report, [line for line in log if "Hold/min time violations" not in line]


def no_timing_report(report, log):
    return report, [line for line in log if "Critical path report" not in line]


def unparsed_line(report, log):
    log.insert(-1, "Info: Max frequency for clock '$glbnet$core_clk': (no figure)")
    return report, log


def log_disagrees(report, log):
    report["fmax"]["$glbnet$sclk_l"]["achieved"] = 170.0
    return report, log


def unknown_clock(report, log):
    report["fmax"]["stray_clk"] = {"achieved": 300.0, "constraint": 12.0}
    log.insert(-1, "Info: Max frequency for clock 'stray_clk': 300.00 MHz (PASS at 12.00 MHz)")
    return report, log


def unfinished(report, log):
    return report, [line for line in log if "Program finished" not in line]


def untimed_edge_clocks(report, log):
    for net in ("eclk_l$eclk6_0", "eclk_r$eclk3_0"):
        del report["fmax"][net]
    log = [line for line in log if "eclk" not in line]
    log.insert(0, "Info:     Derived frequency constraint of 300.0 MHz for net eclk_l")
    log.insert(0, "Info:     Derived frequency constraint of 300.0 MHz for net eclk_r")
    return report, log


def untimed_edge_clock_wrong(report, log):
    report, log = untimed_edge_clocks(report, log)
    log[0] = log[0].replace("300.0", "240.0")
    return report, log


def untimed_core(report, log):
    del report["fmax"]["$glbnet$core_clk"]
    log = [line for line in log if "core_clk" not in line]
    log.insert(0, "Info:     Derived frequency constraint of 100.0 MHz for net core_clk")
    return report, log


# variants that the check must accept
GOOD = [
    ("edge clocks untimed with their derived constraint", untimed_edge_clocks),
]

# case, mutation, words the check must print
BROKEN = [
    ("clock missing", drop_clock, "clock sclk_r has no Fmax in the report"),
    ("section missing", drop_section, "report has no utilization section"),
    ("clock too slow", slow_clock, "clock core reaches 96.50 MHz against 100.00"),
    ("wrong PLL divider", wrong_divider, "clock ctrl is constrained to 62.50 MHz"),
    ("hold violation", hold_violation, "1 hold violations"),
    ("hold violation without its count", hold_uncounted, "1 hold violation lines without nextpnr's count"),
    ("no timing report after routing", no_timing_report, "log has no timing report after routing"),
    ("unparsed line", unparsed_line, "cannot read the reports: unparsed line"),
    ("log and report differ", log_disagrees, "clock $glbnet$sclk_l: log 151.30 MHz, report 170.00 MHz"),
    ("clock outside the plan", unknown_clock, "clock stray_clk is not in the clock plan"),
    ("run did not finish", unfinished, "log does not end with 'Program finished normally'"),
    ("edge clock derived at another frequency", untimed_edge_clock_wrong, "clock eclk_r has no Fmax"),
    ("core untimed", untimed_core, "clock core has no Fmax in the report"),
]


def run_check(workdir, report, log):
    report_path = os.path.join(workdir, "report.json")
    log_path = os.path.join(workdir, "route.log")
    with open(report_path, "w") as out:
        json.dump(report, out)
    with open(log_path, "w") as out:
        out.write("\n".join(log) + "\n")
    result = subprocess.run([sys.executable, CHECK, "--report", report_path, "--log", log_path],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def run(command, log_path):
    with open(log_path, "w") as log:
        return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode


def route_unit(workdir, top, sources, options):
    """Synthesize and route a small unit of tests/cases/flow, as a real run to check."""
    outdir = os.path.join(workdir, top)
    shutil.rmtree(outdir, ignore_errors=True)
    os.makedirs(outdir)
    netlist = os.path.join(outdir, f"{top}.json")
    read = f"read_slang --top {top} " + " ".join(sources)
    if run(["yosys", "-q", "-p", read, "-p", f"synth_ecp5 -top {top} -json {netlist}"],
           os.path.join(outdir, "synth.log")):
        raise RuntimeError(f"yosys failed on {top}, see {outdir}/synth.log")
    status = run(["nextpnr-ecp5", *DEVICE, "--seed", "1", "--json", netlist, *options,
                  "--detailed-timing-report", "--report", os.path.join(outdir, "report.json"),
                  "--write", os.path.join(outdir, "routed.json"), "-l", os.path.join(outdir, "route.log"), "-q"],
                 os.path.join(outdir, "nextpnr.out"))
    print(f"check-selftest: routed {top}, nextpnr status {status}")
    return outdir


def crossing(workdir, report, netlist):
    report_path = os.path.join(workdir, "crossing_report.json")
    netlist_path = os.path.join(workdir, "crossing_routed.json")
    with open(report_path, "w") as out:
        json.dump(report, out)
    with open(netlist_path, "w") as out:
        json.dump(netlist, out)
    result = subprocess.run([sys.executable, CROSSING_CHECK, report_path, netlist_path],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def slow_pointer(report, netlist):
    for net in report["detailed_net_timings"]:
        for endpoint in net["endpoints"]:
            if "gray_meta" in endpoint["cell"] and endpoint["port"] in ("M", "DI") and net["event"] != endpoint["event"]:
                endpoint["delay"][1] = 7.25
                return report, netlist


def reset_into_data_flop(report, netlist):
    # Feed the first stage of a hold synchronizer from a data flop
    cells = next(module for module in netlist["modules"].values() if module["attributes"].get("top"))["cells"]
    stage = next(cell for name, cell in sorted(cells.items())
                 if name.endswith("hold_sync.chain_TRELLIS_FF_Q") and cell["type"] == "TRELLIS_FF")
    data = next(cell for name, cell in sorted(cells.items())
                if re.match(r"crossing\.(rd|mem)_data_TRELLIS_FF_Q", name))
    port = "M" if stage["connections"].get("M") else "DI"
    stage["connections"][port] = data["connections"]["Q"]
    return report, netlist


def unlisted_pair(report, netlist):
    for net in report["detailed_net_timings"]:
        for endpoint in net["endpoints"]:
            endpoint["event"] = endpoint["event"].replace("sclk_l", "rgmii_rxc")
        net["event"] = net["event"].replace("sclk_l", "rgmii_rxc")
    module = next(module for module in netlist["modules"].values() if module["attributes"].get("top"))
    module["netnames"]["rgmii_rxc"] = module["netnames"].pop("sclk_l")
    return report, netlist


def data_into_sync_pair(report, netlist):
    # Move the core side to ctrl, whose crossings into sclk_l are synchronizers only
    for net in report["detailed_net_timings"]:
        for endpoint in net["endpoints"]:
            endpoint["event"] = endpoint["event"].replace("core_clk", "ctrl_clk")
        net["event"] = net["event"].replace("core_clk", "ctrl_clk")
    module = next(module for module in netlist["modules"].values() if module["attributes"].get("top"))
    module["netnames"]["ctrl_clk"] = module["netnames"].pop("core_clk")
    return report, netlist


def worst_paths_only(report, netlist):
    del report["detailed_net_timings"]
    return report, netlist


CROSSING_BROKEN = [
    ("pointer bit over its bound", slow_pointer, "endpoints exceed 6.67 ns, worst 7.25 ns"),
    ("reset into a flop that is not a synchronizer", reset_into_data_flop, "which is not a reset synchronizer"),
    ("crossing not in the plan", unlisted_pair, "core -> rgmii_rx"),
    ("data into a pair of synchronizers only", data_into_sync_pair, "is not the first flop of a synchronizer"),
    ("worst path of each pair only", worst_paths_only, "so its data paths are not in the report"),
]


def real_runs(workdir):
    """Check real routed runs: a hold violation, and a crossing FIFO with its bad copies."""
    failures = 0

    # a unit that fails hold must fail the report check for it
    outdir = route_unit(workdir, "hold_unit", [os.path.join(CASES, "hold_unit.sv")],
                        ["--lpf-allow-unconstrained", "--freq", "100"])
    result = subprocess.run([sys.executable, CHECK, "--report", os.path.join(outdir, "report.json"),
                             "--log", os.path.join(outdir, "route.log")], capture_output=True, text=True)
    output = result.stdout + result.stderr
    if result.returncode == 0 or "check: 1 hold violations" not in output:
        print(output)
        print("check-selftest: real hold violation: not refused for hold")
        failures += 1
    else:
        print("check-selftest: real hold violation: refused (1 hold violations)")

    # crossing FIFOs between core and sclk_l must pass, and each broken copy fail
    sources = [os.path.join("rtl/lib", name) for name in ("reset_sync.sv", "sync_bit.sv", "async_fifo.sv")]
    clocks = os.path.join(workdir, "crossing_clocks.py")
    with open(clocks, "w") as out:
        out.write('ctx.addClock("core_clk", 100)\nctx.addClock("sclk_l", 150)\n')
    outdir = route_unit(workdir, "crossing_unit", sources + [os.path.join(CASES, "crossing_unit.sv")],
                        ["--out-of-context", "--pre-pack", clocks])
    report = json.load(open(os.path.join(outdir, "report.json")))
    netlist = json.load(open(os.path.join(outdir, "routed.json")))
    status, output = crossing(workdir, report, netlist)
    # The block RAM FIFO's read data belong to core, so sclk_l to core has only the two FIFOs' pointers
    if status != 0 or "core -> sclk_l 2 reset assertions" not in output or "sclk_l -> core 12 endpoints" not in output:
        print(output)
        print("check-selftest: crossing FIFOs: refused, or their resets or block RAM outputs taken for crossings")
        failures += 1
    else:
        print("check-selftest: crossing FIFOs: accepted, reset assertions and block RAM read port recognized")
    for name, mutate, expect in CROSSING_BROKEN:
        status, output = crossing(workdir, *mutate(json.loads(json.dumps(report)), json.loads(json.dumps(netlist))))
        if status == 0 or expect not in output:
            print(output)
            print(f"check-selftest: crossing, {name}: not refused for its reason ('{expect}')")
            failures += 1
        else:
            print(f"check-selftest: crossing, {name}: refused ({expect})")
    return failures


def main():
    workdir = sys.argv[1]
    os.makedirs(workdir, exist_ok=True)
    good_report = json.load(open(os.path.join(CASES, "report.json")))
    good_log = open(os.path.join(CASES, "route.log")).read().splitlines()
    failures = 0

    # accept the good report
    status, output = run_check(workdir, json.loads(json.dumps(good_report)), list(good_log))
    if status != 0:
        print(output)
        print("check-selftest: the good report was refused")
        failures += 1
    else:
        print("check-selftest: good report accepted")

    for name, mutate in GOOD:
        report, log = mutate(json.loads(json.dumps(good_report)), list(good_log))
        status, output = run_check(workdir, report, log)
        if status != 0:
            print(output)
            print(f"check-selftest: {name}: refused")
            failures += 1
        else:
            print(f"check-selftest: {name}: accepted")

    # refuse every broken one for its own reason
    for name, mutate, expect in BROKEN:
        report, log = mutate(json.loads(json.dumps(good_report)), list(good_log))
        status, output = run_check(workdir, report, log)
        if status == 0:
            print(output)
            print(f"check-selftest: {name}: accepted")
            failures += 1
        elif expect not in output:
            print(output)
            print(f"check-selftest: {name}: refused without '{expect}'")
            failures += 1
        else:
            print(f"check-selftest: {name}: refused ({expect})")
    failures += real_runs(workdir)
    print("check-selftest: " + ("FAILED" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
