# ============================================================================
# regions.py : quadrant floorplan regions for nextpnr
# ============================================================================
"""Run by nextpnr-ecp5 --pre-place, it constrains the logic of every unit to
its region. Run again by --pre-route, it moves every constrained cell that
placement left outside its region to a legal bel inside it. Run with
python3 on a placed or routed JSON, it counts the cells of each region that
lie outside it and fails on any."""

import re
import sys

# ---------------------------------------------------------------- regions
# Inclusive nextpnr tile coordinates. Logic tiles span X 2 to 124 and Y 2 to
# 93, Y = 0 at the top, with the I/O ring on the outer rows and columns. EBR
# rows lie at Y 22, 46, 70 and 82, multiplier rows at Y 10, 34 and 58.
#
# The regions are rectangles that do not overlap. HeAP spreads the cells of a
# region over the bounding box of its bels, so a region with a hole cut out
# for another region sends cells into the hole, and strict legalisation then
# did not end (over 20 minutes in its first iteration). The centre is a
# column between the upper quadrants, over the lower split, because the
# lower quadrants need every multiplier of row Y 58 (20 of them each).
# The link, mem and host logic is placed freely next to its pins. The left region is two
# columns wider than the right, because its 19 lanes and the training engine filled the
# engine's rows to over 90% of their LUTs, and routes inside one tile took 2.7 ns.
REGIONS = {
    "left":   (2, 2, 13, 93),
    "right":  (115, 2, 124, 93),
    "centre": (54, 22, 72, 57),
    "q0":     (14, 2, 53, 57),
    "q1":     (73, 2, 114, 57),
    "q2":     (14, 58, 62, 93),
    "q3":     (63, 58, 114, 93),
}

# ---------------------------------------------------------------- cell rules
# The first matching prefix decides the region of a cell, and a rule without
# a region leaves its cells free. The root registers of the coefficient
# broadcast and the tag pipeline of the tile adder are free, so that they can
# sit between the centre and the units they feed. The sample registers of each ADC side stay on that side, because
# placed freely they drew their test pattern logic to the centre, two die
# crossings away from the side's frames.
RULES = []
for q in range(4):
    RULES += [
        (f"datapath.tree.quadrant[{q}].", f"q{q}"),
        (f"datapath.quadrant[{q}].", f"q{q}"),
        (f"gen.quadrant[{q}].", f"q{q}"),
    ]
RULES += [
    ("datapath.tree.tag_pipe", None),
    ("datapath.tree.", "centre"),
    ("gen.sequencer.bus", None),
    ("gen.sequencer.", "centre"),
    ("link.core.", None),
    ("mem.", None),
    ("host.", None),
    ("adc.left.", "left"),
    ("adc.dp.capture_left.", "left"),
    ("adc.dp.out_left.", "left"),
    ("adc.right.", "right"),
    ("adc.dp.capture_right.", "right"),
    ("adc.dp.out_right.", "right"),
]

# Only fabric cells are constrained. I/O, clock and PLL cells follow their
# pins.
FABRIC_TYPES = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D",
                "ALU54B", "TRELLIS_SLICE"}


def rule_of(name):
    for prefix, region in RULES:
        if name.startswith(prefix):
            return prefix, region
    return None, None


def region_of(name):
    return rule_of(name)[1]


def owner(x, y):
    """The region that owns tile (x, y), or None outside every region."""
    for region, (x0, y0, x1, y1) in REGIONS.items():
        if x0 <= x <= x1 and y0 <= y <= y1:
            return region
    return None


def inside(region, x, y):
    return owner(x, y) == region


# ---------------------------------------------------------------- nextpnr pre-place
# The packer renames some carry cells ($nextpnr_CCU2C_*), so a cell that no
# rule names takes the region that most of its nets name. A carry chain must
# stay in one region, so each chain takes the region of most of its cells.
def net_votes(cell):
    votes = {}
    for _, port in cell.ports:
        net = port.net
        if net is None:
            continue
        region = region_of(net.name)
        if region is not None:
            votes[region] = votes.get(region, 0) + 1
    return votes


