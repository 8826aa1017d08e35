#!/usr/bin/env python3
"""Line coverage of the RTL by the top-level testbench cases."""

import argparse
import collections
import concurrent.futures
import os
import re
import subprocess
import sys
import time

SUMMARY = re.compile(r"^(\S+): (\d+) passed, (\d+) failed$")
POINT = re.compile(r"^C '(.*)' (\d+)$")


def run_case(binary, case, out_dir, timeout, reuse):
    name = os.path.splitext(os.path.basename(case))[0]
    log_path = os.path.join(out_dir, name + ".log")
    data_path = os.path.join(out_dir, name + ".dat")
    start = time.monotonic()
    code = "reused"
    if not (reuse and os.path.exists(data_path) and os.path.exists(log_path)):
        if os.path.exists(data_path):
            os.remove(data_path)
        try:
            with open(log_path, "w") as log:
                code = subprocess.run([binary, "--case", case, "+verilator+coverage+file+" + data_path],
                                      stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            code = None
    elapsed = time.monotonic() - start
    summary = None
    for line in reversed(open(log_path, errors="replace").read().splitlines()):
        match = SUMMARY.match(line)
        if match:
            summary = (int(match.group(2)), int(match.group(3)))
            break
    return name, code, summary, elapsed, data_path if os.path.exists(data_path) else None


def parse_points(path):
    """Yield (file, comment, lines, count) for each line or branch point.

    An implicit else has no lines of its own, so it adds none.
    """
    with open(path, errors="replace") as data:
        for text in data:
            match = POINT.match(text.rstrip("\n"))
            if not match:
                if text.startswith("C "):
                    sys.exit(f"coverage: unparsed point in {path}: {text[:80]!r}")
                continue
            fields = {}
            for item in match.group(1).split("\x01")[1:]:
                key, _, value = item.partition("\x02")
                fields[key] = value
            # line and branch points both name the lines of their block
            if not fields.get("page", "").startswith(("v_line/", "v_branch/")):
                continue
            lines = set()
            for part in fields.get("S", "").split(","):
                if "-" in part:
                    first, last = part.split("-")
                    lines.update(range(int(first), int(last) + 1))
                elif part:
                    lines.add(int(part))
            yield fields["f"], fields.get("o", ""), lines, int(match.group(2))


def read_exclusions(path):
    """Each line: file, first line, last line, reason."""
    exclusions = []
    if not path:
        return exclusions
    with open(path) as listing:
        for number, text in enumerate(listing, 1):
            text = text.split("#", 1)[0].strip()
            if not text:
                continue
            parts = text.split(None, 3)
            if len(parts) < 4:
                sys.exit(f"{path}:{number}: an exclusion needs a file, two line numbers and a reason")
            exclusions.append((parts[0], int(parts[1]), int(parts[2]), parts[3]))
    return exclusions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--binary", required=True)
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL files that count")
    parser.add_argument("--extra", nargs="*", default=[], help="coverage files of other benches")
    parser.add_argument("--exclude", default="", help="listed line ranges that do not count")
    parser.add_argument("--target", type=float, default=90.0)
    parser.add_argument("--reuse", action="store_true",
                        help="keep a case's coverage file and log from an earlier run")
    parser.add_argument("cases", nargs="+")
    args = parser.parse_args()

    if not os.access(args.binary, os.X_OK):
        sys.exit(f"coverage: testbench binary missing: {args.binary}")
    os.makedirs(args.out_dir, exist_ok=True)

    # run every case with its own coverage file
    print(f"coverage: running {len(args.cases)} cases with {args.jobs} jobs in {args.out_dir}", flush=True)
    data_files, broken, failing = [], [], []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_case, args.binary, case, args.out_dir, args.timeout, args.reuse)
                   for case in args.cases]
        for future in concurrent.futures.as_completed(futures):
            name, code, summary, elapsed, data_path = future.result()
            result = f"{summary[0]} passed, {summary[1]} failed" if summary else "no summary line"
            print(f"coverage: {name}: exit {code}, {result}, {elapsed:.0f} s", flush=True)
            if data_path:
                data_files.append(data_path)
            else:
                broken.append(name)
            if code not in (0, "reused") or not summary or summary[1] > 0:
                failing.append(name)
    if failing:
        print(f"coverage: cases with failed checks, counted all the same: {', '.join(sorted(failing))}")
    if broken:
        sys.exit(f"coverage: no coverage file from {', '.join(sorted(broken))}")
    for extra in args.extra:
        if not os.path.exists(extra):
            sys.exit(f"coverage: missing coverage file {extra}")

    # merge for verilator_coverage's own annotation
    top_merged = os.path.join(args.out_dir, "top.dat")
    all_merged = os.path.join(args.out_dir, "merged.dat")
    subprocess.run(["verilator_coverage", "--write", top_merged] + sorted(data_files), check=True)
    subprocess.run(["verilator_coverage", "--write", all_merged, top_merged] + args.extra, check=True)
    subprocess.run(["verilator_coverage", "--annotate", os.path.join(args.out_dir, "annotated"),
                    "--annotate-min", "1", top_merged], check=True, stdout=subprocess.DEVNULL)

    rtl = {os.path.normpath(path) for path in args.rtl}
    exclusions = read_exclusions(args.exclude)
    for path, first, last, reason in exclusions:
        print(f"coverage: excluded {path}:{first}-{last}, {reason}")
    top = line_sets(top_merged, rtl, exclusions)
    merged = line_sets(all_merged, rtl, exclusions)

    print(f"{'File':36} {'Lines':>6} {'Top-level':>16} {'With unit benches':>18}")
    totals = [0, 0, 0]
    report = []
    for path in sorted(rtl):
        lines, top_hit = top[path]
        _, all_hit = merged[path]
        totals[0] += len(lines)
        totals[1] += len(top_hit)
        totals[2] += len(all_hit)
        print(f"{path:36} {len(lines):6} {len(top_hit):7} {percent(top_hit, lines):>8} "
              f"{len(all_hit):8} {percent(all_hit, lines):>9}")
        if not lines:
            report.append(f"{path}: no line coverage points")
        else:
            report.append(f"{path}: top-level missed {compress(sorted(lines - top_hit))}")
            report.append(f"{path}: with units missed {compress(sorted(lines - all_hit))}")
    with open(os.path.join(args.out_dir, "missed.txt"), "w") as listing:
        listing.write("\n".join(report) + "\n")
    if totals[0] == 0:
        sys.exit("coverage: no RTL line coverage points found")
    top_percent = 100.0 * totals[1] / totals[0]
    all_percent = 100.0 * totals[2] / totals[0]
    print(f"{'total':36} {totals[0]:6} {totals[1]:7} {top_percent:7.1f}% {totals[2]:8} {all_percent:8.1f}%")
    print(f"coverage: missed lines listed in {os.path.join(args.out_dir, 'missed.txt')}")
    empty = [path for path in sorted(rtl) if not merged[path][0]]
    if empty:
        print(f"coverage: Verilator gave no line points to {', '.join(empty)}, so they are outside the figure")
    print(f"coverage: with the unit testbenches {all_percent:.1f}%")
    if top_percent < args.target:
        print(f"coverage: the top-level testbench reaches {top_percent:.1f}% of RTL lines, "
              f"below the {args.target:.0f}% target")
        sys.exit(1)
    print(f"coverage: the top-level testbench reaches {top_percent:.1f}% of RTL lines, "
          f"target {args.target:.0f}% met")


