#!/usr/bin/env python3
# ==========================================================================
# eco2_spares.py : spare cluster sites on a filled, routed layout
# ==========================================================================
"""Choose spare cluster sites so that every register has a cluster in reach.

A cluster's cells go into the runs of fill and decap nearest its site,
largest first, so that it takes two or three rows where fill is wide and a
few more in the crowded channels. Seeds lie on a staggered lattice where registers are; the register farthest
from any cluster then gets the candidate that reaches it and the most other
registers out of reach, until all are in reach; clusters that no register
needs are dropped last. The result is a Tcl file of cell places for
flow/eco2.tcl.
"""

import argparse
import bisect
import re
import sys

REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL)")
REMOVABLE = re.compile(r"^(FILLER|DECAP)")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*?);", re.S)
CLUSTER = [("dff", "DFFHQNx1"), ("xor2", "XOR2x1"), ("aoi21", "AOI21x1"), ("oai21", "OAI21x1"),
           ("nand2_0", "NAND2x1"), ("nand2_1", "NAND2x1"), ("nor2_0", "NOR2x1"), ("nor2_1", "NOR2x1"),
           ("buf", "BUFx2"), ("inv_0", "INVx1"), ("inv_1", "INVx1"), ("tie", "TIELOx1")]
PLACED = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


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


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)",
                             text, re.M):
        x, y, orient, count, step = match.groups()
        rows.append((int(y), int(x), orient, int(count), int(step)))
    # Rows are cut around the macros: one entry a height
    rows = sorted({row[0]: row for row in sorted(rows, reverse=True)}.values())
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not rows or not section:
        sys.exit(f"eco2_spares: no rows or components in {path}")
    components = []
    for name, master, rest in COMPONENT.findall(section.group(1)):
        placed = PLACED.search(rest)
        if not placed:
            sys.exit(f"eco2_spares: {name} is not placed")
        components.append((name, master, int(placed.group(1)), int(placed.group(2))))
    return units, rows, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--reach", type=float, default=20.0, help="rule, um")
    parser.add_argument("--margin", type=float, default=0.5, help="kept under the rule, um")
    parser.add_argument("--pitch", type=float, default=17.0, help="seed lattice pitch, um")
    parser.add_argument("--spread", type=float, default=2.0, help="cell to site, at most, um")
    parser.add_argument("--row-weight", type=float, default=8.0, help="cost of a row against a micron along one")
    parser.add_argument("--grid", type=float, default=1.0, help="sites tried around a register, um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    suffix = "_ASAP7_75t_L"

    sizes = lef_sizes(args.lef)
    units, rows, components = read_def(args.def_path)
    row_height = rows[1][0] - rows[0][0]
    site = rows[0][4]

    def width(master):
        if master not in sizes:
            sys.exit(f"eco2_spares: no LEF size for {master}")
        return round(sizes[master][0] * units)

    # Free runs of each row: fill and decap only
    row_index = {row[0]: index for index, row in enumerate(rows)}
    origin = rows[0][1]
    free = [[] for _ in rows]
    registers = []
    for name, master, x, y in components:
        if REMOVABLE.match(master):
            if y not in row_index:
                sys.exit(f"eco2_spares: {name} is off the rows")
            free[row_index[y]].append((x, x + width(master)))
        elif REGISTER.match(master) and not name.startswith("spare_"):
            registers.append((name, x, y))
    if not registers:
        sys.exit("eco2_spares: no registers in the layout")
    gaps = []
    for intervals in free:
        intervals.sort()
        merged = []
        for begin, end in intervals:
            if merged and begin <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], end)
            else:
                merged.append([begin, end])
        gaps.append(merged)

    cells = [(role, master + suffix, width(master + suffix)) for role, master in CLUSTER]
    cells.sort(key=lambda cell: -cell[2])
    spread = round(args.spread * units)
    height = row_height

    def pack(cx, cy, commit=False):
        """Cells into the runs nearest (cx, cy), largest first, in dbu."""
        taken = {}
        placed = []
        first = max(0, bisect.bisect_left([r[0] for r in rows], cy - spread - height))
        for role, master, size in cells:
            best = None
            for index in range(first, len(rows)):
                y = rows[index][0]
                if y > cy + spread:
                    break
                dy = abs(y + height / 2 - cy)
                if dy > spread:
                    continue
                pieces = taken.get(index)
                if pieces is None:
                    pieces = [list(g) for g in gaps[index] if g[1] > cx - spread - size and g[0] < cx + spread + size]
                    taken[index] = pieces
                for piece in pieces:
                    if piece[1] - piece[0] < size:
                        continue
                    x = cx - size / 2
                    x = origin + round((x - origin) / site) * site
                    x = min(max(x, piece[0]), piece[1] - size)
                    distance = abs(x + size / 2 - cx) + dy
                    # Rows are filled along before the next is opened
                    cost = abs(x + size / 2 - cx) + args.row_weight * dy
                    if distance <= spread and (best is None or cost < best[0]):
                        best = (cost, index, x, piece)
            if best is None:
                return None
            _, index, x, piece = best
            placed.append((role, master, x, index))
            # Split the run around the cell
            pieces = taken[index]
            pieces.remove(piece)
            if x > piece[0]:
                pieces.append([piece[0], x])
            if x + size < piece[1]:
                pieces.append([x + size, piece[1]])
        if commit:
            for role, master, x, index in placed:
                size = width(master)
                for gap in gaps[index]:
                    if gap[0] <= x and x + size <= gap[1]:
                        gaps[index].remove(gap)
                        if x > gap[0]:
                            gaps[index].append([gap[0], x])
                        if x + size < gap[1]:
                            gaps[index].append([x + size, gap[1]])
                        gaps[index].sort()
                        break
                else:
                    sys.exit("eco2_spares: a packed cell left its run")
        xs = [x for _, _, x, _ in placed] + [x + width(m) for _, m, x, _ in placed]
        ys = [rows[i][0] for _, _, _, i in placed] + [rows[i][0] + height for _, _, _, i in placed]
        centre = ((min(xs) + max(xs)) / 2 / units, (min(ys) + max(ys)) / 2 / units)
        return placed, centre

    points = [(x / units, y / units) for _, x, y in registers]
    limit = args.reach - args.margin
    clusters = []

    def add(cx, cy):
        packed = pack(cx * units, cy * units)
        if packed is None:
            return False
        placed, centre = pack(cx * units, cy * units, commit=True)
        clusters.append((placed, centre))
        return True

    def reach(position, point):
        return abs(point[0] - position[0]) + abs(point[1] - position[1])

    # Seeds on a staggered lattice, where a register is near
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    x0, y0 = min(xs), min(ys)
    j = 0
    while y0 + j * args.pitch <= max(ys) + args.pitch:
        i = j % 2
        while x0 + i * args.pitch <= max(xs) + args.pitch:
            lx, ly = x0 + i * args.pitch, y0 + j * args.pitch
            if any(reach((lx, ly), p) <= limit for p in points):
                add(lx, ly)
            i += 2
        j += 1
    seeds = len(clusters)

    # Registers out of reach, the farthest first
    def distances():
        return [min(reach(c[1], p) for c in clusters) for p in points]

    added = 0
    step = args.grid
    while True:
        distance = distances()
        worst = max(range(len(points)), key=lambda i: distance[i])
        if distance[worst] <= limit:
            break
        out = [points[i] for i, d in enumerate(distance) if d > limit]
        px, py = points[worst]
        options = []
        radius = limit - 2 * args.spread
        k = -radius
        while k <= radius:
            m = -(radius - abs(k))
            while m <= radius - abs(k):
                option = (px + k, py + m)
                options.append((-sum(1 for p in out if reach(option, p) <= limit - args.spread), k * k + m * m, option))
                m += step
            k += step
        options.sort()
        for _, _, option in options:
            if add(*option):
                if reach(clusters[-1][1], (px, py)) <= limit:
                    break
                clusters.pop()
                sys.exit("eco2_spares: a packed cluster ended out of reach")
        else:
            sys.exit(f"eco2_spares: no room for a cluster within {limit} um of {registers[worst][0]} "
                     f"at ({px:.2f}, {py:.2f})")
        added += 1

    # Clusters that no register needs
    dropped = 0
    for cluster in list(reversed(clusters)):
        rest = [c for c in clusters if c is not cluster]
        if all(min(reach(c[1], p) for c in rest) <= limit for p in points if reach(cluster[1], p) <= limit):
            clusters.remove(cluster)
            dropped += 1

    distance = distances()
    worst = max(range(len(points)), key=lambda i: distance[i])

    # Cell places, clusters south to north
    clusters.sort(key=lambda c: (round(c[1][1], 3), round(c[1][0], 3)))
    with open(args.out, "w") as handle:
        handle.write(f"# Generated by flow/eco2_spares.py from {args.def_path}\n")
        handle.write("set eco2_spares {\n")
        for number, (placed, centre) in enumerate(clusters):
            for role, master, x, index in sorted(placed, key=lambda c: (c[3], c[2])):
                handle.write(f"  {{spare_{number}_{role} {master} {int(x)} {rows[index][0]} {rows[index][2]}}}\n")
        handle.write("}\n")
    print(f"eco2_spares: {seeds} seeds, {added} added, {dropped} dropped, {len(clusters)} clusters, "
          f"{len(clusters) * len(cells)} cells; worst register {registers[worst][0]} at {distance[worst]:.2f} um")


if __name__ == "__main__":
    main()
