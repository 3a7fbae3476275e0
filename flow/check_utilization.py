#!/usr/bin/env python3
# ============================================================================
# check_utilization.py : synthesis cell counts against the device
# ============================================================================
import re
import sys

DEVICE = {
    "LUT4": 83640,
    "TRELLIS_FF": 83640,
    "DP16KD": 208,
    "MULT18X18D": 156,
    "EHXPLLL": 4,
}

REQUIRED = ["LUT4", "TRELLIS_FF"]


def parse(path):
    counts = {}
    top_seen = False
    with open(path) as stat:
        for line in stat:
            if "=== bf_top ===" in line or "=== design hierarchy ===" in line:
                top_seen = True
            match = re.match(r"\s+(\d+)\s+(?:[\d.]+\s+)?\$?(\w+)\s*$", line)
            if match and top_seen:
                counts[match.group(2)] = int(match.group(1))
    return counts


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_utilization.py stat.txt")
    counts = parse(sys.argv[1])
    missing = [cell for cell in REQUIRED if cell not in counts]
    if missing:
        sys.exit(f"FAIL: no count for {', '.join(missing)} in {sys.argv[1]}")
    # A DPR16X4 takes the four LUTs of two RAM slices and the write slice.
    lut_sites = counts.get("LUT4", 0) + 2 * counts.get("CCU2C", 0) + 6 * counts.get("TRELLIS_DPR16X4", 0)
    print(f"{'LUT sites':<12} {lut_sites:>7} / {DEVICE['LUT4']:<7} {100.0 * lut_sites / DEVICE['LUT4']:5.1f} %"
          "  (LUT4 + 2 per CCU2C + 6 per DPR16X4)")
    failed = lut_sites > DEVICE["LUT4"]
    for cell, limit in DEVICE.items():
        used = counts.get(cell, 0)
        verdict = "ok" if used <= limit else "OVER"
        failed |= used > limit
        print(f"{cell:<12} {used:>7} / {limit:<7} {100.0 * used / limit:5.1f} %  {verdict}")
    if failed:
        sys.exit("FAIL: design does not fit LFE5U-85F")


if __name__ == "__main__":
    main()