def majority(votes):
    return max(sorted(votes), key=lambda region: votes[region]) if votes else None


def apply(ctx):
    # Each region starts empty and takes the fabric bels of the tiles it owns.
    for region in REGIONS:
        ctx.createRectangularRegion(region, 1, 1, 0, 0)
    bels = {region: 0 for region in REGIONS}
    for bel in ctx.getBels():
        if ctx.getBelType(bel) not in FABRIC_TYPES:
            continue
        loc = ctx.getBelLocation(bel)
        region = owner(loc.x, loc.y)
        if region is not None:
            ctx.addBelToRegion(region, bel)
            bels[region] += 1
    for region, count in bels.items():
        if count == 0:
            raise RuntimeError(f"region {region} owns no fabric bel")

    cells = {}
    for name, cell in ctx.cells:
        if cell.type in FABRIC_TYPES:
            cells[name] = cell
    # A plain LUT takes its name from one of its nets, which can belong to another unit (the
    # host read multiplexer holds LUTs named for link and ADC status), so it is placed freely
    # unless its flip-flop or carry chain takes it along.
    chosen = {}
    matched = {prefix: 0 for prefix, _ in RULES}
    by_vote = 0
    for name, cell in cells.items():
        if cell.type == "TRELLIS_COMB" and "$CCU2_COMB" not in name and "$DPRAM_COMB" not in name:
            chosen[name] = None
            continue
        prefix, region = rule_of(name)
        if prefix is not None:
            matched[prefix] += 1
        elif region is None:
            region = majority(net_votes(cell))
            by_vote += region is not None
        chosen[name] = region

    # carry chains
    parent = {name: name for name in cells}

    def root(name):
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    # The packer may put a flip-flop into the slice of the LUT or carry cell
    # that drives its DI, and clusters a carry chain with such flip-flops, so
    # a chain, its FCO links and those flip-flops share one region. Synthesis
    # can merge equal logic of two units into one chain.
    for name, cell in cells.items():
        for port_name, port in cell.ports:
            if port.net is None or port_name not in ("FCO", "F", "OFX"):
                continue
            for user in port.net.users:
                if user.cell is None or user.cell.name not in cells:
                    continue
                if port_name == "FCO" or (user.cell.type == "TRELLIS_FF" and user.port == "DI"):
                    parent[root(user.cell.name)] = root(name)

    chains = {}
    for name in cells:
        chains.setdefault(root(name), []).append(name)
    moved = 0
    for members in chains.values():
        if len(members) < 2:
            continue
        votes = {}
        for name in members:
            if chosen[name] is not None:
                votes[chosen[name]] = votes.get(chosen[name], 0) + 1
        region = majority(votes)
        for name in members:
            moved += chosen[name] != region
            chosen[name] = region

    counts = {region: 0 for region in REGIONS}
    for name, region in chosen.items():
        if region is None:
            continue
        ctx.constrainCellToRegion(name, region)
        cells[name].setAttr("REGION", region)
        counts[region] += 1

    for region, count in counts.items():
        print(f"region {region:7s} {REGIONS[region]} cells {count}")
    print(f"regions: {by_vote} cells placed by their nets, {moved} moved to the region of their chain, "
          f"{sum(region is None for region in chosen.values())} free")
    unused = [prefix for prefix, count in matched.items() if count == 0]
    if unused:
        raise RuntimeError("region rules match no cell: " + ", ".join(unused))