def line_sets(path, rtl, exclusions):
    """Coverable and hit lines of every RTL file, less the listed exclusions.

    A line counts as hit when a point that spans it was hit in any instance.
    """
    coverable = collections.defaultdict(set)
    hit = collections.defaultdict(set)
    for name, comment, lines, count in parse_points(path):
        name = os.path.normpath(os.path.relpath(name) if os.path.isabs(name) else name)
        if name not in rtl:
            continue
        coverable[name] |= lines
        if count > 0:
            hit[name] |= lines
    result = {}
    for name in rtl:
        lines = set(coverable[name])
        for excluded, first, last, reason in exclusions:
            if excluded == name:
                lines -= set(range(first, last + 1))
        result[name] = (lines, hit[name] & lines)
    return result


def percent(part, whole):
    return f"{100.0 * len(part) / len(whole):.1f}%" if whole else "-"


def compress(numbers):
    ranges, start, previous = [], None, None
    for number in numbers:
        if start is None:
            start = previous = number
        elif number == previous + 1:
            previous = number
        else:
            ranges.append(f"{start}-{previous}" if previous > start else f"{start}")
            start = previous = number
    if start is not None:
        ranges.append(f"{start}-{previous}" if previous > start else f"{start}")
    return ",".join(ranges) if ranges else "none"


if __name__ == "__main__":
    main()
