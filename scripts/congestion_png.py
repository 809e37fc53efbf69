#!/usr/bin/env python3
"""Picture of a routing congestion table (flow/scripts/congestion_map.tcl).

    congestion_png.py TABLE.csv PICTURE.png [--width 640] [--title TEXT]

Each grid cell is drawn in a colour from dark blue (0% of its tracks used)
through green and yellow to red (100% or more); cells over 100% are drawn
white. The picture is a plain PNG written with zlib, and its last line of
output gives the share of cells over 80% and 100% and the highest value.
"""
import argparse
import csv
import struct
import sys
import zlib


def colour(value):
    if value > 100.0:
        return (255, 255, 255)
    stops = [(0, (20, 20, 90)), (40, (30, 120, 200)), (60, (40, 180, 80)),
             (80, (240, 220, 40)), (100, (220, 30, 30))]
    for (v0, c0), (v1, c1) in zip(stops, stops[1:]):
        if value <= v1:
            t = (value - v0) / (v1 - v0)
            return tuple(int(a + t * (b - a)) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("picture")
    parser.add_argument("--width", type=int, default=640)
    args = parser.parse_args()
    cells = []
    with open(args.table) as handle:
        for row in csv.DictReader(handle):
            cells.append((float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"]),
                          float(row["value (%)"])))
    if not cells:
        sys.exit("congestion_png: the table has no cells")
    xmax = max(c[2] for c in cells)
    ymax = max(c[3] for c in cells)
    scale = args.width / xmax
    height = max(1, int(round(ymax * scale)))
    pixels = [[(0, 0, 0)] * args.width for _ in range(height)]
    for x0, y0, x1, y1, value in cells:
        col = colour(value)
        for py in range(int(y0 * scale), min(height, int(y1 * scale) + 1)):
            row = pixels[height - 1 - py]
            for px in range(int(x0 * scale), min(args.width, int(x1 * scale) + 1)):
                row[px] = col
    write_png(args.picture, args.width, height, [[v for p in row for v in p] for row in pixels])
    over80 = sum(1 for c in cells if c[4] > 80.0)
    over100 = sum(1 for c in cells if c[4] > 100.0)
    print(f"congestion: {len(cells)} cells, {over80} over 80%, {over100} over 100%, "
          f"highest {max(c[4] for c in cells):.1f}%")


if __name__ == "__main__":
    main()
