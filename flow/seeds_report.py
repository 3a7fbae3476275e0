#!/usr/bin/env python3
# ============================================================================
# seeds_report.py : table of the routed seeds and release verdict
# ============================================================================
"""Reads summary.txt, regions.txt, regions_code, io_timing.txt, io_timing_code
and seconds of every seed folder written by make pnr and prints one table per
figure. The release rule is that every clock, hold and crossing meets and the
region and pad checks pass on the committed seed and on at least one of the
others; any seed without a complete summary, region or pad check counts as
failed."""

import argparse
import re
import sys
from pathlib import Path

CLOCK_ROW = re.compile(r"^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(PASS|FAIL)$")
CROSS_ROW = re.compile(r"^(.+? -> .+?)\s+(\S+)\s+(\S+)\s+(\S+)\s+(PASS|FAIL)$")
CELL_ROW = re.compile(r"^(\w+)\s+(\d+)\s+(\d+)$")
HOLD_ROW = re.compile(r"^hold violations after routing: (\d+)")
OUTSIDE_ROW = re.compile(r"^region \S+: (\d+) cells outside")


def section(lines, header):
    rows = []
    for index, line in enumerate(lines):
        if line.startswith(header):
            for row in lines[index + 1:]:
                if not row.strip():
                    break
                rows.append(row.strip())
            break
    return rows


def read_seed(folder):
    seed = {"folder": folder, "clocks": {}, "crossings": {}, "cells": {}, "hold": None,
            "verdict": "not reported", "failures": [], "seconds": None, "regions": None, "outside": None}
    summary = folder / "summary.txt"
    if not summary.exists():
        seed["failures"].append(f"no {summary}")
        return seed
    lines = summary.read_text().splitlines()
    for row in section(lines, "clock  "):
        match = CLOCK_ROW.match(row)
        if not match:
            seed["failures"].append(f"clock row not understood: {row}")
            continue
        seed["clocks"][match.group(1)] = (float(match.group(2)), float(match.group(3)), match.group(4))
    for row in section(lines, "clock crossing"):
        match = CROSS_ROW.match(row)
        if not match:
            seed["failures"].append(f"crossing row not understood: {row}")
            continue
        seed["crossings"][match.group(1).strip()] = match.group(2, 3, 4, 5)
    for row in section(lines, "cell  "):
        match = CELL_ROW.match(row)
        if match:
            seed["cells"][match.group(1)] = (int(match.group(2)), int(match.group(3)))
    for line in lines:
        hold = HOLD_ROW.match(line)
        if hold:
            seed["hold"] = int(hold.group(1))
        if line.startswith("PASS:"):
            seed["verdict"] = "PASS"
        if line.startswith("FAIL:"):
            seed["verdict"] = "FAIL"
            seed["failures"].append(line[6:])
    if not seed["clocks"]:
        seed["failures"].append("no clock table in the summary")
        seed["verdict"] = "FAIL" if seed["verdict"] == "PASS" else seed["verdict"]
    # The exit code decides, so a check that stopped part way is never read as a pass.
    regions = folder / "regions.txt"
    regions_code = folder / "regions_code"
    if regions.exists():
        seed["regions"] = regions.read_text().strip().splitlines()
        seed["outside"] = sum(int(match.group(1)) for match in map(OUTSIDE_ROW.match, seed["regions"]) if match)
    if not regions_code.exists() or not regions_code.read_text().strip():
        seed["failures"].append("no region check result")
    elif regions_code.read_text().strip() != "0":
        seed["failures"].append(f"region check failed, {seed['outside'] or 0} cells outside their regions")
    elif seed["outside"] != 0:
        seed["failures"].append("region check result not understood")
    io_code = folder / "io_timing_code"
    if not io_code.exists() or not io_code.read_text().strip():
        seed["failures"].append("no pad check result")
    elif io_code.read_text().strip() != "0":
        io_text = folder / "io_timing.txt"
        lines = io_text.read_text().splitlines() if io_text.exists() else []
        misses = [line[6:] for line in lines if line.startswith("FAIL: ")]
        seed["failures"].append(f"pad check failed: {'; '.join(misses) or 'no FAIL line'}")
    seconds = folder / "seconds"
    if seconds.exists():
        seed["seconds"] = int(seconds.read_text().strip())
    return seed


