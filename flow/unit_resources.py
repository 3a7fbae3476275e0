#!/usr/bin/env python3
# ============================================================================
# unit_resources.py : per-unit synthesis figures beside the estimates
# ============================================================================
import argparse
import json
import re
import sys
import textwrap
from pathlib import Path

SPEC = Path(__file__).resolve().parent.parent / "doc" / "specification.rst"

# Unit of the specification's unit table, the estimate of LUTs each from the requirements, the
# instances that make up its count, and every instance whose logic it owns.
UNITS = [
    ("LVDS ADC receiver, one per side", 1600,
     r"bf_top\.adc\.(left|right)", r"bf_top\.adc(\..+)?"),
    ("Element front end, four elements", 500,
     r"bf_top\.datapath\.quadrant\[\d+\]\.unit\[\d+\]\.datapath_unit\.frontend",
     r"bf_top\.datapath\.quadrant\[\d+\]\.unit\[\d+\]\.datapath_unit\.frontend"),
    ("Delay generator group, 4 elements x 4 beams", 1500,
     r"bf_top\.gen\.quadrant\[\d+\]\.group\[\d+\]\.generators",
     r"bf_top\.gen\.quadrant\[\d+\]\.group\[\d+\]\.generators"),
    ("Interpolator and tap read, four elements", 400,
     r"bf_top\.datapath\.quadrant\[\d+\]\.unit\[\d+\]\.datapath_unit\.interp",
     r"bf_top\.datapath\.quadrant\[\d+\]\.unit\[\d+\]\.datapath_unit(\.interp)?"),
    ("Partial-sum tree", 2200, r"bf_top\.datapath\.tree", r"bf_top\.datapath(\.tree)?"),
    ("Coefficient sequencer, double buffer, ECC", 2500, r"bf_top\.gen\.sequencer", r"bf_top\.gen(\.sequencer)?"),
    ("SDR SDRAM controller and fetch", 1800, r"bf_top\.mem", r"bf_top\.(mem|table_stage)"),
    ("Link framer, ring and serializer", 1600, r"bf_top\.link", r"bf_top\.link"),
    ("Host port, registers, table FIFO, trigger", 1800, r"bf_top\.host", r"bf_top\.host|bf_top"),
    ("Clocks and resets", None, r"bf_top\.clocks", r"bf_top\.clocks"),
    ("Stale read guard", None, r"bf_top\.datapath\.reads", r"bf_top\.datapath\.reads"),
]

# Units added after the reference release, listed with their figures and not compared with it
NEW_UNITS = {"Stale read guard"}

# A unit whose LUT sites differ from the estimate by more than this share needs a cause below.
LARGE = 0.20

CAUSES = {
    "LVDS ADC receiver, one per side":
        "The ADC receiver is far above its estimate because the bit slip, word delay, activity and "
        "pattern checks are built once for each of the 19 lanes of the left side and the 15 of the "
        "right side (frame clock lanes included), and the dp side of the unit holds and retimes every "
        "24-bit lane frame in flip-flops.",
    "Delay generator group, 4 elements x 4 beams":
        "Each generator group keeps the accumulator state of its 16 element-beam pairs in flip-flops, "
        "so its flip-flop count is high while its LUTs hold only the adders and the beam multiplexers.",
    "Partial-sum tree":
        "The partial-sum tree needs far fewer LUT sites than estimated because its adders map onto "
        "carry chains, with a register after every adder level.",
    "Coefficient sequencer, double buffer, ECC":
        "The coefficient sequencer is below its estimate because its coefficient buffer and event "
        "table are in block RAM and only its line queue is in distributed RAM.",
    "SDR SDRAM controller and fetch":
        "The SDRAM controller is well below its estimate because it reads every page as one "
        "full-page burst cut by burst terminate, which needs little address and command logic.",
    "Link framer, ring and serializer":
        "The link is well below its estimate because its frame ring is in block RAM and its "
        "serializer uses ODDRX2F cells.",
    "Host port, registers, table FIFO, trigger":
        "The host port is above its estimate because the 64 element gains and the 16 AFE command "
        "words are held in flip-flops and read back through one wide multiplexer.",
}

