#!/usr/bin/env python3
"""Planted-bug check: draw faults into a table, then show that the checks catch each one.

  plant_bugs.py draw --seed N --count K [--table T]   add K rows to the table
  plant_bugs.py run [--table T] [--row ID]            plant each row in a copy and run its check

A row names a file, the text of the line it hits and an operator from the fixed
list below. When the line has been edited since the draw, the row follows the
most similar line of the same file, so the same fault stays on the same logic.
"""
import argparse
import csv
import difflib
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile

from run_checks import FAIL_LINE, known_misses

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join("tests", "cases", "planted_bugs.tsv")
FIELDS = ["id", "file", "operator", "line"]

# operators: name -> (applies to line, rewrite line)
SWAPS = [("==", "!="), ("!=", "=="), ("&&", "||"), ("||", "&&"), (" + ", " - "), (" - ", " + "),
         (" < ", " >= "), (" > ", " <= "), (" <= ", " > "), (" >= ", " < ")]


DECLARATION = re.compile(r"^\s*(input|output|inout|logic|wire|reg|parameter|localparam|typedef|module|import|"
                         r"package|function|task|genvar|end|begin|\)|\.|\w+\s+#\(|\w+\s+\w+\s*\()")


def _is_code(line):
    text = line.strip()
    if not text or text.startswith("//") or text.startswith("#"):
        return False
    return not DECLARATION.match(line)


def _negate_if(line):
    match = re.search(r"\bif\s*\((.*)\)", line)
    if not match:
        return None
    return line[:match.start(1)] + "!(" + match.group(1) + ")" + line[match.end(1):]


def _swap_operator(line):
    if "<=" in line and re.search(r"\w\s*<=", line.split("//")[0]) and "if" not in line:
        body = line.split("<=", 1)
        head, tail = body[0] + "<=", body[1]
    else:
        head, tail = "", line
    for old, new in SWAPS:
        if old in tail.split("//")[0]:
            return head + tail.replace(old, new, 1)
    return None


def _off_by_one(line):
    code = line.split("//")[0]
    match = re.search(r"(?<![\w'.])(\d+)'d(\d+)|(?<![\w'.])(\d+)(?![\w'.])", code)
    if not match:
        return None
    if match.group(2) is not None:
        value = int(match.group(2)) + 1
        return line[:match.start()] + f"{match.group(1)}'d{value}" + line[match.end():]
    value = int(match.group(3)) + 1
    return line[:match.start()] + str(value) + line[match.end():]


def _stuck_zero(line):
    match = re.match(r"(\s*[\w\[\]\.:]+\s*<=\s*)([^;]+);", line)
    if not match or match.group(2).strip() in ("'0", "1'b0", "0"):
        return None
    return match.group(1) + "'0;" + line[match.end():]


def _lpf_io_type(line):
    if "IO_TYPE=LVDS" in line:
        return line.replace("IO_TYPE=LVDS", "IO_TYPE=LVCMOS25", 1)
    if "IO_TYPE=LVCMOS25" in line:
        return line.replace("IO_TYPE=LVCMOS25", "IO_TYPE=LVCMOS33", 1)
    return None


def _lpf_frequency(line):
    match = re.search(r"(FREQUENCY\s+(?:PORT|NET)\s+\S+\s+)([\d.]+)(\s*MHZ)", line, re.IGNORECASE)
    if not match:
        return None
    value = float(match.group(2)) / 2
    return line[:match.start(2)] + f"{value:g}" + line[match.end(2):]


OPERATORS = {
    "negate-condition": (".sv", _negate_if),
    "swap-operator": (".sv", _swap_operator),
    "off-by-one": (".sv", _off_by_one),
    "stuck-zero": (".sv", _stuck_zero),
    "lpf-io-type": (".lpf", _lpf_io_type),
    "lpf-frequency": (".lpf", _lpf_frequency),
}

# which check must catch a fault, by file
CHECKS = [
    ("constraints/", "make pin-check"),
    ("rtl/fit/", "make tb-fit"),
    ("rtl/buffer/", "make tb-buffer"),
    ("rtl/link/", "make tb-link"),
    ("rtl/group/", "make tb-group"),
    ("rtl/builder/", "make tb-builder"),
    ("rtl/", "make tb-top-short"),
]


def check_for(path):
    for prefix, command in CHECKS:
        if path.startswith(prefix):
            return command
    raise SystemExit(f"no check is assigned to {path}")


def candidate_files():
    listed = subprocess.run(["git", "ls-files", "rtl", "constraints"], cwd=ROOT, check=True,
                            capture_output=True, text=True).stdout.split()
    return [path for path in listed if path.endswith((".sv", ".lpf")) and "/common/" not in path
            and not path.endswith("_pkg.sv")]


