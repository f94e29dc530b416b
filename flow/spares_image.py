#!/usr/bin/env python3
# ==========================================================================
# spares_image.py : picture of the spare clusters and their reach
# ==========================================================================

import argparse
import re
import struct
import sys
import zlib

import numpy as np

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*?);", re.S)
PLACED = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DF)")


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--reach", type=float, default=20.0)
    parser.add_argument("--scale", type=float, default=4.0, help="pixels a micron")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.def_path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = re.search(r"^DIEAREA\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not die or not section:
        sys.exit(f"spares_image: no die or components in {args.def_path}")
    width = int(int(die.group(3)) / units * args.scale) + 1
    height = int(int(die.group(4)) / units * args.scale) + 1
    image = np.full((height, width, 3), 250, dtype=np.uint8)

    def pixel(x, y):
        return int(x / units * args.scale), height - 1 - int(y / units * args.scale)

    clusters = {}
    for name, master, rest in COMPONENT.findall(section.group(1)):
        placed = PLACED.search(rest)
        if not placed:
            continue
        x, y = int(placed.group(1)), int(placed.group(2))
        match = re.match(r"^(spare_\d+)_", name)
        if match:
            clusters.setdefault(match.group(1), []).append((x, y))
        elif REGISTER.match(master):
            px, py = pixel(x, y)
            image[max(0, py - 1):py + 1, px:px + 2] = (120, 150, 200)

    # Reach of each cluster, then the cluster itself
    radius = int(args.reach * args.scale)
    for places in clusters.values():
        xs = [p[0] for p in places]
        ys = [p[1] for p in places]
        cx, cy = pixel((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        for dx in range(-radius, radius + 1):
            dy = radius - abs(dx)
            for yy in (cy - dy, cy + dy):
                if 0 <= cx + dx < width and 0 <= yy < height:
                    image[yy, cx + dx] = (230, 140, 60)
    for places in clusters.values():
        xs = [p[0] for p in places]
        ys = [p[1] for p in places]
        cx, cy = pixel((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        image[max(0, cy - 5):cy + 6, max(0, cx - 5):cx + 6] = (200, 30, 30)
    image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = (0, 0, 0)
    write_png(args.out, image)
    print(f"spares_image: {len(clusters)} clusters drawn in {args.out}, {width} x {height}")


if __name__ == "__main__":
    main()
