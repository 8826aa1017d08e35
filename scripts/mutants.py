#!/usr/bin/env python3
# Planted-fault draws and runs

import argparse
import csv
import os
import random
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
TABLE = os.path.join(ROOT, "tests", "cases", "mutants", "table.tsv")
FIELDS = ["id", "file", "line", "operator", "check", "verdict", "original", "mutated"]

# check target of each file group, first match wins
CHECKS = [
    (r"^rtl/core/(stage_filter|filter_[a-z_]+)\.sv$", "filter-test"),
    (r"^rtl/core/core_registers\.sv$", "ctrl-test"),
    (r"^rtl/ctrl/register_(block|bridge)\.sv$", "ctrl-test"),
    (r"^rtl/host/[a-z_]+\.sv$", "host-test"),
    (r"^rtl/core/[a-z_]+\.sv$", "core-test"),
    (r"^rtl/lib/[a-z_]+\.sv$", "lib-test"),
    (r"^rtl/link/[a-z_]+\.sv$", "link-test"),
    (r"^constraints/[a-z_]+\.lpf$", "pins"),
    (r"^model/halo_model\.cpp$", "model-test"),
]

SWAPS = {"<": "<=", "<=": "<", ">": ">=", ">=": ">", "==": "!=", "!=": "==",
         "&&": "||", "||": "&&"}


def inside_parens(text, position):
    depth = 0
    for char in text[:position]:
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
    return depth > 0


def code_part(text, comment):
    cut = text.find(comment)
    return text if cut < 0 else text[:cut]


# operators: each returns the candidate mutations of one line
def op_relational(text, comment):
    body = code_part(text, comment)
    found = []
    for match in re.finditer(r"(?<=\s)(<=|>=|<|>)(?=\s)", body):
        if inside_parens(body, match.start()):
            token = match.group(1)
            found.append(text[:match.start()] + SWAPS[token] + text[match.end():])
    return found


def op_equality(text, comment):
    body = code_part(text, comment)
    return [text[:m.start()] + SWAPS[m.group(1)] + text[m.end():]
            for m in re.finditer(r"(==|!=)(?!=)", body)]


def op_logical(text, comment):
    body = code_part(text, comment)
    return [text[:m.start()] + SWAPS[m.group(1)] + text[m.end():]
            for m in re.finditer(r"(&&|\|\|)", body)]


def op_constant(text, comment):
    body = code_part(text, comment)
    found = []
    for match in re.finditer(r"(?<![\w'\[:.])(\d+)(?![\w'\]:.])", body):
        if inside_brackets(body, match.start()):
            continue
        value = int(match.group(1))
        found.append(text[:match.start()] + str(value + 1) + text[match.end():])
    return found


def inside_brackets(text, position):
    return text[:position].count("[") > text[:position].count("]")


def op_negation(text, comment):
    body = code_part(text, comment)
    return [text[:m.start()] + text[m.start() + 1:]
            for m in re.finditer(r"[!~](?=[A-Za-z_(])", body)]


def op_lpf_standard(text, comment):
    swaps = {"IO_TYPE=LVDS ": "IO_TYPE=LVCMOS25 ", "IO_TYPE=LVCMOS18": "IO_TYPE=LVCMOS25",
             "IO_TYPE=LVCMOS25": "IO_TYPE=LVCMOS18"}
    for old, new in swaps.items():
        if old in text:
            return [text.replace(old, new, 1)]
    return []


def op_lpf_frequency(text, comment):
    match = re.search(r"(FREQUENCY .* )([\d.]+)( MHZ)", text)
    if not match:
        return []
    halved = float(match.group(2)) / 2
    return [text[:match.start(2)] + f"{halved:.1f}" + text[match.end(2):]]


OPERATORS = {
    "relational": (op_relational, (".sv", ".cpp")),
    "equality": (op_equality, (".sv", ".cpp")),
    "logical": (op_logical, (".sv", ".cpp")),
    "constant": (op_constant, (".sv", ".cpp")),
    "negation": (op_negation, (".sv", ".cpp")),
    "io-standard": (op_lpf_standard, (".lpf",)),
    "frequency": (op_lpf_frequency, (".lpf",)),
}


def check_for(path):
    for pattern, target in CHECKS:
        if re.match(pattern, path):
            return target
    return None


