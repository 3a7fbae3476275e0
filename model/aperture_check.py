#!/usr/bin/env python3
# ============================================================================
# aperture_check.py : stored turn-on samples against the law
# ============================================================================
import argparse
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from bfmodel import ecc, law, record, scan  # noqa: E402
from bfmodel.fixed import BEAMS, ELEMENTS, LINE_DEPTH  # noqa: E402

BAND = 128


def read_table(folder):
    """Event entries and the block 3 words (stored, 72 bits) of every record the table names."""
    entries = [int(line, 16) for line in open(os.path.join(folder, "events.hex")) if line.strip()]
    records = [record.event_fields(entry)[0] for entry in entries]
    wanted = {}
    for r in records:
        base = record.sdram_base(r)
        for pair in range(64 * record.TURN_ON_BLOCK // 2, 64 * (record.TURN_ON_BLOCK + 1) // 2):
            for k in range(record.PAIR_SDRAM):
                wanted[base + record.PAIR_SDRAM * pair + k] = None
    with open(os.path.join(folder, "sdram.hex")) as sdram:
        for line in sdram:
            address, data = line.split()
            address = int(address, 16)
            if address in wanted:
                wanted[address] = int(data, 16)
    missing = [a for a, d in wanted.items() if d is None]
    if missing:
        raise SystemExit(f"sdram.hex lacks {len(missing)} block 3 addresses, first {missing[0]:06x}")

    stored = {}
    for r in records:
        base = record.sdram_base(r)
        words = []
        for pair in range(64 * record.TURN_ON_BLOCK // 2, 64 * (record.TURN_ON_BLOCK + 1) // 2):
            value = sum(wanted[base + record.PAIR_SDRAM * pair + k] << (16 * k) for k in range(record.PAIR_SDRAM))
            words += [value & ((1 << 72) - 1), value >> 72]
        stored[r] = words
    return entries, stored


def stored_turn_on(words):
    """(64, 4) turn-on fields of one record's block 3, and the ECC results of its words."""
    fields = np.zeros((ELEMENTS, BEAMS), dtype=np.int64)
    errors = []
    for e, word in enumerate(words):
        data, corrected, uncorrectable = ecc.decode(word)
        if corrected or uncorrectable:
            errors.append((e, "uncorrectable" if uncorrectable else "corrected"))
        for b in range(BEAMS):
            fields[e, b] = (data >> (16 * b)) & 0xFFFF
    return fields, errors


def plant(words, element, beam):
    """Moves one stored turn-on sample a sample later and re-encodes the word."""
    data = ecc.decode(words[element])[0]
    field = (data >> (16 * beam)) & 0xFFFF
    data ^= (field ^ ((field + 1) & 0xFFFF)) << (16 * beam)
    words[element] = ecc.encode(data)


def law_enable(probe, directions, f_number):
    """Enable (64, beams, 2048) of every element, beam and sample, from the focal points.

    Element e takes part in sample n when its distance to the nearest point of the beam
    axis is at most r(n) / (2F), with r(n) the length of the focal point vector.
    """
    positions = probe.element_positions() * probe.metre_in_samples
    u = np.asarray(directions, dtype=float)
    nearest = (positions @ u.T)[:, :, None] * u[None, :, :]
    distance = np.linalg.norm(positions[:, None, :] - nearest, axis=-1)
    focal = law.focal_range(np.arange(LINE_DEPTH))[None, :, None] * u[:, None, :]
    radius = np.linalg.norm(focal, axis=-1)
    enable = distance[:, :, None] * (2 * f_number) <= radius[None, :, :]
    return enable, distance


def main():
    parser = argparse.ArgumentParser(description="stored turn-on samples against the law")
    parser.add_argument("table", help="folder with sdram.hex and events.hex from scangen.py --table")
    parser.add_argument("--events", type=int, default=1024, help="events the table must hold")
    parser.add_argument("--tile", type=int, nargs=2, default=(0, 0))
    parser.add_argument("--f-number", type=float, default=scan.F_NUMBER)
    parser.add_argument("--plant", type=int, nargs=3, metavar=("EVENT", "ELEMENT", "BEAM"),
                        help="move one stored turn-on sample before checking")
    args = parser.parse_args()

    start = time.time()
    probe = law.Probe(tile_x=args.tile[0], tile_y=args.tile[1])
    sector = law.Sector()
    entries, stored = read_table(args.table)
    if len(entries) != args.events:
        print(f"table holds {len(entries)} events, expected {args.events}")
        print("FAIL")
        return 1
    if args.plant:
        event, element, beam = args.plant
        plant(stored[record.event_fields(entries[event])[0]], element, beam)
        print(f"planted      event {event} element {element} beam {beam} one sample late")

    n = np.arange(LINE_DEPTH)
    bands = LINE_DEPTH // BAND
    enabled = np.zeros(bands, dtype=np.int64)
    tightest = np.full(bands, np.inf)
    misses = checked = ecc_errors = clipped = 0
    lowest, highest = LINE_DEPTH, 0
    closest = np.inf
    for event, entry in enumerate(entries):
        record_index, length = record.event_fields(entry)
        fields, errors = stored_turn_on(stored[record_index])
        for element, kind in errors:
            print(f"ECC          event {event} element {element} block 3 word {kind}")
        ecc_errors += len(errors)

        directions = law.direction(*sector.beam_angles(event).T)
        enable, distance = law_enable(probe, directions, args.f_number)
        first = np.where(enable.any(axis=-1), enable.argmax(axis=-1), LINE_DEPTH)
        used = n[None, None, :length] >= fields[:, :, None]
        wrong = np.any(used != enable[:, :, :length], axis=-1) | (fields != first)
        for element, beam in zip(*np.nonzero(wrong)):
            print(f"miss         event {event} element {element} beam {beam} stored {fields[element, beam]} "
                  f"law {first[element, beam]}")
        misses += int(np.count_nonzero(wrong))
        checked += fields.size
        clipped += int(np.count_nonzero((first == 0) | (first == LINE_DEPTH)))
        lowest, highest = min(lowest, int(first.min())), max(highest, int(first.max()))
        law_value = 4 * args.f_number * distance
        closest = min(closest, float(np.min(np.abs(law_value - np.rint(law_value)))))

        # count and tightest F-number of the enabled samples, per depth band
        counts = np.add.reduceat(used.sum(axis=(0, 1)), np.arange(0, length, BAND))
        enabled[:len(counts)] += counts
        ratio = np.where(used, law.focal_range(n[:length])[None, None, :] / (2 * np.maximum(distance, 1e-12))
                         [:, :, None], np.inf)
        band_min = np.minimum.reduceat(ratio.min(axis=(0, 1)), np.arange(0, length, BAND))
        tightest[:len(band_min)] = np.minimum(tightest[:len(band_min)], band_min)

    print(f"probe        {probe.elements_x}x{probe.elements_y} elements, pitch {probe.pitch * 1e3:.4f} mm, "
          f"tile ({args.tile[0]}, {args.tile[1]}), F-number {args.f_number}")
    print(f"events       {len(entries)}, {checked} element-beam turn-on samples checked against "
          f"{checked * LINE_DEPTH} law samples")
    print(f"turn-on      {lowest} to {highest}, {clipped} clipped to 0 or {LINE_DEPTH}")
    print(f"closest tie  {closest:.2e} samples between 4 F rho and a whole sample")
    print(f"ECC          {ecc_errors} block 3 words with errors")
    print(f"misses       {misses}")
    print(f"{'depth':<12} {'samples':>10} {'enabled':>14}    {'element-beam':>11} {'share':>9}   "
          f"{'min r/(2 rho)'}")
    total = len(entries) * ELEMENTS * BEAMS * BAND
    for k in range(bands):
        share = 100.0 * enabled[k] / total
        ratio = f"{tightest[k]:.4f}" if np.isfinite(tightest[k]) else "-"
        print(f"band         {k * BAND:4d}..{(k + 1) * BAND - 1:4d} {enabled[k]:>14,d} of {total:>11,d} "
              f"{share:7.2f} %   {ratio:>8}")
    print(f"time         {time.time() - start:.0f} s")
    passed = misses == 0 and ecc_errors == 0 and checked == len(entries) * ELEMENTS * BEAMS
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
