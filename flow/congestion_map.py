#!/usr/bin/env python3
# ==========================================================================
# congestion_map.py : routing congestion picture from the dumped heat map
# ==========================================================================

import argparse
import struct
import sys
import zlib

import numpy as np


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


# Colour ramp: dark blue at 0%, green at 50%, yellow at 75%, red at 100% and over
RAMP = np.array([[0, 0, 0.0, 60], [0.5, 40, 170, 60], [0.75, 240, 220, 40], [1.0, 220, 30, 30]])


def colour(values):
    share = np.clip(values / 100.0, 0.0, 1.0)
    rgb = np.zeros(share.shape + (3,))
    for channel in range(3):
        rgb[..., channel] = np.interp(share, RAMP[:, 0], RAMP[:, channel + 1])
    return rgb.astype(np.uint8)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--csv", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale", type=int, default=2)
    args = parser.parse_args()

    table = np.loadtxt(args.csv, delimiter=",", skiprows=1)
    if table.ndim != 2 or table.shape[1] != 5 or len(table) == 0:
        sys.exit(f"congestion_map: no heat map rows in {args.csv}")
    xs = np.unique(table[:, 0])
    ys = np.unique(table[:, 1])
    grid = np.zeros((len(ys), len(xs)))
    grid[np.searchsorted(ys, table[:, 1]), np.searchsorted(xs, table[:, 0])] = table[:, 4]

    image = colour(grid[::-1])
    image = image.repeat(args.scale, axis=0).repeat(args.scale, axis=1)
    write_png(args.png, image)

    cells = grid.size
    print(f"congestion_map: {len(xs)} x {len(ys)} gcells, usage max {grid.max():.1f}%, "
          f"mean {grid.mean():.1f}%, over 80% {np.count_nonzero(grid > 80) / cells:.2%}, "
          f"over 90% {np.count_nonzero(grid > 90) / cells:.2%}, over 100% {np.count_nonzero(grid > 100)}")


if __name__ == "__main__":
    main()
