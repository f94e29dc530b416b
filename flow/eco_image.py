#!/usr/bin/env python3
# ==========================================================================
# eco_image.py : picture of a functional ECO, the cells added and removed
# ==========================================================================
# eco_image.py --before DEF --after DEF --out PNG [--mark NAME ...]
#
# Left: the whole die of the later layout, its logic cells in grey, its
# registers in blue, the cells that the ECO added in red and those that it
# removed (places from the earlier layout) in dark blue. Right: the region
# of the change, enlarged, with the same colours and the marked cells (the
# clock leaf buffers that the new flops join) in green. Fill, decap and tap
# cells are left out of the comparison.

import argparse
import re
import struct
import sys
import zlib

import numpy as np

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.M | re.S)
PLACED = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DF)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")

GREY = (165, 165, 165)
BLUE = (80, 115, 190)
ADDED = (210, 30, 30)
REMOVED = (20, 40, 150)
MARKED = (20, 150, 40)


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


def read_def(path):
    """Units, die corners and {instance: (master, x, y)} of placed logic cells."""
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not die or not section:
        sys.exit(f"eco_image: no units, die or components in {path}")
    cells = {}
    for name, master, rest in COMPONENT.findall(section.group(1)):
        placed = PLACED.search(rest)
        if placed and not PHYSICAL.match(master):
            cells[name] = (master, int(placed.group(1)), int(placed.group(2)))
    if not cells:
        sys.exit(f"eco_image: no placed cells in {path}")
    return int(units.group(1)), tuple(int(v) for v in die.groups()), cells


class Panel:
    """A window of the die, in DEF units, drawn at a scale in pixels a micron."""

    def __init__(self, units, x0, y0, x1, y1, scale):
        self.units, self.x0, self.y0, self.scale = units, x0, y0, scale
        self.width = int((x1 - x0) / units * scale) + 1
        self.height = int((y1 - y0) / units * scale) + 1
        self.image = np.full((self.height, self.width, 3), 250, dtype=np.uint8)

    def dot(self, x, y, colour, size):
        px = int((x - self.x0) / self.units * self.scale)
        py = self.height - 1 - int((y - self.y0) / self.units * self.scale)
        half = size // 2
        if -size <= px < self.width + size and -size <= py < self.height + size:
            self.image[max(0, py - half):max(0, py - half + size), max(0, px - half):max(0, px - half + size)] = colour

    def frame(self):
        self.image[0, :] = self.image[-1, :] = self.image[:, 0] = self.image[:, -1] = (0, 0, 0)


def draw(panel, after, added, removed, marks, big):
    for name, (master, x, y) in after.items():
        panel.dot(x, y, BLUE if REGISTER.match(master) else GREY, 2 if big else 1)
    for x, y in removed:
        panel.dot(x, y, REMOVED, 6 if big else 4)
    for x, y in added:
        panel.dot(x, y, ADDED, 6 if big else 4)
    for x, y in marks:
        panel.dot(x, y, MARKED, 10 if big else 6)
    panel.frame()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="routed DEF before the ECO")
    parser.add_argument("--after", required=True, help="routed DEF after the ECO")
    parser.add_argument("--mark", action="append", default=[], help="instance to mark, such as a clock leaf buffer")
    parser.add_argument("--scale", type=float, default=4.0, help="pixels a micron, whole die")
    parser.add_argument("--zoom", type=float, default=16.0, help="pixels a micron, region of the change")
    parser.add_argument("--margin", type=float, default=4.0, help="microns around the change")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, die, before = read_def(args.before)
    units_after, die_after, after = read_def(args.after)
    if units_after != units or die_after != die:
        sys.exit("eco_image: the two layouts differ in units or die")
    added = [after[name][1:] for name in after if name not in before or before[name][0] != after[name][0]]
    removed = [before[name][1:] for name in before if name not in after or before[name][0] != after[name][0]]
    missing = [name for name in args.mark if name not in after]
    if missing:
        sys.exit(f"eco_image: no cell {missing[0]} in {args.after}")
    marks = [after[name][1:] for name in args.mark]
    if not added and not removed:
        sys.exit("eco_image: the two layouts hold the same logic cells")

    whole = Panel(units, die[0], die[1], die[2], die[3], args.scale)
    draw(whole, after, added, removed, marks, False)

    points = added + removed + marks
    pad = int(args.margin * units)
    x0 = max(die[0], min(p[0] for p in points) - pad)
    x1 = min(die[2], max(p[0] for p in points) + pad)
    y0 = max(die[1], min(p[1] for p in points) - pad)
    y1 = min(die[3], max(p[1] for p in points) + pad)
    zoom = Panel(units, x0, y0, x1, y1, args.zoom)
    draw(zoom, after, added, removed, marks, True)

    height = max(whole.height, zoom.height)
    canvas = np.full((height, whole.width + 12 + zoom.width, 3), 255, dtype=np.uint8)
    canvas[:whole.height, :whole.width] = whole.image
    canvas[:zoom.height, whole.width + 12:] = zoom.image
    write_png(args.out, canvas)
    print(f"eco_image: {len(added)} cells added and {len(removed)} removed, region "
          f"{(x1 - x0) / units:.1f} x {(y1 - y0) / units:.1f} um at ({x0 / units:.1f}, {y0 / units:.1f}), "
          f"{canvas.shape[1]} x {canvas.shape[0]} in {args.out}")


if __name__ == "__main__":
    main()
