#!/usr/bin/env python3
"""Planted faults: draw them into the committed table, and run each against its check."""

import argparse
import csv
import os
import random
import re
import shutil
import subprocess
import sys
import time

TABLE = "tests/cases/mutations.csv"
FIELDS = ["id", "file", "line", "operator", "original", "mutated", "check", "status"]


# OPERATORS

def relational_flip(text):
    # '<=' is left alone because in RTL it is mostly a non-blocking assignment.
    match = re.search(r"(?<![<>=!])(==|!=|>=)(?!=)", text)
    if not match:
        return None
    flipped = {"==": "!=", "!=": "==", ">=": "<"}[match.group(1)]
    return text[:match.start()] + flipped + text[match.end():]


def arithmetic_swap(text):
    match = re.search(r"(?<=[\w)\]]) ([+-]) (?=[\w(])", text)
    if not match:
        return None
    swapped = "-" if match.group(1) == "+" else "+"
    return text[:match.start()] + f" {swapped} " + text[match.end():]


def constant_off_by_one(text):
    match = re.search(r"(?<![\w'.$])(\d+)(?![\w'.])", text)
    if not match:
        return None
    return text[:match.start()] + str(int(match.group(1)) + 1) + text[match.end():]


def io_type_change(text):
    for old, new in (("IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS25"), ("IO_TYPE=LVDS", "IO_TYPE=LVCMOS25")):
        if old in text:
            return text.replace(old, new, 1)
    return None


OPERATORS = {
    "relational-flip": relational_flip,
    "arithmetic-swap": arithmetic_swap,
    "constant-off-by-one": constant_off_by_one,
    "io-type-change": io_type_change,
}


def load_table(path):
    if not os.path.exists(path):
        return []
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle))