COLUMNS = ["LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "MULT18X18D"]

# Growth allowed over the release 1.0 figures of each unit, in LUT sites and in flip-flops. The
# dynamic aperture lives in the generator group and the interpolator path, and the tree is
# allowed the same tenth; every other unit may move by a few percent.
GROWTH = {
    "Delay generator group, 4 elements x 4 beams": 0.10,
    "Partial-sum tree": 0.10,
}
GROWTH_OTHER = 0.05


def stop(message):
    sys.exit(f"FAIL: {message}")


def lut_sites(counts):
    return counts["LUT4"] + 2 * counts["CCU2C"] + 6 * counts["TRELLIS_DPR16X4"]


# ---------------------------------------------------------------- inputs
def read_unit_table(spec):
    lines = spec.read_text().splitlines()
    for i, line in enumerate(lines):
        if re.fullmatch(r"=+( +=+)+", line) and re.match(r"Unit\s+Count\s+Clock\s+EBR\s+MULT\s*$", lines[i + 1]):
            break
    else:
        stop(f"no unit table (Unit, Count, Clock, EBR, MULT) in {spec}")
    columns = [(m.start(), m.end()) for m in re.finditer(r"=+", lines[i])]
    table = {}
    for line in lines[i + 3:]:
        if re.fullmatch(r"=+( +=+)+", line):
            break
        cells = [line[start:(columns[k + 1][0] if k + 1 < len(columns) else len(line))].strip()
                 for k, (start, _) in enumerate(columns)]
        if cells[0] == "Total":
            continue
        try:
            table[cells[0]] = {"count": int(cells[1]), "ebr": int(cells[3]), "mult": int(cells[4])}
        except ValueError:
            stop(f"unit table row not understood: {line!r}")
    return table


def read_hierarchy(path):
    try:
        stat = json.loads(Path(path).read_text())
        modules = stat["modules"]
    except (OSError, ValueError, KeyError) as error:
        stop(f"hierarchy statistics: {error}")
    names = {name.lstrip("\\") for name in modules}
    instances = {}
    for name, figures in modules.items():
        name = name.lstrip("\\")
        path = name.split("$", 1)[1] if "$" in name else name
        counts = {cell: 0 for cell in COLUMNS}
        for cell, number in figures.get("num_cells_by_type", {}).items():
            if cell in counts:
                counts[cell] = number
            elif cell not in names and not cell.startswith("$") and cell not in (
                    "CLKDIVF", "DELAYF", "ECLKBRIDGECS", "ECLKSYNCB", "EHXPLLL", "IDDRX2F", "ODDRX1F", "ODDRX2F",
                    "TRELLIS_IO"):
                stop(f"cell type {cell} of {path} is not counted")
        instances[path] = counts
    if "bf_top" not in instances:
        stop("hierarchy statistics hold no bf_top")
    return instances


def read_flat(path):
    counts = {cell: 0 for cell in COLUMNS}
    try:
        text = Path(path).read_text()
    except OSError as error:
        stop(f"flat synthesis statistics: {error}")
    if "=== bf_top ===" not in text:
        stop(f"{path} holds no bf_top statistics")
    for line in text.split("=== bf_top ===", 1)[1].splitlines():
        match = re.match(r"\s+(\d+)\s+(\w+)\s*$", line)
        if match and match.group(2) in counts:
            counts[match.group(2)] = int(match.group(1))
    if not counts["LUT4"] or not counts["TRELLIS_FF"]:
        stop(f"no LUT4 or TRELLIS_FF count in {path}")
    return counts


# ---------------------------------------------------------------- per unit
def gather(instances, spec_units):
    owner = {}
    for path in instances:
        matches = [unit for unit, _, _, members in UNITS if re.fullmatch(members, path)]
        if not matches:
            stop(f"instance {path} belongs to no unit")
        owner[path] = matches[0]

    rows = []
    for unit, estimate, counted, _ in UNITS:
        count = sum(1 for path in instances if re.fullmatch(counted, path))
        if estimate is not None:
            if unit not in spec_units:
                stop(f"unit {unit!r} is not in the specification's unit table")
            if spec_units[unit]["count"] != count:
                stop(f"{unit}: {count} instances in synthesis, {spec_units[unit]['count']} in the unit table")
        if count == 0:
            stop(f"{unit}: no instance in the synthesis")
        total = {cell: sum(instances[path][cell] for path in instances if owner[path] == unit) for cell in COLUMNS}
        rows.append({"unit": unit, "estimate": estimate, "count": count, "total": total})
    missing = set(spec_units) - {unit for unit, *_ in UNITS}
    if missing:
        stop(f"units of the specification without a synthesis mapping: {sorted(missing)}")
    return rows


def check_blocks(rows, spec_units):
    for row in rows:
        if row["estimate"] is None:
            continue
        design = spec_units[row["unit"]]
        for cell, key in (("DP16KD", "ebr"), ("MULT18X18D", "mult")):
            if row["total"][cell] != design[key] * row["count"]:
                stop(f"{row['unit']}: synthesis gives {row['total'][cell]} {cell}, the unit table "
                     f"{design[key]} each for {row['count']}")


# ---------------------------------------------------------------- document
def number(value):
    return f"{value:,}"


def table(header, body):
    widths = [max(len(cells[k]) for cells in [header] + body) for k in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip() for cells in body]
    return lines + [rule]


def per_unit(rows):
    result = {}
    for row in rows:
        result[row["unit"]] = {"sites": round(lut_sites(row["total"]) / row["count"]),
                               "ff": round(row["total"]["TRELLIS_FF"] / row["count"])}
    return result


def read_reference(path):
    try:
        reference = json.loads(Path(path).read_text())
        units = reference["units"]
        label = reference["release"]
    except (OSError, ValueError, KeyError) as error:
        stop(f"reference figures: {error}")
    for unit, *_ in UNITS:
        if unit in NEW_UNITS:
            continue
        if unit not in units or not {"sites", "ff"} <= set(units[unit]):
            stop(f"reference figures hold no sites and ff for {unit!r}")
    return label, units


def growth(rows, label, reference):
    """Table lines of each unit against the reference, and the units over their allowance."""
    present = per_unit(rows)
    body = []
    misses = []
    for unit, *_ in UNITS:
        if unit in NEW_UNITS:
            body.append([unit, "-", number(present[unit]["sites"]), "new", "-", number(present[unit]["ff"]), "new",
                         "new unit"])
            continue
        limit = GROWTH.get(unit, GROWTH_OTHER)
        cells = [unit]
        for key in ("sites", "ff"):
            before = reference[unit][key]
            after = present[unit][key]
            change = (after - before) / before if before else 0.0
            cells += [number(before), number(after), f"{100 * change:+.1f}%"]
            if change >= limit if unit in GROWTH else change > limit:
                misses.append(f"{unit}: {key} {before} to {after} ({100 * change:+.1f}%), "
                              f"allowed {'under' if unit in GROWTH else 'at most'} {100 * limit:.0f}%")
        cells.append(f"{'under' if unit in GROWTH else 'at most'} {100 * limit:.0f}%")
        body.append(cells)
    header = ["Unit", f"Sites {label}", "Sites", "Change", f"FF {label}", "FF", "Change", "Allowed"]
    return table(header, body), misses


def document(rows, flat, generator_args, comparison=None):
    each_header = ["Unit", "Count", "Estimate", "Sites", "LUT4", "CCU2C", "DPR16X4", "FF", "EBR", "MULT"]
    body = []
    causes = []
    for row in rows:
        each = {cell: round(value / row["count"]) for cell, value in row["total"].items()}
        sites = round(lut_sites(row["total"]) / row["count"])
        estimate = number(row["estimate"]) if row["estimate"] is not None else "-"
        body.append([row["unit"], str(row["count"]), estimate, number(sites)] +
                    [number(each[cell]) for cell in COLUMNS])
        if row["estimate"] is not None and abs(sites - row["estimate"]) > LARGE * row["estimate"]:
            if row["unit"] not in CAUSES:
                stop(f"{row['unit']}: {sites} LUT sites against {row['estimate']} and no cause given in CAUSES")
            causes.append(CAUSES[row["unit"]])

    units_total = {cell: sum(row["total"][cell] for row in rows) for cell in COLUMNS}
    estimate_total = sum(row["estimate"] * row["count"] for row in rows if row["estimate"] is not None)
    totals_header = ["Figure", "Sites", "LUT4", "CCU2C", "DPR16X4", "FF", "EBR", "MULT"]
    totals = [
        ["Estimate of the requirements", number(estimate_total)] + ["-"] * 6,
        ["Units, hierarchy kept", number(lut_sites(units_total))] + [number(units_total[c]) for c in COLUMNS],
        ["Whole design, flattened", number(lut_sites(flat))] + [number(flat[c]) for c in COLUMNS],
    ]

    lines = [
        ".. " + "=" * 76,
        ".. unit_resources.inc : per-unit synthesis figures",
        ".. " + "=" * 76,
        f".. Generated by flow/unit_resources.py ({generator_args}). Edit the generator, not this file.",
        "",
    ]
    lines += table(each_header, body)
    lines += ["", "The totals of that synthesis and of the flat synthesis of the whole design are listed below.", ""]
    lines += table(totals_header, totals)
    if causes:
        lines += ["", "The units that differ from their estimate by more than 20% are explained below.", ""]
        for cause in causes:
            lines += textwrap.wrap(cause, width=99, initial_indent="* ", subsequent_indent="  ")
    if comparison:
        label, body = comparison
        lines += ["", f"Each unit is compared below with release {label}, per instance, in LUT sites and "
                  "flip-flops.", ""]
        lines += body
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the per-unit resource table from synthesis statistics.")
    parser.add_argument("hierarchy", help="yosys stat -json of the synthesis with the unit hierarchy kept")
    parser.add_argument("flat", help="yosys stat of the flat synthesis of the whole design")
    parser.add_argument("output", type=Path, help="table to write (reStructuredText include)")
    parser.add_argument("--spec", type=Path, default=SPEC, help="specification holding the unit table")
    parser.add_argument("--reference", type=Path, help="per-unit figures of the release to compare with")
    parser.add_argument("--save-reference", metavar="RELEASE",
                        help="write the per-unit figures to OUTPUT as the reference of this release instead")
    args = parser.parse_args()

    spec_units = read_unit_table(args.spec)
    rows = gather(read_hierarchy(args.hierarchy), spec_units)
    check_blocks(rows, spec_units)
    if args.save_reference:
        reference = {"generated_by": "flow/unit_resources.py --save-reference from make resources",
                     "release": args.save_reference, "units": per_unit(rows)}
        args.output.write_text(json.dumps(reference, indent=2) + "\n")
        return

    comparison = None
    misses = []
    if args.reference:
        label, reference = read_reference(args.reference)
        body, misses = growth(rows, label, reference)
        comparison = (label, body)
    text = document(rows, read_flat(args.flat), "make resources", comparison)
    args.output.write_text(text)
    print(text)
    for miss in misses:
        print(f"MISS growth {miss}")
    if misses:
        stop(f"{len(misses)} unit figures grew beyond their allowance over release {label}")


if __name__ == "__main__":
    main()
