#!/usr/bin/env python3
# ============================================================================
# coverage_report.py : RTL line coverage from merged Verilator data
# ============================================================================
"""Line coverage of rtl/ from a merged Verilator coverage file.

A line counts when it lies in the span of a line or branch point. It is
covered when every such point was reached at least once. The implied else of
an if without an else has no span and is left out.
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

UNITS = ("adc", "gen", "dp", "link", "mem", "host", "top", "common", "pkg")
HEADER = "# SystemC::Coverage-3"
RECORD = re.compile(r"^C '(?P<keys>[^']*)' (?P<count>\d+)$")
SPAN = re.compile(r"^\d+(-\d+)?(,\d+(-\d+)?)*$")
STATUS = re.compile(r"^(?P<run>\S+): (?P<closing>.*), exit (?P<exit>\d+), (?P<seconds>\d+) s$")
CLOSING = re.compile(r"^\d+ passed, 0 failed$")
POINT_TYPES = ("line", "branch")


class ReportError(Exception):
    pass


def span_lines(text):
    lines = []
    for part in text.split(","):
        first, _, last = part.partition("-")
        lines.extend(range(int(first), int(last or first) + 1))
    return lines


def read_points(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise ReportError(f"{path}: cannot read ({error.strerror})")
    rows = text.splitlines()
    if not rows or rows[0] != HEADER:
        raise ReportError(f"{path}: first line is not '{HEADER}'")

    # count per point, summed over instances
    points = defaultdict(int)
    for number, row in enumerate(rows[1:], start=2):
        if not row.strip():
            continue
        match = RECORD.match(row)
        if not match:
            raise ReportError(f"{path}:{number}: unparsed line: {row[:80]}")
        fields = {}
        for item in match.group("keys").split("\x01")[1:]:
            key, separator, value = item.partition("\x02")
            if not separator:
                raise ReportError(f"{path}:{number}: unparsed key in record")
            fields[key] = value
        for key in ("f", "l", "n", "t", "o"):
            if key not in fields:
                raise ReportError(f"{path}:{number}: record without key '{key}'")
        if fields["t"] not in POINT_TYPES:
            raise ReportError(f"{path}:{number}: {fields['t']} point, and only --coverage-line is expected")
        span = fields.get("S", "")
        if span and not SPAN.match(span):
            raise ReportError(f"{path}:{number}: unparsed line span '{span}'")
        key = (fields["f"], fields["l"], fields["n"], fields["t"], fields["o"], span)
        points[key] += int(match.group("count"))
    if not points:
        raise ReportError(f"{path}: no coverage points")
    return points


def line_states(points, root):
    """Covered flag per counted line of every rtl/ file."""
    states = defaultdict(dict)
    for (name, _line, _column, _kind, _comment, span), count in points.items():
        if not name.startswith("rtl/") or not span:
            continue
        for line in span_lines(span):
            states[name][line] = states[name].get(line, True) and count > 0
    for name, lines in states.items():
        path = root / name
        if not path.is_file():
            raise ReportError(f"{name}: in the coverage data but not in the source tree")
        length = len(path.read_text().splitlines())
        if max(lines) > length:
            raise ReportError(f"{name}: line {max(lines)} in the data, but the file has {length}")
    return states


def uncovered_blocks(lines):
    """Runs of uncovered lines, joined across lines that are not counted."""
    blocks = []
    for line in sorted(lines):
        if lines[line]:
            continue
        if blocks and all(gap not in lines for gap in range(blocks[-1][1] + 1, line)):
            blocks[-1][1] = line
        else:
            blocks.append([line, line])
    return blocks


def check_runs(status_dir, runs):
    """Closing line of every run, and the names that did not pass."""
    table = []
    failed = []
    for run in runs:
        status = status_dir / f"{run}.status"
        data = status_dir.parent / "data" / f"{run}.dat"
        if not status.is_file():
            table.append((run, "no status file"))
            failed.append(run)
            continue
        text = status.read_text().strip()
        match = STATUS.match(text)
        table.append((run, text.partition(": ")[2] if match else f"unparsed status: {text[:60]}"))
        if (not match or match.group("run") != run or match.group("exit") != "0"
                or not CLOSING.match(match.group("closing")) or not data.is_file()):
            failed.append(run)
    return table, failed


def unit_of(name):
    parts = name.split("/")
    return parts[1] if len(parts) > 2 else ""


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("merged", help="merged coverage file from verilator_coverage --write")
    parser.add_argument("--sources", nargs="+", required=True, help="RTL files of the build")
    parser.add_argument("--no-points", nargs="*", default=[],
                        help="RTL files that are known to carry no line or branch point")
    parser.add_argument("--runs", nargs="+", required=True, help="scenario names that must have passed")
    parser.add_argument("--status", required=True, help="folder of the <run>.status files, beside data/")
    parser.add_argument("--target", type=float, default=90.0, help="required line coverage in percent")
    parser.add_argument("--root", default=".", help="tree the coverage was built from")
    parser.add_argument("--tree", default=".", help="working tree, whose RTL must equal that of --root")
    args = parser.parse_args()

    root = Path(args.root)
    tree = Path(args.tree)
    problems = []

    # ---------------------------------------------------------------- runs
    table, failed = check_runs(Path(args.status), args.runs)
    print("Scenario runs")
    for run, text in table:
        print(f"  {run:<22} {text}")
    for run in failed:
        problems.append(f"scenario {run} did not pass, so its coverage is not counted")
    print()

    # ---------------------------------------------------------------- points
    try:
        points = read_points(args.merged)
        states = line_states(points, root)
    except ReportError as error:
        print(f"FAIL {error}")
        return 1

    sources = [name for name in args.sources if name.startswith("rtl/")]
    for name in sources:
        if not (root / name).is_file():
            problems.append(f"{name}: source file missing")
        elif not (tree / name).is_file() or (tree / name).read_bytes() != (root / name).read_bytes():
            problems.append(f"{name}: differs from the working tree, so the figure is not of this tree")
        elif name not in states and name not in args.no_points:
            problems.append(f"{name}: no coverage points in the data")
    for name in states:
        if name not in sources:
            problems.append(f"{name}: in the data but not a source of the build")

    # ---------------------------------------------------------------- units
    totals = {unit: [0, 0] for unit in UNITS}
    for name, lines in states.items():
        unit = unit_of(name)
        if unit not in totals:
            problems.append(f"{name}: not in a known unit")
            continue
        totals[unit][0] += sum(lines.values())
        totals[unit][1] += len(lines)
    for unit in UNITS:
        if not any(unit_of(name) == unit for name in sources):
            problems.append(f"unit {unit}: no source file")

    print(f"{'unit':<8} {'covered':>8} {'lines':>8} {'percent':>8}")
    for unit in UNITS:
        covered, counted = totals[unit]
        percent = f"{100.0 * covered / counted:.1f}" if counted else "-"
        print(f"{unit:<8} {covered:>8} {counted:>8} {percent:>8}")
    covered = sum(value[0] for value in totals.values())
    counted = sum(value[1] for value in totals.values())
    overall = 100.0 * covered / counted if counted else 0.0
    print(f"{'rtl':<8} {covered:>8} {counted:>8} {overall:>8.1f}")
    print()

    # ---------------------------------------------------------------- uncovered blocks
    print("Uncovered blocks")
    for name in sorted(states):
        text = (root / name).read_text().splitlines()
        for first, last in uncovered_blocks(states[name]):
            where = f"{name}:{first}" if first == last else f"{name}:{first}-{last}"
            print(f"  {where:<40} {text[first - 1].strip()[:90]}")
    print()

    if counted == 0:
        problems.append("no RTL line counted")
    elif overall < args.target:
        problems.append(f"line coverage {overall:.1f}% below the target of {args.target:.0f}%")
    for problem in problems:
        print(f"FAIL {problem}")
    if not problems:
        print(f"PASS line coverage {overall:.1f}% of {counted} RTL lines, target {args.target:.0f}%")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