def save_table(path, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def candidates(path, operators, taken):
    result = []
    for number, text in enumerate(open(path).read().split("\n"), start=1):
        stripped = text.strip()
        if not stripped or stripped.startswith(("//", "#", "*")) or (path, str(number)) in taken:
            continue
        for operator in operators:
            mutated = OPERATORS[operator](text)
            if mutated and mutated != text:
                result.append((number, operator, text, mutated))
    return result


# DRAW
# Rows are only ever appended. A row leaves the table only when its line is gone or it
# does not build, and a fault shown equivalent stays with status 'equivalent'. A fault
# found outside the draw is appended by hand with status 'reported' and runs as drawn.

def draw(args):
    rows = load_table(args.table)
    rng = random.Random(args.seed)
    pairs = [item.split("=", 1) for item in args.file_check]
    taken = {(row["file"], row["line"]) for row in rows}
    for _ in range(args.count):
        path, check = rng.choice(pairs)
        if not os.path.exists(path):
            sys.exit(f"{path} does not exist")
        operators = args.operator or [name for name in OPERATORS if name != "io-type-change"]
        lines = candidates(path, operators, taken)
        if not lines:
            sys.exit(f"no line of {path} takes any of {', '.join(operators)}")
        number, operator, original, mutated = rng.choice(lines)
        rows.append({"id": str(len(rows) + 1), "file": path, "line": str(number),
                     "operator": operator, "original": original, "mutated": mutated,
                     "check": check, "status": "drawn"})
        taken.add((path, str(number)))
        print(f"{rows[-1]['id']}: {path}:{number} {operator} -> {check}")
    save_table(args.table, rows)


# RUN

def copy_tree(root):
    listed = subprocess.run(["git", "ls-files", "-z"], capture_output=True, text=True, check=True)
    for name in filter(None, listed.stdout.split("\0")):
        if os.path.isfile(name):
            target = os.path.join(root, name)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copy2(name, target)
    os.makedirs(os.path.join(root, "build"), exist_ok=True)


def apply_fault(root, row):
    """Plant the fault on its line, or on the one line that still reads the same after an edit."""
    path = os.path.join(root, row["file"])
    lines = open(path).read().split("\n")
    index = int(row["line"]) - 1
    if index >= len(lines) or lines[index] != row["original"]:
        matches = [n for n, text in enumerate(lines) if text == row["original"]]
        if len(matches) != 1:
            return False
        index = matches[0]
    lines[index] = row["mutated"]
    open(path, "w").write("\n".join(lines))
    return True


# A check that stops while Verilator, Icarus or slang compile the copy has seen
# a lint warning or a build error, not the changed behaviour.
COMPILE_STOPS = re.compile(r"%Error: Exiting due to|error\(s\) during elaboration|I give up\."
                           r"|^Build failed:", re.MULTILINE)
# make echoes its recipes, and a recipe that greps for ERROR is not a failure.
FIRST_FAILURE = re.compile(r"^(?!.*\bgrep\b).*(ERROR|FAIL|[Mm]ismatch).*$", re.MULTILINE)


def is_constraint(path):
    return path.endswith(".lpf") or path.startswith("scripts/flow/")


def run(args):
    rows = load_table(args.table)
    for row in rows:
        if row["status"] == "equivalent":
            print(f"fault {row['id']} ({row['file']}:{row['line']} {row['operator']}): "
                  f"equivalent, not run")
    rows = [row for row in rows if row["status"] != "equivalent"]
    if len(rows) < 3:
        print(f"{args.table} holds {len(rows)} live faults, at least 3 are needed")
        return 1
    if not any(is_constraint(row["file"]) for row in rows):
        print(f"{args.table} holds no live fault in constraints or flow settings")
        return 1
    if args.only:
        rows = [row for row in rows if row["id"] in args.only]
    work = os.path.abspath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    missed = 0
    for row in rows:
        root = os.path.join(work, f"fault{row['id']}")
        copy_tree(root)
        label = f"fault {row['id']} ({row['file']}:{row['line']} {row['operator']})"
        if not apply_fault(root, row):
            print(f"{label}: the line is gone, take the row out and draw another")
            missed += 1
            continue
        start = time.time()
        try:
            # The caller's make variables would send the copy's build into the
            # caller's own build folder, so the copy runs without them.
            environment = {key: value for key, value in os.environ.items()
                           if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES",
                                          "BUILD")}
            result = subprocess.run(["make", "--no-print-directory", "-C", root, row["check"]],
                                    capture_output=True, text=True, timeout=args.timeout,
                                    env=environment)
            output = result.stdout + result.stderr
            failed = result.returncode != 0
        except subprocess.TimeoutExpired:
            failed, output = False, "time-out\n"
        with open(os.path.join(root, "check.log"), "w") as handle:
            handle.write(output)
        seconds = time.time() - start
        if failed and COMPILE_STOPS.search(output):
            print(f"{label}: NOT caught, {row['check']} stopped compiling the copy "
                  f"in {seconds:.0f} s (lint or build, see check.log)")
            missed += 1
        elif failed:
            first = FIRST_FAILURE.search(output)
            reason = f": {first.group(0).strip()}" if first else ""
            print(f"{label}: caught by {row['check']} in {seconds:.0f} s{reason}")
        else:
            print(f"{label}: NOT caught by {row['check']} in {seconds:.0f} s")
            missed += 1
    print(f"{len(rows) - missed} of {len(rows)} planted faults caught")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", default=TABLE)
    commands = parser.add_subparsers(dest="command", required=True)
    draw_parser = commands.add_parser("draw")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--count", type=int, default=1)
    draw_parser.add_argument("--file-check", action="append", required=True, metavar="FILE=TARGET")
    draw_parser.add_argument("--operator", action="append", choices=sorted(OPERATORS))
    run_parser = commands.add_parser("run")
    run_parser.add_argument("--work", default="build/mutants")
    run_parser.add_argument("--timeout", type=int, default=900)
    run_parser.add_argument("--only", action="append")
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
        return 0
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