def read_table(path):
    if not os.path.exists(path):
        return []
    with open(path, newline="") as handle:
        rows = [row for row in csv.DictReader((line for line in handle if not line.startswith("#")),
                                              delimiter="\t")]
    for row in rows:
        if set(row) != set(FIELDS) or row["operator"] not in OPERATORS:
            raise SystemExit(f"unreadable row in {path}: {row}")
    return rows


def write_table(path, rows):
    with open(path, "w", newline="") as handle:
        handle.write("# planted-bug table, rows added by scripts/plant_bugs.py draw; never edited by hand\n")
        writer = csv.DictWriter(handle, FIELDS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def draw(args):
    table = os.path.join(ROOT, args.table)
    rows = read_table(table)
    generator = random.Random(args.seed)
    files = candidate_files()
    lpf_files = [path for path in files if path.endswith(".lpf")]
    next_id = max([int(row["id"]) for row in rows] + [0]) + 1
    wanted_lpf = not any(row["file"].endswith(".lpf") for row in rows)
    added = 0
    tries = 0
    while added < args.count:
        tries += 1
        if tries > 10000:
            raise SystemExit("could not draw enough lines")
        pool = lpf_files if wanted_lpf else files
        path = generator.choice(pool)
        with open(os.path.join(ROOT, path)) as handle:
            lines = handle.read().splitlines()
        number = generator.randrange(len(lines))
        line = lines[number]
        if not _is_code(line):
            continue
        suffix = os.path.splitext(path)[1]
        names = [name for name, (kind, _) in OPERATORS.items() if kind == suffix]
        generator.shuffle(names)
        for name in names:
            if OPERATORS[name][1](line) not in (None, line):
                rows.append({"id": str(next_id), "file": path, "operator": name, "line": line.strip()})
                next_id += 1
                added += 1
                wanted_lpf = False
                break
    write_table(table, rows)
    print(f"{added} rows added to {args.table}")


def locate(lines, text):
    stripped = [line.strip() for line in lines]
    if text in stripped:
        return stripped.index(text)
    best = difflib.get_close_matches(text, stripped, n=1, cutoff=0.6)
    if not best:
        return None
    return stripped.index(best[0])


def plant(copy, row):
    path = os.path.join(copy, row["file"])
    with open(path) as handle:
        lines = handle.read().split("\n")
    number = locate(lines, row["line"])
    if number is None:
        raise RuntimeError(f"line of row {row['id']} no longer found in {row['file']}")
    changed = OPERATORS[row["operator"]][1](lines[number])
    if changed in (None, lines[number]):
        raise RuntimeError(f"operator {row['operator']} does not apply to line {number + 1} of {row['file']}")
    lines[number] = changed
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return number + 1, changed.strip()


def run(args):
    rows = read_table(os.path.join(ROOT, args.table))
    if args.row:
        rows = [row for row in rows if row["id"] in args.row]
    if not rows:
        raise SystemExit("no planted-bug rows to run")
    tracked = subprocess.run(["git", "ls-files"], cwd=ROOT, check=True, capture_output=True,
                             text=True).stdout.split("\n")
    misses = known_misses(os.path.join(ROOT, "tests", "known_misses.tsv"))
    missed = 0
    for row in rows:
        copy = tempfile.mkdtemp(prefix=f"planted{row['id']}_")
        try:
            for path in filter(None, tracked):
                target = os.path.join(copy, path)
                os.makedirs(os.path.dirname(target), exist_ok=True)
                if os.path.isfile(os.path.join(ROOT, path)):
                    shutil.copy2(os.path.join(ROOT, path), target)
            number, changed = plant(copy, row)
            command = check_for(row["file"])
            result = subprocess.run(command + " BUILD=build", shell=True, cwd=copy,
                                    capture_output=True, text=True, timeout=args.timeout)
            output = result.stdout + result.stderr
            failed_check = re.search(r"^\S*\s*\d+ passed, [1-9]\d* failed", output, re.MULTILINE) or \
                re.search(r"FAILED|\bFAIL\b", output)
            if result.returncode != 0 and not failed_check:
                print(output[-3000:])
                raise RuntimeError(f"row {row['id']} did not build or its check did not run to a verdict")
            # A listed miss fails with or without the fault, so only another failing test catches it.
            failing = set(FAIL_LINE.findall(output))
            listed = misses.get(command.split()[1], {})
            caught = result.returncode != 0 and (not failing or any(test not in listed for test in failing))
            state = "caught" if caught else "MISSED"
            print(f"row {row['id']}: {row['operator']} at {row['file']}:{number}: {state} by {command}")
            if not caught:
                missed += 1
                print(f"  planted line: {changed}")
        finally:
            shutil.rmtree(copy, ignore_errors=True)
    print(f"{len(rows) - missed} passed, {missed} failed")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--count", type=int, required=True)
    draw_parser.add_argument("--table", default=TABLE)
    run_parser = sub.add_parser("run")
    run_parser.add_argument("--table", default=TABLE)
    run_parser.add_argument("--row", action="append")
    run_parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
        return 0
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