def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def write_table(rows):
    os.makedirs(os.path.dirname(TABLE), exist_ok=True)
    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, FIELDS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def draw(args):
    rows = read_table()
    generator = random.Random(args.seed)
    next_id = max([int(row["id"]) for row in rows], default=0) + 1
    for path in args.files:
        check = check_for(path)
        if check is None:
            sys.exit(f"mutants: no check is known for {path}")
        comment = "#" if path.endswith(".lpf") else "//"
        lines = open(os.path.join(ROOT, path)).read().split("\n")
        candidates = []
        for number, text in enumerate(lines, 1):
            if text.strip().startswith(comment):
                continue
            for name, (operator, suffixes) in OPERATORS.items():
                if path.endswith(suffixes):
                    for mutated in operator(text, comment):
                        candidates.append((number, name, text, mutated))
        if not candidates:
            sys.exit(f"mutants: no line of {path} takes an operator")
        for _ in range(args.count):
            number, name, text, mutated = generator.choice(candidates)
            rows.append({"id": str(next_id), "file": path, "line": str(number), "operator": name,
                         "check": check, "verdict": "live", "original": text, "mutated": mutated})
            print(f"mutants: drew {next_id} {path}:{number} {name} for {check}")
            next_id += 1
    write_table(rows)


def locate(row):
    lines = open(os.path.join(ROOT, row["file"])).read().split("\n")
    number = int(row["line"])
    if number <= len(lines) and lines[number - 1] == row["original"]:
        return lines, number
    matches = [index + 1 for index, text in enumerate(lines) if text == row["original"]]
    if len(matches) == 1:
        return lines, matches[0]
    return lines, None


def copy_tree(destination):
    files = subprocess.run(["git", "ls-files", "-z"], cwd=ROOT, check=True,
                           capture_output=True).stdout.decode().split("\0")
    for path in filter(None, files):
        source = os.path.join(ROOT, path)
        if not os.path.isfile(source):
            continue
        target = os.path.join(destination, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(source, target)


def run_one(row, build, timeout):
    lines, number = locate(row)
    if number is None:
        return row, "gone", "the drawn line is no longer in the file"
    work = os.path.join(build, f"mutant{row['id']}")
    shutil.rmtree(work, ignore_errors=True)
    source = os.path.join(work, "src")
    copy_tree(source)
    lines[number - 1] = row["mutated"]
    with open(os.path.join(source, row["file"]), "w") as handle:
        handle.write("\n".join(lines))
    log = os.path.join(work, "check.log")
    started = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["make", "-C", source, f"BUILD={work}/build", row["check"]],
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return row, "timeout", f"check ran past {timeout} s"
    seconds = time.time() - started
    if result.returncode == 0:
        return row, "missed", f"{row['check']} passed in {seconds:.0f} s"
    return row, "caught", f"{row['check']} failed in {seconds:.0f} s, log {log}"


def run(args):
    rows = read_table()
    if not rows:
        sys.exit("mutants: the table is empty")
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)
    selected = [row for row in rows if row["verdict"] == "live"
                and (not args.ids or row["id"] in args.ids.split(","))]
    print(f"mutants: running {len(selected)} planted faults, {args.jobs} at a time")
    with ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda row: run_one(row, build, args.timeout), selected))
    caught = missed = gone = 0
    kinds = set()
    for row, outcome, detail in results:
        print(f"mutants: {row['id']} {row['file']}:{row['line']} {row['operator']}: {outcome} ({detail})")
        if outcome == "caught":
            caught += 1
            kinds.add("constraints" if row["file"].endswith(".lpf") else "design")
        elif outcome == "gone":
            gone += 1
        else:
            missed += 1
    for row in rows:
        if row["verdict"] != "live":
            print(f"mutants: {row['id']} {row['file']}:{row['line']} listed as {row['verdict']}")
    print(f"mutants: {caught} caught, {missed} missed or timed out, {gone} gone")
    if missed or gone or caught < 3 or kinds != {"constraints", "design"}:
        print("mutants: FAILED (every live fault must be caught and its line found, at least "
              "three, one of them in the constraints)")
        print(f"{caught} passed, {missed + gone + max(0, 3 - caught)} failed")
        sys.exit(1)
    print(f"{caught} passed, 0 failed")


def main():
    parser = argparse.ArgumentParser(description="planted-fault draws and runs")
    commands = parser.add_subparsers(dest="command", required=True)
    drawing = commands.add_parser("draw")
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--count", type=int, default=1)
    drawing.add_argument("files", nargs="+")
    running = commands.add_parser("run")
    running.add_argument("--build", default=os.path.join(ROOT, "build", "mutants"))
    running.add_argument("--jobs", type=int, default=4)
    running.add_argument("--timeout", type=int, default=900)
    running.add_argument("--ids", default="", help="comma-separated row ids, all live rows if empty")
    args = parser.parse_args()
    draw(args) if args.command == "draw" else run(args)


if __name__ == "__main__":
    main()
