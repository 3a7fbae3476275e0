#!/usr/bin/env python3
# ============================================================================
# results_report.py : figures of every release run, from their logs
# ============================================================================
import argparse
import re
import sys
from pathlib import Path

# Each stage lists the patterns of its figure lines. Every pattern must match at
# least one line of the stage's log, so a run that ended early or changed its
# output is reported as a failure rather than as a missing figure.
STAGES = {
    "test": [
        r"^[a-z_0-9]+: \d+ passed, \d+ failed, exit \d+, \d+ s$",
        r"^\d+ passed",
    ],
    "accuracy": [
        r"^samples +\d+",
        r"^misses +\d+",
        r"^within +[\d.]+ %",
        r"^max error +[\d.]+ samples$",
        r"^LATENCY +\d+",
        r"^PASS$",
    ],
    "event-timing": [
        r"^(host|fetch) first +\w+ +\d+ ",
        r"^host FIFO ",
        r"^PASS$",
    ],
    "ooc": [
        r"^gen_group \w+ [\d.]+ MHz$",
        r"^gen_sequencer \w+ [\d.]+ MHz$",
        r"^PASS \S*dp_unit\S*: clock",
        r"^PASS \S*partial_sum_tree\S*: clock",
        r"rx_left_pnr.log: clock \w+ [\d.]+ MHz, meets",
        r"rx_right_pnr.log: clock \w+ [\d.]+ MHz, meets",
        r"dp_pnr.log: clock \w+ [\d.]+ MHz, meets",
        r"^Info: Max frequency for clock +'clk_link'",
        r"^Info: Max frequency for clock +'clk_mem'",
        r"^Info: Max frequency for clock +'host_sck'",
    ],
    "seeds": [
        r"^\|.*\|$",
        r"^PASS: seeds ",
    ],
    "bitstream": [
        r"^ecppack ",
    ],
    "io-timing": [
        r"^interface +kind +pins",
        r"^\S.* \d+ +\d+\.\d+ +\d+\.\d+  ",
        r"^PASS: every pad figure within its limit",
    ],
    "resources": [
        r"^Units, hierarchy kept +[\d,]+",
        r"^Whole design, flattened +[\d,]+",
    ],
    "test-top-icarus": [
        r"^icarus short: \d+ passed, 0 failed, exit 0, 0 assertion errors",
        r"^icarus short control: .*control outputs checked.*, 0 unknown$",
        r"^icarus aperture: \d+ passed, 0 failed, exit 0, 0 assertion errors",
        r"^icarus aperture control: .*control outputs checked.*, 0 unknown$",
    ],
    "test-top-long": [
        r"^long: \d+ passed, 0 failed, exit 0, \d+ s$",
        r"^long_aperture: \d+ passed, 0 failed, exit 0, \d+ s$",
    ],
    "coverage": [
        r"^[a-z_0-9]+: \d+ passed, \d+ failed, exit \d+, \d+ s$",
        r"^PASS line coverage [\d.]+% of \d+ RTL lines",
    ],
    "netlist-smoke": [
        r"^netlist short: .*frames compared",
        r"^netlist short: \d+ passed, 0 failed, exit 0, \d+ s$",
        r"^netlist aperture: .*frames compared",
        r"^netlist aperture: \d+ passed, 0 failed, exit 0, \d+ s$",
    ],
    "aperture-check": [
        r"^events +1024, \d+ element-beam turn-on samples",
        r"^turn-on +\d+ to \d+",
        r"^misses +\d+$",
        r"^band +\d+\.\. *\d+ +[\d,]+ of +[\d,]+ +[\d.]+ %",
        r"^PASS$",
    ],
}

# Lines that are echoed commands or tool chatter rather than figures.
NOISE = re.compile(r"^(make|yosys|nextpnr-ecp5|mkdir|printf|set -o|python3|verilator|iverilog|\s)")


def stage_figures(name, log):
    lines = [line.rstrip() for line in log.read_text(errors="replace").splitlines()]
    figures = []
    missing = []
    for pattern in STAGES[name]:
        matched = [line for line in lines if re.search(pattern, line)
                   and not (NOISE.match(line) and not pattern.startswith(r"^ecppack"))]
        if not matched:
            missing.append(pattern)
        figures.extend(line for line in matched if line not in figures)
    return figures, missing


def main():
    parser = argparse.ArgumentParser(description="figures of the release runs")
    parser.add_argument("results", type=Path, help="folder of the stage logs and status files")
    parser.add_argument("--bitstream", type=Path, help="packed bitstream of the committed seed")
    parser.add_argument("--commit", default="unknown", help="commit the runs were made from")
    args = parser.parse_args()

    problems = []
    print(f"# Release runs of commit {args.commit}\n")
    for name in STAGES:
        status = args.results / f"{name}.status"
        log = args.results / f"{name}.log"
        if not status.exists() or not log.exists():
            problems.append(f"{name}: no status or log")
            print(f"## {name}: not run\n")
            continue
        match = re.fullmatch(r"\S+: exit (\d+), (\d+) s", status.read_text().strip())
        if not match:
            problems.append(f"{name}: status line not understood")
            continue
        code, seconds = int(match.group(1)), int(match.group(2))
        print(f"## {name}: exit {code}, {seconds} s\n")
        figures, missing = stage_figures(name, log)
        for line in figures:
            print(f"    {line}")
        if name == "bitstream" and args.bitstream:
            if args.bitstream.exists():
                print(f"    {args.bitstream.name}: {args.bitstream.stat().st_size:,} bytes")
            else:
                missing.append(str(args.bitstream))
        print()
        if code:
            problems.append(f"{name}: exit {code}")
        for pattern in missing:
            problems.append(f"{name}: no line matches {pattern!r}")

    for problem in problems:
        print(f"FAIL {problem}")
    if not problems:
        print(f"PASS every release run ended with exit 0 and gave its figures")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
