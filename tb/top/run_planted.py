#!/usr/bin/env python3
"""Run CI cases with a planted bad input and require each to fail its check."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

# case, planted line, message the failing check must print
PLANTED = [
    ("home_checksum", "plant_status_clear 0x4000000", r"FAIL node 1 step 1 .*status 00001e00001, model 00005e00001"),
    ("home_count", "plant_status_clear 0x2000000", r"FAIL node 0 step 1 .*status 00001e00001, model 00003e00001"),
    ("bank_overflow", "plant_status_clear 0x80", r"FAIL node 1 step 0 .*status 00001e00001, model 00001e00081"),
    ("bank_overflow", "plant_status_clear 0x3ffffffffff", r"FAIL node 1 step 0 \(1\): complete .*misses"),
    ("bank_overflow", "plant_halo_drop 0", r"FAIL node 1 step 0 .*face -x overflowed: 1023 records delivered"),
    ("home_checksum", "plant_halo_drop 1", r"FAIL node \d step 1 .*face \+x: 1 of the model's \d+ records missing"),
    ("home_checksum", "plant_close_clear 1", r"FAIL node \d face \S+ step 1 .*incomplete bit 0, model 1"),
    ("home_checksum", "plant_close_count 1", r"FAIL node \d face \S+ step 1 .*count \d+ checksum \S+, model"),
    ("home_faults", "plant_status_clear 0x8000000", r"FAIL node 1 step 1 \(2\): .*status [0-9a-f]+, model [0-9a-f]+ under mask"),
    ("home_faults", "plant_status_clear 0x40000000", r"FAIL node 0 step 2 \(3\): .*status [0-9a-f]+, model [0-9a-f]+ under mask"),
    ("home_ecc_data", "plant_status_clear 0x8000000", r"FAIL node 1 step 1 \(2\): .*status [0-9a-f]+, model [0-9a-f]+ under mask"),
    ("width_change", "plant_host widths", r"FAIL node \d step 4 \(5\): .*halo 0 duplicates, [1-9]\d* misses"),
    ("host_registers", "plant_host reply_data", r"FAIL host 0: reply tag 2: .*word 0 at 0000 is 48414c4e, expected 48414c4f"),
    ("host_registers", "plant_host probes", r"FAIL host 0: reply tag \d+: .*face -x counts \d+ sent and \d+ received, probes"),
    ("snapshot_halo", "plant_host snapshot_drop", r"FAIL host \d: snapshot tag \d+ of step \d+: .*records 0 duplicates, 1 misses"),
    ("phy_management", "plant_phy hold", r"FAIL node 0: power-on hold of 501\d\d\d ctrl cycles"),
    ("phy_management", "plant_phy contention", r"FAIL node 0: MDIO: data bit \d+ reads"),
    ("phy_management", "plant_phy frame\nlimit_us 400", r"FAIL node 0: MDIO frame read PHY 1 register 2 .*commanded read PHY 1 register 3"),
    ("phy_management", "plant_phy timing\nlimit_us 400", r"FAIL node 0: MDC over .*period not 480 ns"),
    ("phy_management", "plant_phy level\nlimit_us 400", r"FAIL host 0: reply tag 1: .*phy_reset_n should be low"),
    ("phy_management", "plant_phy preamble\nlimit_us 400", r"FAIL node 0: MDIO: a frame starts after 9 preamble ones"),
    ("phy_management", "plant_phy start\nlimit_us 400", r"FAIL node 0: MDIO: start field 00"),
    ("phy_management", "plant_phy opcode\nlimit_us 400", r"FAIL node 0: MDIO: opcode"),
    ("phy_management", "plant_phy turnaround\nlimit_us 400", r"FAIL node 0: MDIO: MDIO low in the first turnaround bit"),
    ("training_loss", "event drop node=0 face=1 step=0 at=-10 for=5",
     r"FAIL node 0 face \+x: link up at [\d.]+ us, down again"),
    ("reset_hold_rgmii", "event reset node=0 domain=rgmii step=0 at=16 for=200",
     r"FAIL host 0: no reply to tag 3 within 95 us"),
    ("oscillator_relock", "relock oscillator=0 within=20",
     r"FAIL relock of node 0 both sides: node 0 face -x and node 0 face \+x: down since [\d.]+ us, not up within 20\.0 us"),
    ("oscillator_relock", "relock oscillator=0 within=500 pll_reset=yes", r"FAIL node 0 PLL_L: no RST pulse after"),
    ("pll_needs_reset", "limit_us 1000",
     r"FAIL relock of node 0 left side: .*the case ended at 1000\.\d+ us, .* before the bound of 1550\.0 us"),
]

# host model checks against the self-test's node model
PLANTED_SELFTEST = [
    ("host_loopback", "plant_node fcs", r"FAIL host 0: frame of 64 bytes from the node: bad FCS"),
    ("host_loopback", "plant_node silent", r"FAIL host 0: no reply to tag 2 within 150 us"),
    ("host_loopback", "plant_node data", r"FAIL host 0: reply tag 2: .*word 0 at 0000 is 48414c4e, expected 48414c4f"),
]


def run(binary, case_dir, work_dir, index, case, line, pattern):
    name = f"{index}_{case}"
    path = os.path.join(work_dir, name + ".case")
    with open(os.path.join(case_dir, case + ".case")) as source, open(path, "w") as planted:
        planted.write(source.read() + "\n" + line + "\n")
    log_path = os.path.join(work_dir, name + ".log")
    with open(log_path, "w") as log:
        code = subprocess.run([binary, "--case", path], stdout=log, stderr=subprocess.STDOUT,
                              timeout=1800).returncode
    text = open(log_path, errors="replace").read()
    caught = code == 1 and re.search(pattern, text) is not None
    return case, line, caught, code, log_path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--binary", required=True)
    parser.add_argument("--cases", default="tests/cases/tb/ci")
    parser.add_argument("--work-dir", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--selftest", action="store_true", help="plant faults in the self-test's node model")
    parser.add_argument("--only", default="", help="run only the planted inputs of this case")
    args = parser.parse_args()
    planted = PLANTED_SELFTEST if args.selftest else PLANTED
    if args.only:
        planted = [entry for entry in planted if entry[0] == args.only]
        if not planted:
            sys.exit(f"no planted input for case {args.only}")

    if not os.access(args.binary, os.X_OK):
        sys.exit(f"testbench binary missing: {args.binary}")
    os.makedirs(args.work_dir, exist_ok=True)
    print(f"running {len(planted)} planted bad inputs with {args.jobs} jobs", flush=True)

    missed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run, args.binary, args.cases, args.work_dir, index, *entry)
                   for index, entry in enumerate(planted)]
        for future in concurrent.futures.as_completed(futures):
            case, line, caught, code, log_path = future.result()
            verdict = "caught" if caught else "MISSED"
            shown = line.replace("\n", "; ")
            print(f"{verdict:6} {case} with '{shown}' (exit {code}), log {log_path}", flush=True)
            missed += not caught
    print(f"{len(planted) - missed} caught, {missed} missed")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
