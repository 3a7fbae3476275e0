#!/usr/bin/env python3
# ============================================================================
# gen_model_check.py : generator taps against the bit-exact model
# ============================================================================
import argparse
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from bfmodel import generator  # noqa: E402

MASK64 = (1 << 64) - 1


# same record words as the testbench
def record_data(record, word):
    x = (record * 0x9E3779B97F4A7C15 + word * 0xC2B2AE3D27D4EB4F + 0x165667B19E3779F9) & MASK64
    x = ((x ^ (x >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    x = ((x ^ (x >> 27)) * 0x94D049BB133111EB) & MASK64
    return x ^ (x >> 31)


def element_law(record, element):
    """d0, s0 and the twelve second differences of the four beams of one element."""
    initial = (record_data(record, 128 + element) << 128) | (record_data(record, 64 + element) << 64) \
        | record_data(record, element)
    d0 = [(initial >> (48 * b)) & 0xFFFFFF for b in range(4)]
    s0 = [(initial >> (48 * b + 24)) & 0xFFFFFF for b in range(4)]
    second = [[(record_data(record, 64 * (4 + k) + element) >> (16 * b)) & 0xFFFF for k in range(12)]
              for b in range(4)]
    return d0, s0, second


def main():
    parser = argparse.ArgumentParser(description="compare dumped generator taps with bfmodel")
    parser.add_argument("dump", help="tap dump of tb_gen_top, first line '# seg_start' and 11 values")
    args = parser.parse_args()

    with open(args.dump) as dump:
        header = dump.readline().split()
    if header[:2] != ["#", "seg_start"] or len(header) != 13:
        print("FAIL no segment boundaries in the dump")
        return 1
    rows = np.loadtxt(args.dump, dtype=np.int64, ndmin=2)
    if rows.size == 0:
        print("FAIL no taps in the dump")
        return 1
    seg_start = [0] + [int(v) for v in header[2:]] + [generator.LINE_DEPTH]
    record, trigger_slot = int(rows[0, 0]), int(rows[0, 1])
    length = int(rows[:, 2].max()) + 1

    expected = {}
    for element in range(64):
        d0, s0, second = element_law(record, element)
        delay = generator.delays(d0, s0, second, seg_start, length)
        integer, frac = generator.tap(delay)
        expected[element] = ((integer + trigger_slot) % generator.LINE_DEPTH, frac)

    misses = 0
    for rec, t, m, e, b, addr, frac in rows:
        want_addr = int(expected[e][0][b, m])
        want_frac = int(expected[e][1][b, m])
        if rec != record or t != trigger_slot or addr != want_addr or frac != want_frac:
            misses += 1
            if misses <= 10:
                print(f"sample {m} element {e} beam {b}: tap {addr}.{frac}, model {want_addr}.{want_frac}")
    print(f"{len(rows)} taps of record {record} compared with bfmodel, {misses} differ")
    if misses or len(rows) != 64 * 4 * length:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
