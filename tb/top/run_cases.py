#!/usr/bin/env python3
"""Run testbench cases and judge them against the expected-failure list."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import threading
import time

SUMMARY = re.compile(r"^(\S+): (\d+) passed, (\d+) failed$")
LATENCY = re.compile(r"latency range: (.*)$")
PROGRESS = re.compile(r"^\[\s*([\d.]+) us\] progress: (.*)$")


def load_expected(path):
    expected = {}
    if not path:
        return expected
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            name, _, reason = line.partition(" ")
            if not reason.strip():
                sys.exit(f"{path}:{number}: an expected failure needs a reason")
            expected[name] = reason.strip()
    return expected


def run_case(binary, case, log_dir, timeout):
    name = os.path.splitext(os.path.basename(case))[0]
    log_path = os.path.join(log_dir, name + ".log")
    start = time.monotonic()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run([binary, "--case", case], stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        code = result.returncode
        note = ""
    except subprocess.TimeoutExpired:
        code = None
        note = f"killed after {timeout} s"
    elapsed = time.monotonic() - start

    # the case's own summary must be its last line
    passed = failed = None
    lines = open(log_path, errors="replace").read().splitlines()
    for line in reversed(lines):
        match = SUMMARY.match(line)
        if match:
            passed, failed = int(match.group(2)), int(match.group(3))
            break
    if code is not None and passed is None:
        note = f"exit {code} without a summary line"
    ok = code == 0 and passed is not None and failed == 0 and passed > 0
    first_failures = [line for line in lines if line.startswith("failed: ")][:3]
    latency = ""
    for line in lines:
        match = LATENCY.search(line)
        if match:
            latency = match.group(1)
    return name, ok, passed, failed, elapsed, note, log_path, first_failures, latency


# print the newest progress line of every case still running
def report_progress(log_dir, cases, interval, stop):
    start = time.time()
    reported = {}
    while not stop.wait(interval):
        for case in cases:
            name = os.path.splitext(os.path.basename(case))[0]
            log_path = os.path.join(log_dir, name + ".log")
            try:
                if os.path.getmtime(log_path) < start:
                    continue
                lines = open(log_path, errors="replace").read().splitlines()
            except OSError:
                continue
            if any(SUMMARY.match(line) for line in lines[-3:]):
                continue
            for line in reversed(lines):
                match = PROGRESS.match(line)
                if not match:
                    continue
                if reported.get(name) != line:
                    reported[name] = line
                    print(f"      {name}: {float(match.group(1)):.0f} us simulated, {match.group(2)}",
                          flush=True)
                break


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--binary", required=True)
    parser.add_argument("--expected", default="")
    parser.add_argument("--log-dir", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=900, help="wall seconds a case")
    parser.add_argument("--progress", type=int, default=0,
                        help="wall seconds between progress reports of running cases, 0 for none")
    parser.add_argument("--summary", default="", help="file that gets one line a case")
    parser.add_argument("cases", nargs="+")
    args = parser.parse_args()

    if not os.access(args.binary, os.X_OK):
        sys.exit(f"testbench binary missing: {args.binary}")
    expected = load_expected(args.expected)
    os.makedirs(args.log_dir, exist_ok=True)
    print(f"running {len(args.cases)} cases with {args.jobs} jobs, logs in {args.log_dir}", flush=True)

    results = []
    summary_lines = []
    stop = threading.Event()
    if args.progress > 0:
        threading.Thread(target=report_progress, daemon=True,
                         args=(args.log_dir, args.cases, args.progress, stop)).start()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_case, args.binary, case, args.log_dir, args.timeout)
                   for case in args.cases]
        for future in concurrent.futures.as_completed(futures):
            name, ok, passed, failed, elapsed, note, log_path, first, latency = future.result()
            results.append((name, ok))
            if ok:
                verdict = "XPASS" if name in expected else "PASS"
            else:
                verdict = "XFAIL" if name in expected else "FAIL"
            detail = f"{passed} passed, {failed} failed" if passed is not None else note
            print(f"{verdict:5} {name} ({detail}, {elapsed:.0f} s)", flush=True)
            if latency:
                print(f"      latency {latency}", flush=True)
            summary_lines.append(f"{verdict} {name}: {detail}, {elapsed / 60:.1f} min"
                                 + (f", latency {latency}" if latency else ""))
            if verdict in ("FAIL", "XPASS") or (verdict == "XFAIL" and first):
                for line in first:
                    print(f"      {line}", flush=True)
                print(f"      log: {log_path}", flush=True)

    stop.set()
    if args.summary:
        with open(args.summary, "w") as summary:
            summary.write("".join(line + "\n" for line in sorted(summary_lines)))
        print(f"summary in {args.summary}", flush=True)

    # an expected failure that passes must leave the list
    unexpected = [name for name, ok in results if not ok and name not in expected]
    xpass = [name for name, ok in results if ok and name in expected]
    xfail = [name for name, ok in results if not ok and name in expected]
    for name in sorted(xfail):
        print(f"expected failure {name}: {expected[name]}")
    for name in sorted(xpass):
        print(f"unexpected pass {name}: remove it from the expected-failure list")
    passed = sum(1 for _, ok in results if ok)
    print(f"{passed} passed, {len(results) - passed} failed"
          + (f" ({len(xfail)} expected)" if xfail else ""))
    sys.exit(1 if unexpected or xpass else 0)


if __name__ == "__main__":
    main()
