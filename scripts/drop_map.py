# Draws a static drop map from the voltage file of analyze_power_grid as a small PNG: each
# pixel takes the worst node under it, from white (no drop) through yellow to red (LIMIT
# percent of the supply or more), and pixels without a node stay grey.
# Usage: python3 scripts/drop_map.py VOLTAGE.csv SUPPLY_VOLTS LIMIT_PCT OUTPUT.png [WIDTH_PIXELS]
import csv
import struct
import sys
import zlib


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def colour(fraction):
    fraction = max(0.0, min(1.0, fraction))
    if fraction < 0.5:
        return (255, 255, int(255 * (1 - 2 * fraction)))
    return (255, int(255 * (2 - 2 * fraction)), 0)


def main():
    voltages, supply, limit, output = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4]
    width = int(sys.argv[5]) if len(sys.argv) > 5 else 800
    nodes = []
    with open(voltages) as source:
        for row in csv.DictReader(source):
            drop = abs(supply - float(row["Voltage"])) if supply else abs(float(row["Voltage"]))
            nodes.append((float(row["X location"]), float(row["Y location"]), drop))
    if not nodes:
        sys.exit(f"no nodes in {voltages}")
    x_max = max(node[0] for node in nodes)
    y_max = max(node[1] for node in nodes)
    scale = (width - 1) / x_max
    height = int(y_max * scale) + 1
    worst = {}
    for x, y, drop in nodes:
        pixel = (int(x * scale), height - 1 - int(y * scale))
        worst[pixel] = max(worst.get(pixel, 0.0), drop)
    rows = [[200, 200, 200] * width for _ in range(height)]
    full_scale = limit / 100.0 * (supply if supply else 0.7)
    for (column, row), drop in worst.items():
        rows[row][3 * column:3 * column + 3] = colour(drop / full_scale)
    write_png(output, width, height, rows)
    top = max(nodes, key=lambda node: node[2])
    print(f"{len(nodes)} nodes, worst {top[2] * 1000:.1f} mV at ({top[0]:.1f}, {top[1]:.1f})")


if __name__ == "__main__":
    main()
