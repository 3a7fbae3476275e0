#!/usr/bin/env python3
# ============================================================================
# pnr_summary.py : routed-run figures and placement picture
# ============================================================================
import json
import re
import struct
import sys
import zlib
from pathlib import Path

CELLS = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "TRELLIS_IO",
         "IOLOGIC", "SIOLOGIC", "EHXPLLL", "ECLKSYNCB", "CLKDIVF", "ECLKBRIDGECS", "DCCA"]

UNIT_COLOURS = {
    "adc": (230, 120, 30),
    "gen": (40, 110, 220),
    "datapath": (40, 170, 70),
    "link": (200, 40, 160),
    "mem": (150, 110, 60),
    "host": (120, 120, 120),
    "clocks": (0, 0, 0),
}


def fail(message):
    sys.exit(f"FAIL: {message}")


def read_report(run):
    try:
        return json.loads((run / "report.json").read_text())
    except (OSError, ValueError) as error:
        fail(f"report: {error}")


def path_delay(path):
    return sum(step.get("delay", 0.0) for step in path["path"])


def hold_violations(log):
    match = re.search(r"(\d+) Hold/min time violations", log)
    return int(match.group(1)) if match else 0


def unit_of(name):
    head = re.split(r"[.$\\]", name.lstrip("\\"), maxsplit=1)[0]
    return head if head in UNIT_COLOURS else None


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(sum((pixels[y][x] for x in range(width)), ())) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                     + chunk(b"IEND", b""))


def placement_picture(run, output):
    design = json.loads((run / "routed.json").read_text())
    module = next(iter(design["modules"].values()))
    tiles = {}
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        unit = unit_of(name)
        if match and unit:
            key = (int(match.group(1)), int(match.group(2)))
            tiles.setdefault(key, {}).setdefault(unit, 0)
            tiles[key][unit] += 1
    if not tiles:
        fail("no placed cells found in routed.json")
    width = max(x for x, _ in tiles) + 1
    height = max(y for _, y in tiles) + 1
    scale = 3
    pixels = [[(255, 255, 255)] * (width * scale) for _ in range(height * scale)]
    for (x, y), units in tiles.items():
        colour = UNIT_COLOURS[max(units, key=units.get)]
        for dy in range(scale):
            for dx in range(scale):
                pixels[y * scale + dy][x * scale + dx] = colour
    write_png(output, width * scale, height * scale, pixels)


def main():
    if len(sys.argv) < 2:
        fail("usage: pnr_summary.py RUN_DIR [picture.png]")
    run = Path(sys.argv[1])
    report = read_report(run)
    try:
        log = (run / "nextpnr.log").read_text()
    except OSError as error:
        fail(f"log: {error}")
    if "Max frequency for clock" not in log:
        fail("no timing section in nextpnr.log")

    print(f"run {run}")
    print("\nclock                                     constraint   achieved   verdict")
    for clock, figures in sorted(report["fmax"].items()):
        verdict = "PASS" if figures["achieved"] >= figures["constraint"] else "FAIL"
        print(f"{clock:<40} {figures['constraint']:>8.2f} {figures['achieved']:>10.2f}   {verdict}")

    print(f"\nhold violations reported by nextpnr: {hold_violations(log)}")

    print("\ncross-domain paths                                               delay ns")
    for path in report["critical_paths"]:
        if path["from"].split(" ")[-1] != path["to"].split(" ")[-1]:
            print(f"{path['from'][:32]:<32} -> {path['to'][:32]:<32} {path_delay(path):8.2f}")

    print("\ncell                  used  available")
    for cell in CELLS:
        figures = report["utilization"].get(cell)
        if figures:
            print(f"{cell:<16} {figures['used']:>9} {figures['available']:>10}")

    if len(sys.argv) > 2:
        placement_picture(run, Path(sys.argv[2]))
        print(f"\nplacement picture: {sys.argv[2]}")


if __name__ == "__main__":
    main()
