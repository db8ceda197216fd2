#!/usr/bin/env python3
"""Line coverage of the RTL, merged from the coverage files of the testbench runs."""

import argparse
import collections
import glob
import os
import re
import subprocess
import sys

HEADER = "# SystemC::Coverage-3"
POINT = re.compile(r"^C '([^']*)' (\d+)$")
FIELD = re.compile("\x01([^\x02]*)\x02([^\x01]*)")
GROUPS = ("rtl/slice", "rtl/wrappers", "fpga")


class CoverageError(Exception):
    pass


def read_runs(manifest):
    """Runs as (status, coverage file, testbench label), in the order they ended."""
    try:
        with open(manifest) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CoverageError(f"cannot read the run list {manifest}: {error.strerror}")
    runs = []
    for number, line in enumerate(lines, 1):
        parts = line.split()
        if len(parts) != 3 or not re.fullmatch(r"\d+", parts[0]):
            raise CoverageError(f"{manifest}:{number}: unparsed line '{line}'")
        runs.append((int(parts[0]), parts[1], parts[2]))
    if not runs:
        raise CoverageError(f"{manifest} lists no run")
    return runs


def check_file(path):
    """Number of coverage points in one file; any other content is an error."""
    try:
        with open(path, encoding="latin-1") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CoverageError(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0] != HEADER:
        raise CoverageError(f"{path} is not a Verilator coverage file")
    points = 0
    for number, line in enumerate(lines[1:], 2):
        if not line or line.startswith("#"):
            continue
        match = POINT.match(line)
        if not match or not dict(FIELD.findall(match.group(1))).get("f"):
            raise CoverageError(f"{path}:{number}: unparsed line")
        points += 1
    if points == 0:
        raise CoverageError(f"{path} holds no coverage point")
    return points


def read_info(path):
    """Line counts per source file from an lcov file."""
    lines = collections.defaultdict(dict)
    source = None
    try:
        with open(path) as handle:
            content = handle.read().splitlines()
    except OSError as error:
        raise CoverageError(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(content, 1):
        if line.startswith("SF:"):
            source = os.path.normpath(line[3:])
        elif line.startswith("DA:") and source:
            fields = line[3:].split(",")
            if len(fields) < 2 or not all(re.fullmatch(r"\d+", f) for f in fields[:2]):
                raise CoverageError(f"{path}:{number}: unparsed line '{line}'")
            line_number, count = int(fields[0]), int(fields[1])
            lines[source][line_number] = max(count, lines[source].get(line_number, 0))
        elif line == "end_of_record":
            source = None
        elif not re.match(r"^(TN|FN|FNDA|FNF|FNH|BRDA|BRF|BRH|LF|LH):", line):
            raise CoverageError(f"{path}:{number}: unparsed line '{line}'")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runs", required=True, help="run list written by the instrumented binaries")
    parser.add_argument("--expect", nargs="+", required=True,
                        help="testbench labels that must have a passing run")
    parser.add_argument("--work", required=True, help="folder for the merged files")
    parser.add_argument("--goal", type=float, default=90.0, help="percent of lines")
    parser.add_argument("--least", type=int, default=6, help="least-covered files listed")
    parser.add_argument("--no-points", nargs="*", default=[],
                        help="RTL files that are known to hold no coverage point")
    args = parser.parse_args()

    try:
        runs = read_runs(args.runs)
        used, notes = [], []
        passed = collections.Counter()
        for status, path, label in runs:
            if status == 0:
                check_file(path)
                passed[label] += 1
                used.append(path)
            elif os.path.getsize(path) if os.path.exists(path) else 0:
                check_file(path)
                used.append(path)
                notes.append(f"{label} exited {status}, its coverage is counted")
            else:
                notes.append(f"{label} exited {status} without coverage")
        missing = [label for label in args.expect if passed[label] == 0]
        if missing:
            raise CoverageError("no passing run with coverage of " + ", ".join(missing))
        unexpected = sorted(set(passed) - set(args.expect))
        if unexpected:
            raise CoverageError("runs of testbenches not expected: " + ", ".join(unexpected))

        os.makedirs(args.work, exist_ok=True)
        merged = os.path.join(args.work, "merged.dat")
        info = os.path.join(args.work, "merged.info")
        for stale in (merged, info):
            if os.path.exists(stale):
                os.remove(stale)
        command = ["verilator_coverage", "--write", merged, "--write-info", info,
                   "--annotate", os.path.join(args.work, "annotate")] + used
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            raise CoverageError("verilator_coverage failed: " + result.stderr.strip()[-500:])
        lines = read_info(info)
    except CoverageError as error:
        print(f"coverage: {error}")
        print("FAIL")
        return 1

    # FILES
    rows = []
    uncounted = []
    listed = []
    counted_listed = []
    sources = [source for group in GROUPS for source in sorted(glob.glob(os.path.join(group, "*.sv")))]
    for source in sources:
        counts = lines.get(os.path.normpath(source), {})
        if source in args.no_points:
            if counts:
                counted_listed.append(source)
            else:
                listed.append(source)
                continue
        if not counts:
            uncounted.append(source)
            continue
        hit = sum(1 for count in counts.values() if count > 0)
        rows.append((source, hit, len(counts)))

    print(f"{len(runs)} runs, {len(used)} coverage files merged")
    for label in args.expect:
        print(f"  {passed[label]:3d} passing runs of {label}")
    for note in notes:
        print(f"  {note}")
    print()
    print(f"{'File':<34} {'Hit':>6} {'Lines':>6} {'Share':>7}")
    for source, hit, total in rows:
        print(f"{source:<34} {hit:>6} {total:>6} {100.0 * hit / total:>6.1f}%")
    for source in listed:
        print(f"{source:<34} {'':>6} {'':>6}  no coverage point, as listed")
    for source in uncounted:
        print(f"{source:<34} {'':>6} {'':>6}  no coverage point")

    hit_sum = sum(hit for _, hit, _ in rows)
    line_sum = sum(total for _, _, total in rows)
    share = 100.0 * hit_sum / line_sum if line_sum else 0.0
    print(f"{'Total':<34} {hit_sum:>6} {line_sum:>6} {share:>6.1f}%")
    print()
    print("Least covered:")
    for source, hit, total in sorted(rows, key=lambda row: row[1] / row[2])[:args.least]:
        print(f"  {source} {100.0 * hit / total:.1f}% ({total - hit} lines never hit)")

    # An unlisted RTL file without any point was compiled into no testbench.
    failures = []
    if uncounted:
        failures.append("no coverage point in " + ", ".join(uncounted))
    if counted_listed:
        failures.append("listed without coverage points but counted: " + ", ".join(counted_listed))
    missing_files = sorted(set(args.no_points) - set(sources))
    if missing_files:
        failures.append("listed files not found: " + ", ".join(missing_files))
    if share < args.goal:
        failures.append(f"total {share:.1f}% under the goal of {args.goal:.0f}%")
    for failure in failures:
        print(f"coverage: {failure}")
    print("FAIL" if failures else f"PASS, total {share:.1f}% against the goal of {args.goal:.0f}%")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
