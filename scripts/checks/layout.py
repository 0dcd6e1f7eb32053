import argparse
import math
import re
import sys

import odb

MAX_UTILIZATION_PCT = 52.0
MAX_CHANNEL_UM = 12.0
MAX_SLVT_PCT = 35.0
MIN_SPARE_PCT = 2.0
MAX_SPARE_DISTANCE_UM = 20.0
MIN_KEEPOUT_PCT = 10.0
KEEPOUT_LAYERS = ("M1", "M2", "M3", "M4", "M5")
PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP")
SPARE = re.compile(r"spare_(\d+)_")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def stop(message):
    print(f"LAYOUT FAIL: {message}")
    sys.exit(1)


def figure(name, value, unit=""):
    print(f"FIGURE {name} {value}{unit}")


def overlaps(box, region):
    x0, y0, x1, y1 = region
    return box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0


# CELLS
def standard_cells(block):
    """Every placed standard cell that carries logic, without taps, fill and decaps."""
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType().startswith(PHYSICAL_TYPES):
            continue
        if master.getName().startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        cells.append(inst)
    return cells


def area_um2(block, master):
    scale = block.getDbUnitsPerMicron()
    return master.getWidth() * master.getHeight() / scale / scale


def check_utilization(block, cells):
    core = block.getCoreArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    taps = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("TAPCELL")]
    used = sum(area_um2(block, inst.getMaster()) for inst in cells + macros + taps)
    scale = block.getDbUnitsPerMicron()
    percent = 100.0 * used / (core.dx() * core.dy() / scale / scale)
    figure("utilization_pct", f"{percent:.1f}")
    if percent > MAX_UTILIZATION_PCT:
        fail(f"utilization {percent:.1f}% is above {MAX_UTILIZATION_PCT:.0f}%")


def check_threshold_voltage(cells):
    flavors = {}
    for inst in cells:
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", inst.getMaster().getName())
        if match is None:
            fail(f"{inst.getName()} is a {inst.getMaster().getName()}, of no known Vt")
            continue
        flavors[match.group(1)] = flavors.get(match.group(1), 0) + 1
    total = sum(flavors.values())
    percent = 100.0 * flavors.get("SL", 0) / total
    figure("cells", total)
    figure("slvt_cells", flavors.get("SL", 0))
    figure("lvt_cells", flavors.get("L", 0))
    figure("rvt_cells", flavors.get("R", 0))
    figure("slvt_pct", f"{percent:.1f}")
    if percent > MAX_SLVT_PCT:
        fail(f"SLVT cells are {percent:.1f}% of cells, above {MAX_SLVT_PCT:.0f}%")


# SPARE CELLS
def check_spares(block, cells):
    scale = block.getDbUnitsPerMicron()
    groups = {}
    for inst in cells:
        match = SPARE.match(inst.getName())
        if match:
            groups.setdefault(int(match.group(1)), []).append(inst)
    if not groups:
        fail("no spare cells (spare_GROUP_*)")
        return
    spare_area = sum(area_um2(block, inst.getMaster()) for members in groups.values() for inst in members)
    cell_area = sum(area_um2(block, inst.getMaster()) for inst in cells)
    percent = 100.0 * spare_area / cell_area
    figure("spare_groups", len(groups))
    figure("spare_area_um2", f"{spare_area:.1f}")
    figure("spare_area_pct", f"{percent:.2f}")
    if percent < MIN_SPARE_PCT:
        fail(f"spare cells are {percent:.2f}% of cell area, below {MIN_SPARE_PCT:.0f}%")

    # Distance runs from each cell's centre to the outline of the nearest group.
    outlines = []
    for members in groups.values():
        boxes = [inst.getBBox() for inst in members]
        outlines.append((min(b.xMin() for b in boxes) / scale, min(b.yMin() for b in boxes) / scale,
                         max(b.xMax() for b in boxes) / scale, max(b.yMax() for b in boxes) / scale))
    worst, worst_cell, beyond = 0.0, None, 0
    for inst in cells:
        if SPARE.match(inst.getName()):
            continue
        box = inst.getBBox()
        x, y = (box.xMin() + box.xMax()) / 2 / scale, (box.yMin() + box.yMax()) / 2 / scale
        closest = min(math.hypot(max(x0 - x, 0.0, x - x1), max(y0 - y, 0.0, y - y1)) for x0, y0, x1, y1 in outlines)
        if closest > MAX_SPARE_DISTANCE_UM:
            beyond += 1
        if closest > worst:
            worst, worst_cell = closest, inst.getName()
    figure("spare_distance_max_um", f"{worst:.1f}")
    figure("cells_beyond_spare_reach", beyond)
    if beyond:
        fail(f"{beyond} cells lie more than {MAX_SPARE_DISTANCE_UM:.0f} um from a spare group, "
             f"the furthest {worst_cell} at {worst:.1f} um")