# ---------------------------------------------------------------- nextpnr pre-route repair
# The annealing refinement at the end of placement moves a cell by trading
# places with the cell on the target bel. The target lies in the moving cell's
# region, but the displaced cell lands on the vacated bel without a test of its
# own region, so a few constrained cells end up a tile or two outside. Each one
# is moved here, before routing, to the bel of its region that lengthens its
# nets least and leaves both tiles legal.
GLOBAL_DRIVERS = {"DCCA", "DCSC", "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "ECLKBRIDGECS"}

# A block RAM or multiplier may also trade places with a free cell of its type
# inside the region, which is usually the cell that pushed it out. Slice cells
# are never traded, because a flip-flop can be bound to the slice of its LUT.
TRADED_TYPES = {"DP16KD", "MULT18X18D", "ALU54B"}


def tile_of(ctx, cell):
    loc = ctx.getBelLocation(cell.bel)
    return loc.x, loc.y


def net_boxes(ctx, cell, ignore=None):
    """Bounding box of the other placed pins of every routed net on the cell."""
    boxes = []
    for _, port in cell.ports:
        net = port.net
        if net is None or net.driver.cell is None or net.driver.cell.type in GLOBAL_DRIVERS:
            continue
        pins = [net.driver.cell]
        for user in net.users:
            pins.append(user.cell)
        points = []
        for other in pins:
            if other is not None and other.name not in (cell.name, ignore) and other.bel is not None:
                points.append(tile_of(ctx, other))
        if points:
            xs, ys = zip(*points)
            boxes.append((min(xs), max(xs), min(ys), max(ys)))
    return boxes


def added_wire(boxes, x, y):
    return sum(max(0, x0 - x, x - x1) + max(0, y0 - y, y - y1) for x0, x1, y0, y1 in boxes)


def strays(ctx):
    found = []
    for name, cell in ctx.cells:
        if cell.type not in FABRIC_TYPES or "REGION" not in cell.attrs:
            continue
        if cell.bel is None:
            raise RuntimeError(f"cell {name} has no bel before routing")
        if not inside(cell.attrs["REGION"], *tile_of(ctx, cell)):
            found.append(name)
    return sorted(found)


def candidates(ctx, cell, bels):
    """(added wire, distance, bel, partner) for every bel the cell may take."""
    old_x, old_y = tile_of(ctx, cell)
    boxes = net_boxes(ctx, cell)
    base = added_wire(boxes, old_x, old_y)
    found = []
    for x, y, bel in bels:
        wire = added_wire(boxes, x, y) - base
        partner = None
        if not ctx.checkBelAvail(bel):
            partner = ctx.getBoundBelCell(bel)
            if (cell.type not in TRADED_TYPES or partner is None or "REGION" in partner.attrs
                    or partner.belStrength != cell.belStrength):
                continue
            partner_boxes = net_boxes(ctx, partner, ignore=cell.name)
            wire += added_wire(partner_boxes, old_x, old_y) - added_wire(partner_boxes, x, y)
        found.append((wire, abs(x - old_x) + abs(y - old_y), bel, partner))
    found.sort(key=lambda entry: entry[:3])
    return found


def move(ctx, cell, bel, partner):
    """Bind the cell to bel, the partner to the vacated bel; undo and return False if illegal."""
    old_bel, strength = cell.bel, cell.belStrength
    ctx.unbindBel(old_bel)
    if partner is not None:
        ctx.unbindBel(bel)
    ctx.bindBel(bel, cell, strength)
    if partner is not None:
        ctx.bindBel(old_bel, partner, strength)
    if ctx.isBelLocationValid(bel, False) and ctx.isBelLocationValid(old_bel, False):
        return True
    ctx.unbindBel(bel)
    if partner is not None:
        ctx.unbindBel(old_bel)
        ctx.bindBel(bel, partner, strength)
    ctx.bindBel(old_bel, cell, strength)
    return False


def repair(ctx):
    sites = {}
    for bel in ctx.getBels():
        bel_type = ctx.getBelType(bel)
        if bel_type not in FABRIC_TYPES:
            continue
        loc = ctx.getBelLocation(bel)
        region = owner(loc.x, loc.y)
        if region is not None:
            sites.setdefault((region, bel_type), []).append((loc.x, loc.y, bel))

    outside = strays(ctx)
    failed = []
    for name in outside:
        cell = ctx.cells[name]
        region = cell.attrs["REGION"]
        old_x, old_y = tile_of(ctx, cell)
        for wire, _, bel, partner in candidates(ctx, cell, sites.get((region, cell.type), [])):
            if move(ctx, cell, bel, partner):
                new_x, new_y = tile_of(ctx, cell)
                traded = "" if partner is None else f", traded with {partner.name}"
                print(f"regions: moved {cell.type} {name} into {region}, ({old_x},{old_y}) -> ({new_x},{new_y})"
                      f"{traded}, wire {wire:+d} tiles")
                break
        else:
            failed.append(name)
            print(f"regions: no legal bel of {region} for {cell.type} {name} at ({old_x},{old_y})")

    left = strays(ctx)
    print(f"regions: {len(outside)} cells outside their regions after placement, "
          f"{len(outside) - len(failed)} moved in, {len(left)} left outside")


# ---------------------------------------------------------------- check of a placed design
# Rows without logic tiles: the I/O ring and the EBR and multiplier rows.
NO_LOGIC_ROWS = {0, 10, 22, 34, 46, 58, 70, 82, 95}


def logic_sites(region):
    return 8 * sum(1 for x in range(2, 125) for y in range(2, 94)
                   if y not in NO_LOGIC_ROWS and owner(x, y) == region)


def check(json_path):
    import json

    with open(json_path) as handle:
        design = json.load(handle)
    modules = list(design["modules"].values())
    if len(modules) != 1:
        raise SystemExit(f"{json_path} holds {len(modules)} modules, expected one routed top")
    cells = modules[0]["cells"]
    placed = 0
    outside = {}
    used = {region: 0 for region in REGIONS}
    for name, cell in cells.items():
        if cell["type"] not in FABRIC_TYPES:
            continue
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if bel is None:
            raise SystemExit(f"cell {name} has no placement in {json_path}")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            raise SystemExit(f"unparsed placement {bel} of {name}")
        x, y = int(match.group(1)), int(match.group(2))
        if cell["type"] in ("TRELLIS_COMB", "TRELLIS_RAMW"):
            tile_owner = owner(x, y)
            if tile_owner is not None:
                used[tile_owner] += 2 if cell["type"] == "TRELLIS_RAMW" else 1
        region = cell.get("attributes", {}).get("REGION")
        if region is None:
            continue
        if region not in REGIONS:
            raise SystemExit(f"unknown region {region} of {name}")
        placed += 1
        if not inside(region, x, y):
            outside.setdefault(region, []).append(name)
    if placed == 0:
        raise SystemExit(f"no cell with a region in {json_path}")
    print(f"{placed} region cells checked")
    print("region   LUT sites used  of   fill")
    for region in REGIONS:
        sites = logic_sites(region)
        print(f"{region:7s} {used[region]:10d} {sites:7d} {100.0 * used[region] / sites:5.1f} %")
    for region, names in sorted(outside.items()):
        print(f"region {region}: {len(names)} cells outside, first {names[0]}")
    return 1 if outside else 0


def placed(ctx):
    # The cell map of nextpnr iterates in a for statement only, not in a comprehension.
    for _, cell in ctx.cells:
        if cell.type in FABRIC_TYPES and cell.bel is not None:
            return True
    return False


# nextpnr runs this file before placement and again before routing. The cells
# are unplaced only in the first call.
if "ctx" in globals():
    if placed(ctx):  # noqa: F821 (nextpnr provides ctx)
        repair(ctx)  # noqa: F821
    else:
        apply(ctx)  # noqa: F821
elif __name__ == "__main__":
    if len(sys.argv) != 2:
        raise SystemExit("usage: regions.py routed.json")
    sys.exit(check(sys.argv[1]))
