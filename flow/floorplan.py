"""Placement regions of the device, a nextpnr-ecp5 --pre-place script (with --run it only checks the table)."""

import collections
import csv
import os

KIND = {
    "TRELLIS_COMB": "logic",
    "TRELLIS_FF": "logic",
    "TRELLIS_RAMW": "logic",
    "DP16KD": "ram",
    "MULT18X18D": "mult",
}

# Site type of each kind of region. A fifo region holds the block RAMs of one
# video input FIFO, beside its pins, a loop region the four residual tables of one
# channel's horizontal recursion, side by side, and a writer region the row store of one
# channel's SDRAM writer, under the controller, and no other cell.
SITES = {
    "logic": {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"},
    "ram": {"DP16KD"},
    "fifo": {"DP16KD"},
    "loop": {"DP16KD"},
    "writer": {"DP16KD"},
    "mult": {"MULT18X18D"},
}

# Units by cell name prefix; anything else is left to the placer
UNITS = [
    ("host.", "top"),
    ("sdram.", "top"),
    ("channel[0].", "channel0"),
    ("channel[1].", "channel1"),
    ("channel[2].", "channel2"),
    ("channel[3].", "channel3"),
]

# Input FIFO block RAMs by cell name prefix
FIFOS = [(f"channel[{n}].path.video_in.fifo.", f"channel{n}_fifo") for n in range(4)]

# Residual tables of the horizontal recursion by cell name prefix
LOOPS = [(f"channel[{n}].path.base_filter.u_horizontal.u_tables.phi_table", f"channel{n}_loop") for n in range(4)]

# Row stores that the SDRAM writer reads in the SDRAM clock
WRITERS = [(f"channel[{n}].path.base_filter.u_writer.row_store", f"channel{n}_writer") for n in range(4)]

# Kinds whose block RAMs are each fixed to a site of their region
FIXED = {"fifo": FIFOS, "loop": LOOPS, "writer": WRITERS}

# Logic fill above which a region is refused
FILL_LIMIT = 0.85

# Inputs fed only by a dedicated wire from the slice or chain before them. The
# two cells are placed as one cluster, so they must share a region, or the
# legaliser never finds a spot for the cluster.
DEDICATED = {"FCI", "DI", "WD", "WAD0", "WAD1", "WAD2", "WAD3"}


def entries(mapping):
    # The bound maps hand out iterators that Python cannot loop over directly
    iterator = iter(mapping)
    while True:
        try:
            entry = next(iterator)
        except StopIteration:
            return
        yield entry.first, entry.second


def read_table(path):
    rectangles = collections.defaultdict(list)
    with open(path) as handle:
        for row in csv.DictReader(handle):
            if row["kind"] not in SITES:
                raise ValueError(f"floorplan: unknown kind '{row['kind']}' in {path}")
            box = tuple(int(row[key]) for key in ("x0", "y0", "x1", "y1"))
            rectangles[(row["region"], row["kind"])].append(box)
    return rectangles


def region_bels(rectangles):
    bels = collections.defaultdict(list)
    owner = {}
    for bel in ctx.getBels():
        bel_type = ctx.getBelType(bel)
        if bel_type not in KIND:
            continue
        loc = ctx.getBelLocation(bel)
        for (region, region_kind), boxes in rectangles.items():
            if bel_type not in SITES[region_kind]:
                continue
            if any(x0 <= loc.x <= x1 and y0 <= loc.y <= y1 for x0, y0, x1, y1 in boxes):
                key = (loc.x, loc.y, loc.z)
                if key in owner:
                    raise ValueError(f"floorplan: {bel_type} site at X{loc.x}/Y{loc.y} is in both {owner[key]} and {region}")
                owner[key] = region
                bels[(region, region_kind)].append(bel)
    return bels


def unit_of(name):
    for prefix, region in UNITS:
        if name.startswith(prefix):
            return region
    return None


def kind_of(name, cell_type, kinds):
    # A residual table or writer row store goes to its channel's ram region when its own
    # kind of region is not applied
    if cell_type == "DP16KD":
        if any(name.startswith(prefix) for prefix, _ in FIFOS):
            return "fifo"
        for kind in ("loop", "writer"):
            if kind in kinds and any(name.startswith(prefix) for prefix, _ in FIXED[kind]):
                return kind
    return KIND.get(cell_type)


def assign_cells(kinds):
    cells = {name: cell for name, cell in entries(ctx.cells) if kind_of(name, cell.type, kinds) in kinds}

    # Clusters joined by dedicated wires
    parent = {name: name for name in cells}

    def find(name):
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    for name, cell in cells.items():
        for port, info in entries(cell.ports):
            if port not in DEDICATED or info.net is None or info.net.driver.cell is None:
                continue
            driver = info.net.driver.cell.name
            if driver in parent:
                parent[find(name)] = find(driver)

    votes = collections.defaultdict(collections.Counter)
    for name in cells:
        votes[find(name)][unit_of(name)] += 1

    assignment = {}
    moved = 0
    for name, cell in cells.items():
        kind = kind_of(name, cell.type, kinds)
        if kind in FIXED:
            assignment[name] = (next(region for prefix, region in FIXED[kind] if name.startswith(prefix)), kind)
            continue
        counts = votes[find(name)]
        counts.pop(None, None)
        if not counts:
            continue
        region = counts.most_common(1)[0][0]
        if region != unit_of(name):
            moved += 1
        assignment[name] = (region, kind)
    return cells, assignment, moved


def check(cells, assignment, bels):
    demand = collections.defaultdict(collections.Counter)
    for name, key in assignment.items():
        demand[key][cells[name].type] += 1
    supply = collections.defaultdict(collections.Counter)
    for key, members in bels.items():
        for bel in members:
            supply[key][ctx.getBelType(bel)] += 1

    lines = []
    errors = []
    for key in sorted(set(demand) | set(supply)):
        region, kind = key
        for cell_type in sorted(set(demand[key]) | set(supply[key])):
            need, have = demand[key][cell_type], supply[key][cell_type]
            fill = need / have if have else float("inf")
            share = f"{100 * fill:6.1f}%" if have else "no sites"
            lines.append(f"{region:10s} {cell_type:14s} {need:7d} of {have:6d}  {share}")
            limit = FILL_LIMIT if cell_type in ("TRELLIS_COMB", "TRELLIS_FF") else 1.0
            if need and fill > limit:
                errors.append(f"{region} needs {need} {cell_type} and has {have} sites (limit {100 * limit:.0f}%)")
        # A prefix that matches nothing would leave its block RAMs free without a word
        if kind == "fifo" and not demand[key]:
            errors.append(f"{region} has no input FIFO block RAM among the cells")
        if kind == "loop" and not demand[key]:
            errors.append(f"{region} has no residual table block RAM among the cells")
        if kind == "writer" and not demand[key]:
            errors.append(f"{region} has no writer row store among the cells")
    return lines, errors


table = os.environ.get("FLOORPLAN_REGIONS") or os.path.join(os.path.dirname(os.path.abspath(__file__)), "regions.csv")
report = os.environ.get("FLOORPLAN_REPORT")
kinds = set(os.environ.get("FLOORPLAN_KINDS", "logic,ram,mult,fifo").split(","))
if not kinds <= set(SITES):
    raise SystemExit(f"floorplan: FLOORPLAN_KINDS must be a list of {sorted(SITES)}")

# Run alone with --run, the script packs and checks, and places nothing
check_only = not any(cell.type == "TRELLIS_COMB" for _, cell in entries(ctx.cells))
if check_only:
    ctx.pack()

rectangles = {key: boxes for key, boxes in read_table(table).items() if key[1] in kinds}
bels = region_bels(rectangles)
cells, assignment, moved = assign_cells(kinds)
lines, errors = check(cells, assignment, bels)

free = sum(1 for name in cells if name not in assignment)
lines.append(f"{len(assignment)} cells constrained, {moved} of them with a cluster of another unit, {free} left free")
lines += [f"ERROR {error}" for error in errors]
print("\n".join(lines))
if report:
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
if errors:
    raise SystemExit(f"floorplan: {len(errors)} shortfall(s), the regions cannot hold their cells")

if not check_only:
    # A region constraint leaves nextpnr 0.11.1's static placer free to put a block
    # RAM a few sites outside it, so each FIFO block RAM, residual table and writer row
    # store is fixed to a site of its region instead, in name order from the left.
    fixed = []
    for (region, kind), members in bels.items():
        if kind not in FIXED:
            continue
        names = sorted(cell for cell, key in assignment.items() if key == (region, kind))
        sites = sorted(members, key=lambda bel: (ctx.getBelLocation(bel).x, ctx.getBelLocation(bel).z))
        for cell, bel in zip(names, sites):
            ctx.cells[cell].setAttr("BEL", str(bel))
            fixed.append(f"{cell} fixed at {bel}")
    for (region, kind), members in bels.items():
        if kind in FIXED:
            continue
        name = f"{region}.{kind}"
        # An empty rectangle, so that only the listed sites belong to the region
        ctx.createRectangularRegion(name, 1, 1, 0, 0)
        for bel in members:
            ctx.addBelToRegion(name, bel)
    for cell, (region, kind) in assignment.items():
        if kind not in FIXED:
            ctx.constrainCellToRegion(cell, f"{region}.{kind}")
    if fixed:
        print("\n".join(fixed))
        if report:
            with open(report, "a") as handle:
                handle.write("\n".join(fixed) + "\n")
