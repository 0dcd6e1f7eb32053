# Draws a placed or routed database as a small PNG: macros, standard cells by kind, blockages and pins.
# With a global router's congestion report (global_route -congestion_report_file), every gcell
# that it lists as overflowing is drawn on top in magenta.
# Usage: openroad -python -exit scripts/layout_png.py DATABASE.odb OUTPUT.png [WIDTH_PIXELS] [CONGESTION.rpt]
import re
import struct
import sys
import zlib

import odb

COLOURS = {
    "background": (250, 250, 250),
    "core": (232, 232, 232),
    "macro": (40, 70, 160),
    "block": (90, 120, 200),
    "flop": (200, 60, 40),
    "clock": (230, 170, 0),
    "logic": (60, 150, 80),
    "buffer": (120, 190, 130),
    "physical": (205, 205, 205),
    "blockage": (255, 200, 200),
    "pin": (0, 0, 0),
    "overflow": (230, 0, 200),
}

GCELL = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")


def kind_of(inst):
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock():
        return "macro" if name.startswith("fake") else "block"
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "CORE_TIEHIGH", "CORE_TIELOW") or name.startswith(("TAP", "FILL", "DECAP")):
        return "physical"
    if name.startswith(("DFF", "SDF", "ASYNC", "DHL", "DLL")):
        return "flop"
    if name.startswith("ICG") or "clkbuf" in inst.getName() or inst.getName().startswith("clkload"):
        return "clock"
    if name.startswith(("BUF", "INV")):
        return "buffer"
    return "logic"


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    database, output = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 800
    congestion = sys.argv[4] if len(sys.argv) > 4 else None
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    scale = width / die.dx()
    height = max(1, int(die.dy() * scale))
    pixels = [[list(COLOURS["background"]) for _ in range(width)] for _ in range(height)]

    def fill(box, colour):
        x0 = int((box.xMin() - die.xMin()) * scale)
        x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
        y0 = int((die.yMax() - box.yMax()) * scale)
        y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
        for y in range(max(0, y0), min(height, y1)):
            row = pixels[y]
            for x in range(max(0, x0), min(width, x1)):
                row[x] = list(colour)

    fill(block.getCoreArea(), COLOURS["core"])
    for blockage in block.getBlockages():
        fill(blockage.getBBox(), COLOURS["blockage"])
    order = ["physical", "logic", "buffer", "flop", "clock", "block", "macro"]
    instances = sorted(block.getInsts(), key=lambda inst: order.index(kind_of(inst)))
    for inst in instances:
        if inst.isPlaced():
            fill(inst.getBBox(), COLOURS[kind_of(inst)])
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                fill(box, COLOURS["pin"])
    if congestion:
        with open(congestion) as report:
            boxes = GCELL.findall(report.read())
        if not boxes:
            sys.exit(f"layout_png: no gcell in {congestion}")
        units = block.getDbUnitsPerMicron()
        for box in boxes:
            x0, y0, x1, y1 = (int(round(float(value) * units)) for value in box)
            fill(odb.Rect(x0, y0, x1, y1), COLOURS["overflow"])
        print(f"layout_png: {len(boxes)} overflowing gcells from {congestion}")
    write_png(output, width, height, ([channel for pixel in row for channel in pixel] for row in pixels))
    print(f"layout_png: {output} {width} x {height} pixels")


main()
