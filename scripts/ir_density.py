#!/usr/bin/env python3
# ==========================================================================
# ir_density.py : cell power of a placement from a routed layout's map
# ==========================================================================
"""Carry the power density of a signed-off layout over to a new placement
of the same design. The reference's cell power (sign-off power/instances.tsv)
is summed in square tiles by cell centre, its dynamic part scaled to the
new clock; each tile's power is then shared among the new placement's
standard cells in that tile by area. Macros are left to the drop script.
Writes one line a cell: instance name and watts."""

import argparse
import collections
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def placed_cells(path, sizes, strip=True):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    cells = {}
    for name, master, x, y in COMPONENT.findall(text):
        if master not in sizes:
            sys.exit(f"ir_density: no LEF size for {master} ({name})")
        width, height = sizes[master]
        cells[name.replace("\\", "") if strip else name] = (master, int(x) / units + width / 2, int(y) / units + height / 2,
                                         width * height)
    if not cells:
        sys.exit(f"ir_density: no placed components in {path}")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ref-def", required=True)
    parser.add_argument("--ref-power", required=True, help="sign-off power/instances.tsv of the reference")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--scale", type=float, required=True, help="new clock over the reference's")
    parser.add_argument("--tile", type=float, default=5.0, help="um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    reference = placed_cells(args.ref_def, sizes)
    tiles = collections.defaultdict(float)
    macros = {}
    total = 0.0
    with open(args.ref_power) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"ir_density: unexpected columns in {args.ref_power}: {header}")
        for line in file:
            name, master, internal, switching, leakage, _ = line.rstrip("\n").split("\t")
            watts = (float(internal) + float(switching)) * args.scale + float(leakage)
            if watts == 0.0:
                continue
            if master.startswith("fake"):
                macros[name] = watts
                continue
            if name.replace("\\", "") not in reference:
                sys.exit(f"ir_density: {name} of the power report is not in {args.ref_def}")
            _, x, y, _ = reference[name.replace("\\", "")]
            tiles[(int(x // args.tile), int(y // args.tile))] += watts
            total += watts

    cells = placed_cells(args.def_path, sizes, strip=False)
    area = collections.defaultdict(float)
    for name, (master, x, y, cell_area) in cells.items():
        if not PHYSICAL.match(master) and not master.startswith("fake"):
            area[(int(x // args.tile), int(y // args.tile))] += cell_area
    # Power of a tile that the new placement leaves empty goes to its
    # nearest occupied tile.
    shares = collections.defaultdict(float)
    for tile, watts in tiles.items():
        if area.get(tile):
            shares[tile] += watts
        else:
            nearest = min(area, key=lambda other: (other[0] - tile[0]) ** 2 + (other[1] - tile[1]) ** 2)
            shares[nearest] += watts
    written = 0.0
    with open(args.out, "w") as file:
        for name, (master, x, y, cell_area) in sorted(cells.items()):
            tile = (int(x // args.tile), int(y // args.tile))
            if PHYSICAL.match(master) or master.startswith("fake") or not shares.get(tile):
                continue
            watts = shares[tile] * cell_area / area[tile]
            written += watts
            file.write(f"{name} {watts:.6e}\n")
        # A macro's own power comes with it, by name; the drop script adds
        # the specification's estimate on top, as sign-off does.
        for name, watts in sorted(macros.items()):
            file.write(f"{name} {watts:.6e}\n")
    print(f"ir_density: {total * 1e3:.2f} mW of the reference's cells at x{args.scale:.4f}, "
          f"{written * 1e3:.2f} mW over the placement's cells, {sum(macros.values()) * 1e3:.2f} mW "
          f"in {len(macros)} macros")


if __name__ == "__main__":
    main()
