#!/usr/bin/env python3
import argparse
import collections
import glob
import json
import os
import pathlib
import re
import sys
import time

import klayout.db as db

# A metal-only respin may change M1 to M9 and the vias V1 to V9, in every purpose.
METAL = re.compile(r"^[MV][1-9]$")


def fail(message):
    print(f"LAYOUT XOR FAIL: {message}")
    sys.exit(1)


# LAYER MAP
def find_layermap(given):
    if given:
        return pathlib.Path(given)
    roots = [os.environ.get("PDK_ROOT", "/opt/pdk") + "/asap7/cdslib/*/asap7_TechLib.layermap"]
    for pattern in roots:
        found = sorted(glob.glob(pattern))
        if found:
            return pathlib.Path(found[0])
    fail("no ASAP7 layer map under $PDK_ROOT/asap7/cdslib; give one with --layermap")


def read_layermap(path):
    if not path.is_file():
        fail(f"cannot read the layer map {path}")
    names = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) < 4 or fields[0].startswith("#"):
            continue
        try:
            names[(int(fields[2]), int(fields[3]))] = (fields[0], fields[1])
        except ValueError:
            continue
    if not any(METAL.match(name) for name, _ in names.values()):
        fail(f"the layer map {path} names no metal layer")
    return names


def layer_numbers(names, name, purpose="drawing"):
    for numbers, (layer, kind) in names.items():
        if layer == name and kind == purpose:
            return numbers
    fail(f"the layer map has no {name} {purpose}")


