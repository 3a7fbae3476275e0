#!/usr/bin/env python3
# ============================================================================
# adc_area.py : per-module cell counts of the ADC receiver
# ============================================================================
"""Print LUT4, CCU2C, DPR16X4 and flip-flop counts per module of adc_top.

Reads a yosys stat report of a synthesis that kept the hierarchy. Instances
of one module that differ only in a generate index are shown once, with
their count. LUT sites count two per CCU2C and six per DPR16X4, as in the
unit figures of the specification. A report without the adc_top section or
the hierarchy table, or a submodule without its own section, fails.
"""
import re
import sys
from collections import defaultdict

CELLS = ("LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF")
OTHER = ("CLKDIVF", "DELAYF", "ECLKBRIDGECS", "ECLKSYNCB", "IDDRX2F")
COUNT = re.compile(r"^\s+(\d+)\s+(\S+)\s*$")


def parse(text):
    sections = re.split(r"^=== (.+?) ===$", text, flags=re.M)
    local = {}
    children = {}
    for name, body in zip(sections[1::2], sections[2::2]):
        if name == "design hierarchy":
            continue
        counts = defaultdict(int)
        kids = []
        for line in body.splitlines():
            match = COUNT.match(line)
            if not match:
                continue
            number, cell = int(match.group(1)), match.group(2)
            if "$" in cell:
                kids.append(cell)
            elif cell in CELLS or cell in OTHER:
                counts[cell] += number
        local[name] = counts
        children[name] = kids
    return local, children


def including(name, local, children):
    total = defaultdict(int, local[name])
    for child in children[name]:
        for cell, number in including(child, local, children).items():
            total[cell] += number
    return total


def row(label, counts):
    sites = counts["LUT4"] + 2 * counts["CCU2C"] + 6 * counts["TRELLIS_DPR16X4"]
    print(f"{label:<50} {counts['LUT4']:>6} {counts['CCU2C']:>6} {counts['TRELLIS_DPR16X4']:>5} "
          f"{counts['TRELLIS_FF']:>6} {sites:>6}")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: adc_area.py stat.txt")
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        sys.exit(f"FAIL {sys.argv[1]}: {error}")
    local, children = parse(text)
    if "adc_top" not in local or "=== design hierarchy ===" not in text:
        sys.exit(f"FAIL {sys.argv[1]}: no adc_top section or hierarchy table")
    for kids in children.values():
        for child in kids:
            if child not in local:
                sys.exit(f"FAIL {sys.argv[1]}: no section for {child}")

    # one line per module, instances that differ in a generate index folded
    groups = defaultdict(list)
    for name in local:
        label = re.sub(r"\[\d+\]", "[i]", name.split("$", 1)[-1])
        groups[label].append(name)

    print(f"{'instance, own cells only (x instances)':<50} {'LUT4':>6} {'CCU2C':>6} {'DPR':>5} "
          f"{'FF':>6} {'sites':>6}")
    for label in sorted(groups):
        names = groups[label]
        label = f"{label} (x{len(names)})" if len(names) > 1 else label
        row(label, local[names[0]])

    print()
    for side in ("adc_top.left", "adc_top.right", "adc_top.dp"):
        name = next((n for n in local if n.endswith("$" + side)), None)
        if name is None:
            sys.exit(f"FAIL {sys.argv[1]}: no instance {side}")
        row(f"{side} with submodules", including(name, local, children))
    row("adc_top", including("adc_top", local, children))
    return 0


if __name__ == "__main__":
    sys.exit(main())