def main():
    parser = argparse.ArgumentParser(description="Table and verdict of the routed seeds.")
    parser.add_argument("pnr", type=Path, help="folder holding seedN subfolders")
    parser.add_argument("seeds", type=int, nargs="+", help="seeds, the committed one first")
    args = parser.parse_args()

    seeds = {number: read_seed(args.pnr / f"seed{number}") for number in args.seeds}
    names = [f"seed {number}" for number in args.seeds]

    print("Fmax per clock in MHz, with the constraint:\n")
    print("| Clock | Constraint | " + " | ".join(names) + " |")
    print("|---|---|" + "---|" * len(names))
    clocks = sorted({clock for seed in seeds.values() for clock in seed["clocks"]})
    for clock in clocks:
        constraint = next(seed["clocks"][clock][0] for seed in seeds.values() if clock in seed["clocks"])
        cells = []
        for seed in seeds.values():
            figures = seed["clocks"].get(clock)
            cells.append("-" if figures is None else f"{figures[1]:.2f}" + ("" if figures[2] == "PASS" else " (miss)"))
        print(f"| {clock} | {constraint:.2f} | " + " | ".join(cells) + " |")

    print("\nHold violations, result and run time:\n")
    print("| | " + " | ".join(names) + " |")
    print("|---|" + "---|" * len(names))
    print("| hold violations | " + " | ".join("-" if s["hold"] is None else str(s["hold"]) for s in seeds.values()) + " |")
    print("| summary | " + " | ".join(s["verdict"] for s in seeds.values()) + " |")
    print("| nextpnr minutes | " + " | ".join("-" if s["seconds"] is None else f"{s['seconds'] / 60:.0f}"
                                                for s in seeds.values()) + " |")
    print("| cells outside their regions | " + " | ".join(
        "-" if s["outside"] is None else str(s["outside"]) for s in seeds.values()) + " |")
    print("| region check | " + " | ".join(
        "fail" if any(message.startswith(("region check", "no region check")) for message in s["failures"])
        else "pass" for s in seeds.values()) + " |")
    print("| pad check | " + " | ".join(
        "fail" if any(message.startswith(("pad check", "no pad check")) for message in s["failures"])
        else "pass" for s in seeds.values()) + " |")

    print("\nClock crossings, routed delay in ns (nextpnr path / largest arrival) against the bound:\n")
    print("| Crossing | Bound | " + " | ".join(names) + " |")
    print("|---|---|" + "---|" * len(names))
    crossings = sorted({name for seed in seeds.values() for name in seed["crossings"]})
    for name in crossings:
        bound = next(seed["crossings"][name][2] for seed in seeds.values() if name in seed["crossings"])
        cells = []
        for seed in seeds.values():
            figures = seed["crossings"].get(name)
            cells.append("-" if figures is None else f"{figures[0]} / {figures[1]}" + ("" if figures[3] == "PASS" else " (miss)"))
        print(f"| {name} | {bound} | " + " | ".join(cells) + " |")

    print("\nUtilization:\n")
    print("| Cell | Available | " + " | ".join(names) + " |")
    print("|---|---|" + "---|" * len(names))
    cells = sorted({cell for seed in seeds.values() for cell in seed["cells"]})
    for cell in cells:
        available = next(seed["cells"][cell][1] for seed in seeds.values() if cell in seed["cells"])
        print(f"| {cell} | {available} | " + " | ".join(
            str(seed["cells"][cell][0]) if cell in seed["cells"] else "-" for seed in seeds.values()) + " |")

    for number, seed in seeds.items():
        for message in seed["failures"]:
            print(f"seed {number}: {message}")

    committed, others = args.seeds[0], args.seeds[1:]
    passed = [number for number, seed in seeds.items() if seed["verdict"] == "PASS" and not seed["failures"]]
    if committed not in passed:
        sys.exit(f"\nFAIL: the committed seed {committed} does not meet every check")
    if not any(number in passed for number in others):
        sys.exit(f"\nFAIL: none of seeds {others} meets every check")
    print(f"\nPASS: seeds {passed} meet every check, the committed seed {committed} among them")


if __name__ == "__main__":
    main()
