#!/usr/bin/env python3
"""Static IR drop map of one rail from a sign-off run's voltage table, as a PNG."""

import argparse
import csv
import re
import struct
import sys
import zlib


def read_drops(path, rail, supply):
    drops = []
    with open(path, newline="") as table:
        reader = csv.DictReader(table)
        for row in reader:
            x = float(row["X location"])
            y = float(row["Y location"])
            volts = float(row["Voltage"])
            drop = supply - volts if rail == "VDD" else volts
            drops.append((x, y, drop))
    if not drops:
        raise SystemExit(f"no points in {path}")
    return drops


def read_sources(path, rail):
    text = open(path).read()
    match = re.search(r"sources\." + rail + r"\s*=\s*\[(.*?)\]\s*\n(?=\S|\Z)", text, re.S)
    if not match:
        raise SystemExit(f"no sources.{rail} in {path}")
    return [(float(x), float(y)) for x, y in re.findall(r'\["M\d", ([0-9.]+), ([0-9.]+)\]', match.group(1))]


def colour(share):
    # Blue through green and yellow to red
    stops = [(0.0, (20, 30, 140)), (0.35, (30, 160, 200)), (0.6, (60, 190, 60)),
             (0.8, (240, 210, 40)), (1.0, (220, 30, 30))]
    share = min(max(share, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for rgb in row for v in rgb) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="a rail's voltage table from sign-off's ir folder")
    parser.add_argument("--rail", choices=["VDD", "VSS"], required=True)
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--sources", help="TOML holding the rail's sources list, to mark the bumps")
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per um")
    parser.add_argument("--full", type=float, help="drop in percent drawn red (default: the worst)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    drops = read_drops(args.voltages, args.rail, args.supply)
    width_um = max(x for x, _, _ in drops) + 2.0
    height_um = max(y for _, y, _ in drops) + 2.0
    width = int(width_um * args.scale) + 1
    height = int(height_um * args.scale) + 1

    # Worst drop in each pixel
    worst = [[None] * width for _ in range(height)]
    for x, y, drop in drops:
        column = int(x * args.scale)
        row = height - 1 - int(y * args.scale)
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop
    peak = max(drop for _, _, drop in drops)
    full = args.full / 100.0 * args.supply if args.full else peak

    pixels = [[(255, 255, 255) if value is None else colour(value / full) for value in row] for row in worst]

    # Bumps as black outlines of the 16 um pads
    if args.sources:
        points = read_sources(args.sources, args.rail)
        pads = {}
        for x, y in points:
            pads.setdefault(x, []).append(y)
        for x, ys in pads.items():
            ys.sort()
            groups = [[ys[0]]]
            for y in ys[1:]:
                if y - groups[-1][-1] > 2.5:
                    groups.append([])
                groups[-1].append(y)
            for group in groups:
                centre_y = (group[0] + group[-1]) / 2
                left = int((x - 8) * args.scale)
                right = int((x + 8) * args.scale)
                top = height - 1 - int((centre_y + 8) * args.scale)
                bottom = height - 1 - int((centre_y - 8) * args.scale)
                for column in range(max(left, 0), min(right, width - 1) + 1):
                    for row in (top, bottom):
                        if 0 <= row < height:
                            pixels[row][column] = (0, 0, 0)
                for row in range(max(top, 0), min(bottom, height - 1) + 1):
                    for column in (left, right):
                        if 0 <= column < width:
                            pixels[row][column] = (0, 0, 0)

    write_png(args.out, width, height, pixels)
    ranked = sorted(drops, key=lambda point: -point[2])
    print(f"{args.rail}: worst drop {100 * peak / args.supply:.2f}% of {args.supply} V, "
          f"red at {100 * full / args.supply:.2f}%")
    for x, y, drop in ranked[:5]:
        print(f"  {100 * drop / args.supply:.2f}% at ({x:.1f}, {y:.1f}) um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
