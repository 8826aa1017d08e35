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


def run_case(binary, case, out_dir, timeout):
    name = os.path.splitext(os.path.basename(case))[0]
    log_path = os.path.join(out_dir, name + ".log")
    data_path = os.path.join(out_dir, name + ".dat")
    if os.path.exists(data_path):
        os.remove(data_path)
    start = time.monotonic()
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
    """Yield (file, comment, lines, count) for each line coverage point."""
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
            if not fields.get("page", "").startswith("v_line/"):
                continue
            lines = set()
            for part in fields.get("S", fields.get("l", "")).split(","):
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
    parser.add_argument("cases", nargs="+")
    args = parser.parse_args()

    if not os.access(args.binary, os.X_OK):
        sys.exit(f"coverage: testbench binary missing: {args.binary}")
    os.makedirs(args.out_dir, exist_ok=True)

    # run every case with its own coverage file
    print(f"coverage: running {len(args.cases)} cases with {args.jobs} jobs in {args.out_dir}", flush=True)
    data_files, broken = [], []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_case, args.binary, case, args.out_dir, args.timeout)
                   for case in args.cases]
        for future in concurrent.futures.as_completed(futures):
            name, code, summary, elapsed, data_path = future.result()
            result = f"{summary[0]} passed, {summary[1]} failed" if summary else "no summary line"
            print(f"coverage: {name}: exit {code}, {result}, {elapsed:.0f} s", flush=True)
            if data_path:
                data_files.append(data_path)
            else:
                broken.append(name)
    if broken:
        sys.exit(f"coverage: no coverage file from {', '.join(sorted(broken))}")
    for extra in args.extra:
        if not os.path.exists(extra):
            sys.exit(f"coverage: missing coverage file {extra}")
        data_files.append(extra)

    # merge for verilator_coverage's own annotation
    merged = os.path.join(args.out_dir, "merged.dat")
    subprocess.run(["verilator_coverage", "--write", merged] + sorted(data_files), check=True)
    subprocess.run(["verilator_coverage", "--annotate", os.path.join(args.out_dir, "annotated"),
                    "--annotate-min", "1", merged], check=True, stdout=subprocess.DEVNULL)

    # a line counts when a point that spans it was hit in any instance
    rtl = {os.path.normpath(path) for path in args.rtl}
    coverable = collections.defaultdict(set)
    hit = collections.defaultdict(set)
    for path, comment, lines, count in parse_points(merged):
        path = os.path.normpath(os.path.relpath(path)) if os.path.isabs(path) else os.path.normpath(path)
        if path not in rtl:
            continue
        coverable[path] |= lines
        if count > 0:
            hit[path] |= lines

    # listed exclusions only
    excluded = collections.defaultdict(set)
    for path, first, last, reason in read_exclusions(args.exclude):
        lines = set(range(first, last + 1)) & coverable[path]
        excluded[path] |= lines
        print(f"coverage: excluded {path}:{first}-{last} ({len(lines)} lines), {reason}")

    print(f"{'File':44} {'Lines':>7} {'Hit':>7} {'Percent':>8}")
    total_lines = total_hit = 0
    report = []
    for path in sorted(rtl):
        lines = coverable[path] - excluded[path]
        lines_hit = (hit[path] & lines) - excluded[path]
        missed = sorted(lines - lines_hit)
        total_lines += len(lines)
        total_hit += len(lines_hit)
        percent = 100.0 * len(lines_hit) / len(lines) if lines else 0.0
        print(f"{path:44} {len(lines):7} {len(lines_hit):7} {percent:7.1f}%")
        if not lines:
            report.append(f"{path}: no line coverage points")
        report.append(f"{path}: missed {compress(missed)}")
    with open(os.path.join(args.out_dir, "missed.txt"), "w") as listing:
        listing.write("\n".join(report) + "\n")
    if total_lines == 0:
        sys.exit("coverage: no RTL line coverage points found")
    percent = 100.0 * total_hit / total_lines
    print(f"{'total':44} {total_lines:7} {total_hit:7} {percent:7.1f}%")
    print(f"coverage: missed lines listed in {os.path.join(args.out_dir, 'missed.txt')}")
    if percent < args.target:
        print(f"coverage: {percent:.1f}% of RTL lines is below the {args.target:.0f}% target")
        sys.exit(1)
    print(f"coverage: {percent:.1f}% of RTL lines, target {args.target:.0f}% met")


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
