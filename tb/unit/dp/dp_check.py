#!/usr/bin/env python3
# ============================================================================
# dp_check.py : cell counts and Fmax checks for the datapath
# ============================================================================
"""Checks a yosys `stat -json` file or a nextpnr report against limits.

  dp_check.py cells STAT.json DP16KD=8 MULT18X18D=5
  dp_check.py fmax REPORT.json 107
"""

import json
import sys


def cells(path, wanted):
    with open(path) as handle:
        counts = json.load(handle)["design"]["num_cells_by_type"]
    luts = counts.get("LUT4", 0) + 2 * counts.get("CCU2C", 0)
    print(f"{path}: LUT {luts} (LUT4 {counts.get('LUT4', 0)}, CCU2C {counts.get('CCU2C', 0)}), "
          f"FF {counts.get('TRELLIS_FF', 0)}, DP16KD {counts.get('DP16KD', 0)}, "
          f"MULT18X18D {counts.get('MULT18X18D', 0)}")
    failed = False
    for item in wanted:
        name, count = item.split("=")
        if counts.get(name, 0) != int(count):
            print(f"FAIL {name}: {counts.get(name, 0)}, expected {count}")
            failed = True
    return failed


def fmax(path, target):
    with open(path) as handle:
        clocks = json.load(handle)["fmax"]
    if not clocks:
        print(f"FAIL {path}: no clock in the report")
        return True
    failed = False
    for name, figures in clocks.items():
        achieved = figures["achieved"]
        verdict = "PASS" if achieved >= target else "FAIL"
        print(f"{verdict} {path}: clock {name} {achieved:.2f} MHz, target {target:.2f} MHz")
        failed |= achieved < target
    return failed


def main():
    if len(sys.argv) < 4 or sys.argv[1] not in ("cells", "fmax"):
        raise SystemExit(__doc__)
    if sys.argv[1] == "cells":
        failed = cells(sys.argv[2], sys.argv[3:])
    else:
        failed = fmax(sys.argv[2], float(sys.argv[3]))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
