#!/usr/bin/env python3
# ==========================================================================
# drop_map.py : static drop picture of both rails
# ==========================================================================
"""Draw the drop of each supply net from its voltage file (instance pins,
columns Instance, Terminal, Layer, X, Y, Voltage), side by side, in tiles
of one micron, on a ramp from zero to the limit; the worst point of each
rail is marked white and printed."""

import argparse
import csv
import sys

import numpy as np

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from congestion_map import RAMP, write_png  # noqa: E402


def drops(path, supply, ground):
    points = []
    with open(path) as file:
        rows = csv.reader(file)
        header = next(rows)
        if header[3:6] != ["X location", "Y location", "Voltage"]:
            sys.exit(f"drop_map: unexpected columns in {path}: {header}")
        for row in rows:
            volts = float(row[5])
            points.append((float(row[3]), float(row[4]), volts if ground else supply - volts, row[0]))
    if not points:
        sys.exit(f"drop_map: no points in {path}")
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vdd", required=True)
    parser.add_argument("--vss", required=True)
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--limit-pct", type=float, default=2.4)
    parser.add_argument("--width", type=float, required=True, help="die, um")
    parser.add_argument("--height", type=float, required=True, help="die, um")
    parser.add_argument("--scale", type=int, default=2, help="pixels a micron")
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    limit = args.supply * args.limit_pct / 100.0
    columns, rows = int(args.width) + 1, int(args.height) + 1
    panels = []
    for net, path, ground in (("VDD", args.vdd, False), ("VSS", args.vss, True)):
        points = drops(path, args.supply, ground)
        tiles = np.zeros((rows, columns))
        for x, y, drop, _ in points:
            tiles[int(y), int(x)] = max(tiles[int(y), int(x)], drop)
        x, y, worst, name = max(points, key=lambda point: point[2])
        print(f"drop_map: {net} worst {worst * 1e3:.2f} mV ({100 * worst / args.supply:.3f}%) "
              f"at {name} ({x:.2f}, {y:.2f})")
        level = np.clip(tiles / limit, 0.0, 1.0)
        rgb = np.stack([np.interp(level, RAMP[:, 0], RAMP[:, channel]) for channel in (1, 2, 3)], axis=-1)
        rgb[tiles == 0] = 255
        for dy in range(-2, 3):
            for dx in range(-2, 3):
                if 0 <= int(y) + dy < rows and 0 <= int(x) + dx < columns:
                    rgb[int(y) + dy, int(x) + dx] = 255 if abs(dx) + abs(dy) > 1 else 0
        panels.append(np.flipud(rgb))
    gap = np.full((rows, 4, 3), 255.0)
    picture = np.concatenate([panels[0], gap, panels[1]], axis=1).astype(np.uint8)
    picture = picture.repeat(args.scale, axis=0).repeat(args.scale, axis=1)
    write_png(args.png, picture)


if __name__ == "__main__":
    main()
