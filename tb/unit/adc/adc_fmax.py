#!/usr/bin/env python3
# ============================================================================
# adc_fmax.py : check out-of-context nextpnr Fmax against a target
# ============================================================================
"""Print each clock's final Fmax from a nextpnr log and fail below target.

nextpnr stops with an error when a clock misses its target, so the log, not
the JSON report, is read; a log without any Fmax line fails too.
"""
import argparse
import re
import sys

LINE = re.compile(r"Max frequency for clock\s+'([^']+)':\s+([0-9.]+) MHz")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("target_mhz", type=float)
    args = parser.parse_args()

    try:
        with open(args.log) as handle:
            text = handle.read()
    except OSError as error:
        print(f"FAIL {args.log}: {error}")
        return 1

    clocks = {}
    for name, mhz in LINE.findall(text):
        clocks[name] = float(mhz)
    if not clocks:
        print(f"FAIL {args.log}: no Fmax line")
        return 1

    status = 0
    for name, mhz in sorted(clocks.items()):
        verdict = "meets" if mhz >= args.target_mhz else "FAIL, below"
        print(f"{args.log}: clock {name} {mhz:.1f} MHz, {verdict} {args.target_mhz:.0f} MHz")
        if mhz < args.target_mhz:
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
