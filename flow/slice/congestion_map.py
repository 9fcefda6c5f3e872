#!/usr/bin/env python3
# Draw the global router's usage over capacity as a PNG, one square a tile,
# coloured by the fuller of the two directions: blue under 50%, green to
# yellow up to 90%, orange to 100%, red above, grey where a tile has no
# capacity.

import csv
import struct
import sys
import zlib

SCALE = 8


def colour(ratio):
    if ratio is None:
        return (96, 96, 96)
    if ratio < 0.5:
        return (20, 30, int(80 + 200 * ratio))
    if ratio < 0.9:
        share = (ratio - 0.5) / 0.4
        return (int(255 * share), 200, 40)
    if ratio <= 1.0:
        return (255, 140, 0)
    return (230, 0, 0)


def fullness(usage, capacity):
    return usage / capacity if capacity > 0 else None


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    table, out = sys.argv[1], sys.argv[2]
    with open(table) as source:
        tiles = list(csv.DictReader(source, delimiter="\t"))
    if not tiles:
        sys.exit(f"{table}: no tiles")
    xs = sorted({float(tile["x_um"]) for tile in tiles})
    ys = sorted({float(tile["y_um"]) for tile in tiles})
    columns = {x: i for i, x in enumerate(xs)}
    rows = {y: i for i, y in enumerate(ys)}
    width, height = len(xs) * SCALE, len(ys) * SCALE
    pixels = bytearray(width * height * 3)
    for tile in tiles:
        ratios = [fullness(float(tile["h_usage"]), float(tile["h_capacity"])),
                  fullness(float(tile["v_usage"]), float(tile["v_capacity"]))]
        known = [ratio for ratio in ratios if ratio is not None]
        rgb = colour(max(known) if known else None)
        column = columns[float(tile["x_um"])]
        row = len(ys) - 1 - rows[float(tile["y_um"])]
        for y in range(row * SCALE, (row + 1) * SCALE):
            for x in range(column * SCALE, (column + 1) * SCALE):
                pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(rgb)
    write_png(out, width, height, pixels)


if __name__ == "__main__":
    main()
