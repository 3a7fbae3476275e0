#!/usr/bin/env python3
# ============================================================================
# dp_model_check.py : testbench arithmetic against the bit-exact model
# ============================================================================
"""Compares the arithmetic of dp_vectors with model/bfmodel on corners and
random operands, so that the RTL testbench and the model cannot drift apart."""

import pathlib
import random
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from bfmodel import datapath  # noqa: E402
import dp_vectors  # noqa: E402


def compare(name, ours, theirs, operands):
    ours = np.asarray(ours, dtype=np.int64)
    theirs = np.asarray(theirs, dtype=np.int64)
    wrong = np.nonzero(ours != theirs)[0]
    print(f"{name:14s} {len(ours):8d} cases, {len(wrong)} differ")
    for i in wrong[:5]:
        print(f"  {name} {[int(column[i]) for column in operands]}: "
              f"testbench {int(ours[i])}, model {int(theirs[i])}")
    return len(wrong)


def main():
    rng = random.Random(7)
    failures = 0

    # gain trim, every sample against corner and random gains
    gains = [0, 1, 63, 64, 1023, 1024, 1025, 2047, 4095] + [rng.randrange(4096) for _ in range(23)]
    samples = np.repeat(np.arange(-2048, 2048), len(gains))
    gain = np.tile(np.array(gains), 4096)
    ours = [dp_vectors.trim(int(x), int(g)) for x, g in zip(samples, gain)]
    theirs = datapath.gain_trim(samples.astype(np.int64), gain.astype(np.int64))
    failures += compare("gain trim", ours, theirs, [samples, gain])

    # interpolation, rails and random operands
    rails = [-32768, -32767, -1, 0, 1, 32766, 32767]
    cases = [(a, b, f) for a in rails for b in rails for f in (0, 1, 127, 128, 255)]
    cases += [(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768), rng.randrange(256))
              for _ in range(100000)]
    x0, x1, frac = (np.array(column, dtype=np.int64) for column in zip(*cases))
    ours = [dp_vectors.interpolate(a, b, f) for a, b, f in cases]
    theirs = datapath.interpolate(x0, x1, frac)
    failures += compare("interpolation", ours, theirs, [x0, x1, frac])

    # scaling, every shift over the 22-bit range ends and random sums
    totals = [-(1 << 21), -(1 << 21) + 1, -1, 0, 1, 64 * 32767, (1 << 21) - 1]
    totals += [rng.randrange(-(1 << 21), 1 << 21) for _ in range(20000)]
    for shift in range(8):
        total = np.array(totals, dtype=np.int64)
        ours = [dp_vectors.scale(t, shift) for t in totals]
        value, clipped = datapath.scale(total, shift)
        failures += compare(f"scale {shift}", [o[0] for o in ours], value, [total])
        failures += compare(f"clip {shift}", [int(o[1]) for o in ours], clipped, [total])

    if failures:
        raise SystemExit(f"dp_model_check: {failures} differences")
    print("dp_model_check: testbench arithmetic equals the model")


if __name__ == "__main__":
    main()