# LAYOUTS
def load(path, top):
    if not pathlib.Path(path).is_file():
        fail(f"cannot read {path}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    cell = layout.cell(top)
    if cell is None:
        fail(f"{path} has no cell {top}")
    if cell.is_empty() and cell.child_cells() == 0:
        fail(f"cell {top} of {path} is empty")
    return layout, cell


# Placements of each cell in the flattened top cell, for flat shape counts without
# flattening.
def placements(layout, top):
    counts = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if counts[index] == 0:
            continue
        for instance in layout.cell(index).each_inst():
            counts[instance.cell_index] += counts[index] * instance.size()
    return counts


def flat_count(layout, counts, layer):
    if layer is None:
        return 0
    return sum(layout.cell(index).shapes(layer).size() * number for index, number in counts.items() if number)


def flat_texts(cell, layer):
    texts = collections.Counter()
    if layer is None:
        return texts
    shapes = cell.begin_shapes_rec(layer)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        texts[(text.string, text.x, text.y)] += 1
        shapes.next()
    return texts


class DifferenceCount(db.TileOutputReceiver):
    def __init__(self):
        self.area = 0
        self.shapes = 0

    def put(self, ix, iy, tile, region, dbu, clip):
        self.area += region.area()
        self.shapes += region.count()


# The whole hierarchy below the top cell is compared flat, so that every placed cell and
# macro counts where it stands. Tiles keep the memory to one tile's shapes, and a
# difference that crosses a tile edge counts once in each tile.
def compare(path_a, path_b, top, names, report_path, tile_um, threads):
    start = time.monotonic()
    layout_a, cell_a = load(path_a, top)
    layout_b, cell_b = load(path_b, top)
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        fail(f"database units differ: {layout_a.dbu} and {layout_b.dbu} um")
    unit_area = layout_a.dbu * layout_a.dbu
    counts_a = placements(layout_a, cell_a)
    counts_b = placements(layout_b, cell_b)
    loaded = time.monotonic() - start

    infos = sorted({(info.layer, info.datatype) for layout in (layout_a, layout_b) for info in layout.layer_infos()})
    tiling = db.TilingProcessor()
    tiling.tile_size(tile_um, tile_um)
    tiling.dbu = layout_a.dbu
    tiling.threads = threads
    receivers = []
    for number, numbers in enumerate(infos):
        info = db.LayerInfo(*numbers)
        for side, layout, cell in (("a", layout_a, cell_a), ("b", layout_b, cell_b)):
            layer = layout.find_layer(info)
            if layer is None:
                tiling.input(f"{side}{number}", db.Region())
            else:
                tiling.input(f"{side}{number}", cell.begin_shapes_rec(layer))
        receivers.append(DifferenceCount())
        tiling.output(f"x{number}", receivers[-1])
        tiling.queue(f"_output(x{number}, _tile ? (a{number} ^ b{number}) & _tile : a{number} ^ b{number}, false)")
    tiling.execute("layout XOR")

    rows = []
    failures = []
    for number, numbers in enumerate(infos):
        info = db.LayerInfo(*numbers)
        layer_a = layout_a.find_layer(info)
        layer_b = layout_b.find_layer(info)
        texts_a = flat_texts(cell_a, layer_a)
        texts_b = flat_texts(cell_b, layer_b)
        moved_texts = sum(((texts_a - texts_b) + (texts_b - texts_a)).values())
        name, purpose = names.get(numbers, ("unmapped", "-"))
        allowed = bool(METAL.match(name))
        difference = receivers[number]
        differs = difference.shapes > 0 or moved_texts > 0
        shapes_a = flat_count(layout_a, counts_a, layer_a) - sum(texts_a.values())
        shapes_b = flat_count(layout_b, counts_b, layer_b) - sum(texts_b.values())
        rows.append((name, purpose, numbers, shapes_a, shapes_b, difference.shapes, difference.area * unit_area,
                     moved_texts, differs, allowed))
        if differs and not allowed:
            failures.append(f"{name} {purpose} {numbers[0]}/{numbers[1]}")

    elapsed = time.monotonic() - start
    lines = [f"{'layer':<10} {'purpose':<9} {'gds':>7} {'shapes A':>10} {'shapes B':>10} "
             f"{'xor shapes':>10} {'xor um2':>12} {'texts':>6}  result"]
    for name, purpose, numbers, count_a, count_b, count_x, area, texts, differs, allowed in rows:
        result = "same" if not differs else ("differs, allowed" if allowed else "DIFFERS")
        lines.append(f"{name:<10} {purpose:<9} {numbers[0]:>4}/{numbers[1]:<3} {count_a:>10} {count_b:>10} "
                     f"{count_x:>10} {area:>12.4f} {texts:>6}  {result}")
    lines.append(f"read {loaded:.1f} s, compared {elapsed - loaded:.1f} s")
    pathlib.Path(report_path).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(report_path).write_text("\n".join(lines) + "\n")

    for name, purpose, numbers, count_a, count_b, count_x, area, texts, differs, allowed in rows:
        if differs:
            word = "allowed" if allowed else "FAIL"
            print(f"{word} layer {name} {purpose} {numbers[0]}/{numbers[1]}: {count_x} shapes differ, "
                  f"{area:.4f} um2, {texts} texts")
    changed_metal = sum(1 for row in rows if row[8] and row[9])
    print(f"FIGURE layout_xor_seconds {elapsed:.1f}")
    print(f"FIGURE layout_xor_layers_below_m1 {len(failures)}")
    if failures:
        fail(f"{len(failures)} layers below M1 differ: {', '.join(failures)}")
    print(f"LAYOUT XOR PASS: no difference below M1, {changed_metal} metal and via layers differ")


# SELF-TEST CASE
# A case names its shapes by layer, so the layer numbers come from the kit at test time.
def make_case(case_path, directory, names):
    case = json.loads(pathlib.Path(case_path).read_text())
    directory = pathlib.Path(directory)
    directory.mkdir(parents=True, exist_ok=True)

    def build(variant):
        layout = db.Layout()
        layout.dbu = case["dbu"]
        top = layout.create_cell(case["top"])
        cells = {}
        for cell_name, shapes in case["cells"].items():
            cell = layout.create_cell(cell_name)
            for layer, *box in shapes:
                index = layout.layer(*layer_numbers(names, layer))
                cell.shapes(index).insert(db.DBox(*box))
            cells[cell_name] = cell
        moves = {int(index): offset for index, offset in variant.get("move", {}).items()}
        for number, (cell_name, x, y) in enumerate(case["instances"]):
            dx, dy = moves.get(number, (0, 0))
            top.insert(db.DCellInstArray(cells[cell_name].cell_index(), db.DTrans(x + dx, y + dy)))
        for layer, *box in case["top_shapes"] + variant.get("top_shapes", []):
            top.shapes(layout.layer(*layer_numbers(names, layer))).insert(db.DBox(*box))
        return layout

    build({}).write(str(directory / "reference.gds"))
    for variant_name, variant in case["variants"].items():
        build(variant).write(str(directory / f"{variant_name}.gds"))
    print(f"case {case_path}: reference and {', '.join(case['variants'])} written to {directory}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds_a", nargs="?")
    parser.add_argument("gds_b", nargs="?")
    parser.add_argument("top", nargs="?")
    parser.add_argument("report", nargs="?")
    parser.add_argument("--layermap")
    parser.add_argument("--tile-um", type=float, default=25.0)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--make-case", nargs=2, metavar=("CASE", "DIRECTORY"))
    args = parser.parse_args()

    names = read_layermap(find_layermap(args.layermap))
    if args.make_case:
        make_case(*args.make_case, names)
        return
    if not all((args.gds_a, args.gds_b, args.top, args.report)):
        fail("needs GDS A, GDS B, top cell and report")
    try:
        compare(args.gds_a, args.gds_b, args.top, names, args.report, args.tile_um, args.threads)
    except RuntimeError as error:
        fail(f"stopped: {error}")


if __name__ == "__main__":
    main()
