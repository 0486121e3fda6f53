#!/usr/bin/env python3
"""IR drop map of one supply net, from the voltage table of a static analysis, as a PNG."""

import argparse
import csv
import struct
import sys
import zlib


def read_points(path):
    points = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
    if not points:
        raise SystemExit(f"ir_map: no points in {path}")
    return points


def colour(fraction):
    # Blue through green and yellow to red
    stops = [(0.0, (40, 60, 200)), (0.35, (40, 180, 80)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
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
    parser.add_argument("voltages", help="NET.voltage.csv of the analysis")
    parser.add_argument("--supply", type=float, required=True, help="nominal supply in volts")
    parser.add_argument("--ground", action="store_true", help="the net is a ground, so drop is the rise above 0")
    parser.add_argument("--width", type=int, default=600, help="picture width in pixels")
    parser.add_argument("--full-scale-mv", type=float, help="drop shown as red; larger drops are clipped to it "
                        "(default: the worst drop)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    points = read_points(args.voltages)
    xs = [x for x, _, _ in points]
    ys = [y for _, y, _ in points]
    x0, x1, y0, y1 = min(xs), max(xs), min(ys), max(ys)
    if x1 <= x0 or y1 <= y0:
        raise SystemExit("ir_map: the points span no area")
    width = args.width
    height = max(1, round(width * (y1 - y0) / (x1 - x0)))

    # Worst drop in each pixel
    drop = [[None] * width for _ in range(height)]
    worst = 0.0
    for x, y, volts in points:
        value = volts if args.ground else args.supply - volts
        column = min(width - 1, int((x - x0) / (x1 - x0) * width))
        row = min(height - 1, int((y1 - y) / (y1 - y0) * height))
        if drop[row][column] is None or value > drop[row][column]:
            drop[row][column] = value
        worst = max(worst, value)

    # Empty pixels take the nearest value in their row, and empty rows the nearest row,
    # so the gaps between rails and the macros show the supply around them
    for line in drop:
        known = [i for i, value in enumerate(line) if value is not None]
        if known:
            line[:] = [line[min(known, key=lambda k: abs(k - i))] for i in range(width)]
    filled = [r for r, line in enumerate(drop) if line[0] is not None]
    scale = worst if args.full_scale_mv is None else args.full_scale_mv * 1e-3
    rows = []
    for r in range(height):
        line = drop[min(filled, key=lambda k: abs(k - r))]
        pixels = []
        for value in line:
            pixels.extend(colour(value / scale if scale > 0 else 0.0))
        rows.append(pixels)
    write_png(args.out, width, height, rows)
    print(f"ir_map: {len(points)} points, worst drop {worst * 1000:.2f} mV "
          f"({100 * worst / args.supply:.3f}% of {args.supply} V), red at {scale * 1000:.2f} mV, "
          f"{width} x {height} pixels, {args.out}")


if __name__ == "__main__":
    sys.exit(main())
