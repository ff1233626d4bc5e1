#!/usr/bin/env python3
import argparse
import csv
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

# colour scale from no drop (dark blue) to the limit (red) and above (white)
STOPS = [(0.0, (20, 20, 90)), (0.25, (30, 110, 200)), (0.5, (40, 180, 120)),
         (0.75, (230, 210, 40)), (1.0, (220, 40, 30))]
SCALE = 4


def colour(fraction):
    if fraction > 1.0:
        return (255, 255, 255)
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return STOPS[-1][1]


def read_drops(path, rail_volts):
    points = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = rail_volts - volts if rail_volts else volts
            points.append((float(row["X location"]), float(row["Y location"]), drop))
    if not points:
        sys.exit(f"{path}: no voltages")
    return np.array(points)


def read_sources(path):
    text = Path(path).read_text()
    sources = {}
    for net, body in re.findall(r"^(\w+)\s*=\s*\[(.*?)^\]", text, re.M | re.S):
        sources[net] = [(float(x), float(y)) for x, y in re.findall(r'\["M7",\s*([\d.]+),\s*([\d.]+)\]', body)]
    return sources


def grid(points, width, height, step):
    columns, rows = int(width / step) + 1, int(height / step) + 1
    image = np.full((rows, columns), np.nan)
    for x, y, drop in points:
        i, j = int(y / step), int(x / step)
        if 0 <= i < rows and 0 <= j < columns and not drop <= image[i, j]:
            image[i, j] = drop
    return image


def write_png(path, pixels):
    height, width = len(pixels), len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_dir")
    parser.add_argument("sources")
    parser.add_argument("out")
    parser.add_argument("--die", nargs=2, type=float, default=(233.221, 156.890))
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--limit", type=float, default=0.03)
    parser.add_argument("--step", type=float, default=1.0)
    args = parser.parse_args()

    width, height = args.die
    limit = args.limit * args.volts
    sources = read_sources(args.sources)
    panels = []
    for net, rail in (("VDD", args.volts), ("VSS", 0.0)):
        path = Path(args.ir_dir) / f"{net}.voltage.csv"
        if not path.exists():
            sys.exit(f"{path}: missing")
        if net not in sources:
            sys.exit(f"{args.sources}: no feed points of {net}")
        points = read_drops(path, rail)
        image = grid(points, width, height, args.step)
        worst = points[np.argmax(points[:, 2])]
        print(f"{net}: worst drop {1000 * worst[2]:.1f} mV ({100 * worst[2] / args.volts:.2f}%) at "
              f"({worst[0]:.1f}, {worst[1]:.1f}) um, {len(sources[net])} feed points")
        panels.append((image, sources[net]))

    # two panels, VDD west and VSS east, north up
    rows, columns = panels[0][0].shape
    gap = 4
    pixels = [[(0, 0, 0)] * ((2 * columns + gap) * SCALE) for _ in range(rows * SCALE)]
    for index, (image, feeds) in enumerate(panels):
        left = index * (columns + gap) * SCALE
        for i in range(rows):
            for j in range(columns):
                value = image[i, j]
                rgb = (60, 60, 60) if np.isnan(value) else colour(value / limit)
                for di in range(SCALE):
                    row = pixels[(rows - 1 - i) * SCALE + di]
                    for dj in range(SCALE):
                        row[left + j * SCALE + dj] = rgb
        for x, y in feeds:
            ci, cj = int((rows - 1 - y / args.step) * SCALE), left + int(x / args.step * SCALE)
            for di in range(-5, 6):
                for dj in range(-5, 6):
                    if max(abs(di), abs(dj)) >= 3 and 0 <= ci + di < len(pixels):
                        pixels[ci + di][cj + dj] = (0, 0, 0) if max(abs(di), abs(dj)) == 5 else (255, 255, 255)
    write_png(args.out, pixels)
    print(f"wrote {args.out}: VDD west, VSS east, {args.step:g} um bins, full scale {1000 * limit:.0f} mV")


if __name__ == "__main__":
    main()
