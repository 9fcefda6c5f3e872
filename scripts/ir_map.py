#!/usr/bin/env python3

import argparse
import csv
import struct
import sys
import zlib

import numpy


def colour(fraction):
    # dark blue for no drop up to red for the map's worst
    stops = [(0.0, (0, 0, 140)), (0.25, (0, 160, 255)), (0.5, (0, 200, 80)), (0.75, (255, 220, 0)), (1.0, (220, 0, 0))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[y].astype(numpy.uint8).tobytes() for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"tEXt", b"Software\x00scripts/ir_map.py (make ir-maps)"))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--voltage", required=True, help="NET.voltage.csv of a sign-off run")
    parser.add_argument("--supply", type=float, required=True, help="the net's nominal voltage, 0 for a ground")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"), help="um")
    parser.add_argument("--pixel", type=float, default=1.0, help="um a bin, at least the row height")
    parser.add_argument("--scale", type=int, default=2, help="image pixels a bin")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    xs, ys, drops, names = [], [], [], []
    with open(args.voltage, newline="") as report:
        rows = csv.reader(report)
        header = next(rows, None)
        wanted = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
        if header != wanted:
            sys.exit(f"{args.voltage}: header {header}, expected {wanted}")
        for number, row in enumerate(rows, start=2):
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                sys.exit(f"{args.voltage}:{number}: unreadable line {row}")
            xs.append(x)
            ys.append(y)
            drops.append(abs(args.supply - volts) if args.supply > 0 else abs(volts))
            names.append(f"{row[0]}/{row[1]}")
    if not drops:
        sys.exit(f"{args.voltage}: no supply pins")

    xs, ys, drops = numpy.array(xs), numpy.array(ys), numpy.array(drops)
    width = int(numpy.ceil(args.die[0] / args.pixel))
    height = int(numpy.ceil(args.die[1] / args.pixel))
    columns = numpy.clip((xs / args.pixel).astype(int), 0, width - 1)
    rows = numpy.clip((ys / args.pixel).astype(int), 0, height - 1)
    worst = numpy.full((height, width), -1.0)
    numpy.maximum.at(worst, (rows, columns), drops)

    top = drops.max()
    pixels = numpy.full((height, width, 3), 200, dtype=numpy.uint8)
    filled = worst >= 0
    scale = top if top > 0 else 1.0
    table = numpy.array([colour(step / 255) for step in range(256)], dtype=numpy.uint8)
    pixels[filled] = table[numpy.clip((worst[filled] / scale * 255).astype(int), 0, 255)]
    # pixels without a supply pin stay grey; the PNG's first row is the die's north edge
    write_png(args.out, pixels[::-1].repeat(args.scale, axis=0).repeat(args.scale, axis=1))

    index = int(drops.argmax())
    reference = args.supply if args.supply > 0 else 0.7
    print(f"{args.voltage}: worst drop {top * 1000:.2f} mV ({top / reference * 100:.3f}% of {reference} V) "
          f"at {names[index]} ({xs[index]:.3f}, {ys[index]:.3f}); {len(drops)} pins; map {args.out} "
          f"({width} x {height} bins of {args.pixel} um, red = {top * 1000:.2f} mV)")


if __name__ == "__main__":
    main()