# TOP CHANNELS
def check_channels(block, partition, count):
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    boxes = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().getName() == partition]
    if len(boxes) != count:
        fail(f"{len(boxes)} instances of {partition}, not {count}")
        if not boxes:
            return
    rows = {}
    for box in boxes:
        rows.setdefault(box.yMin(), []).append(box)
    channels = []
    for row in rows.values():
        row.sort(key=lambda box: box.xMin())
        edges = [die.xMin()] + [x for box in row for x in (box.xMin(), box.xMax())] + [die.xMax()]
        channels += [(edges[i + 1] - edges[i]) / scale for i in range(0, len(edges), 2)]
        # The outer edge of each row faces the die edge; the inner one faces the spine.
        north = (row[0].yMin() + row[0].yMax()) / 2 > (die.yMin() + die.yMax()) / 2
        channels.append((die.yMax() - max(box.yMax() for box in row)) / scale if north else
                        (min(box.yMin() for box in row) - die.yMin()) / scale)
    widest = max(channels)
    figure("partition_rows", len(rows))
    figure("channel_max_um", f"{widest:.2f}")
    if min(channels) < 0:
        fail(f"a {partition} instance leaves the die or overlaps its neighbour")
    if widest > MAX_CHANNEL_UM:
        fail(f"a channel is {widest:.2f} um wide, above {MAX_CHANNEL_UM:.0f} um")


# TSV KEEP-OUT
def keepout_region(block):
    """The placement blockage that the floorplan made for the TSV field."""
    blockages = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]
    if len(blockages) != 1:
        stop(f"expected one hard placement blockage for the TSV keep-out, found {len(blockages)}")
    box = blockages[0]
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


def wire_shapes(wire):
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while iterator.getNextPath(path):
        while iterator.getNextShape(shape):
            if shape.shape.isVia():
                via = shape.shape.getTechVia() or shape.shape.getVia()
                yield via.getBottomLayer(), shape.shape
                yield via.getTopLayer(), shape.shape
            else:
                yield shape.shape.getTechLayer(), shape.shape


def check_keepout(block):
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    region = keepout_region(block)
    x0, y0, x1, y1 = region
    percent = 100.0 * (x1 - x0) * (y1 - y0) / (die.dx() * die.dy())
    centre = ((x0 + x1) / 2 - die.xMin()) / die.dx()
    figure("keepout_um", f"{x0 / scale:.2f} {y0 / scale:.2f} {x1 / scale:.2f} {y1 / scale:.2f}")
    figure("keepout_pct", f"{percent:.1f}")
    figure("keepout_centre_x_fraction", f"{centre:.3f}")
    if round(percent, 1) < MIN_KEEPOUT_PCT:
        fail(f"the keep-out covers {percent:.1f}% of the die, less than {MIN_KEEPOUT_PCT:.0f}%")

    inside = [inst.getName() for inst in block.getInsts() if overlaps(inst.getBBox(), region)]
    figure("keepout_instances", len(inside))
    if inside:
        fail(f"{len(inside)} instances in the keep-out, for example {inside[0]}")

    shapes = {}
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    layer = (box.getTechVia() or box.getBlockVia()).getBottomLayer()
                else:
                    layer = box.getTechLayer()
                if layer.getName() in KEEPOUT_LAYERS and overlaps(box, region):
                    shapes.setdefault(layer.getName(), set()).add(net.getName())
        wire = net.getWire()
        if wire is not None:
            for layer, box in wire_shapes(wire):
                if layer is not None and layer.getName() in KEEPOUT_LAYERS and overlaps(box, region):
                    shapes.setdefault(layer.getName(), set()).add(net.getName())
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getName() in KEEPOUT_LAYERS and overlaps(box, region):
                    shapes.setdefault(box.getTechLayer().getName(), set()).add(bterm.getName())
    nets = set().union(*shapes.values()) if shapes else set()
    figure("keepout_nets_on_m1_m5", len(nets))
    for layer, names in sorted(shapes.items()):
        fail(f"{len(names)} nets have {layer} shapes in the keep-out, for example {sorted(names)[0]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=("slice", "top"))
    parser.add_argument("--odb")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--partition", default="swe_slice")
    parser.add_argument("--partitions", type=int, default=8)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    if args.odb:
        db = odb.read_db(db, args.odb)
    elif args.def_file:
        for lef in args.lef:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), args.def_file)
    else:
        stop("give --odb, or --def with --lef")
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        stop(f"cannot read {args.odb or args.def_file}")
    block = db.getChip().getBlock()

    cells = standard_cells(block)
    if not cells:
        stop("no standard cells in the layout")
    unplaced = [inst.getName() for inst in cells if not inst.isPlaced()]
    if unplaced:
        stop(f"{len(unplaced)} cells are not placed, for example {unplaced[0]}")

    if args.level == "slice":
        check_utilization(block, cells)
    else:
        check_channels(block, args.partition, args.partitions)
        check_keepout(block)
    check_threshold_voltage(cells)
    check_spares(block, cells)

    if failures:
        print(f"LAYOUT FAIL: {len(failures)} failures")
        sys.exit(1)
    print("LAYOUT PASS")


main()
