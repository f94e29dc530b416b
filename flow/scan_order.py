#!/usr/bin/env python3
# ==========================================================================
# scan_order.py : scan chains cut by domain group and ordered by place
# ==========================================================================
"""Read scan cells and chain ports, write each chain's cells in scan order.

usage: scan_order.py [--level-cost UM ...] < CELLS > ORDER

Input lines are 'port CHAIN IN_X IN_Y OUT_X OUT_Y', one for each chain, and
'cell NAME X Y GROUP WEIGHT [CLOCK_NET ...]', where the clock nets run from
the cell's own clock pin towards the root of its tree. Output lines are
'CHAIN NAME', in scan order from the scan input.

Groups go into the chains in ascending order and the chains are cut by
weight, so that their lengths differ by one cell at most. A group shared by
several chains is split into strips by x, so that every chain runs from the
south edge and back. Each part of a chain is a short path from the scan
input, or the end of the previous part, to the next part or the scan
output. Distances are Manhattan, as the router's wires are. A link between
two cells whose clock paths part at level N above the register costs
--level-cost[N] micrometres more than its length.
"""

import argparse
import math
import sys
from collections import defaultdict

NEIGHBOURS = 16
PASSES = 12


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


class Grid:
    def __init__(self, points, indices, size):
        self.size = size
        self.cells = defaultdict(set)
        for index in indices:
            self.cells[self.key(points[index])].add(index)

    def key(self, point):
        return int(point[0] // self.size), int(point[1] // self.size)

    def nearest(self, point, points, count=1, exclude=None):
        cx, cy = self.key(point)
        found = []
        radius = 0
        while True:
            for gx in range(cx - radius, cx + radius + 1):
                for gy in range(cy - radius, cy + radius + 1):
                    if max(abs(gx - cx), abs(gy - cy)) != radius:
                        continue
                    for index in self.cells.get((gx, gy), ()):
                        if index != exclude:
                            found.append((manhattan(point, points[index]), index))
            # Every cell inside the ring is nearer than radius * size.
            if len(found) >= count and sorted(found)[count - 1][0] <= radius * self.size:
                return [index for _, index in sorted(found)[:count]]
            radius += 1
            if radius > 4096:
                return [index for _, index in sorted(found)[:count]]


# ==========================================================================
# Path between two fixed ends
# ==========================================================================
def order_part(points, clocks, start, end, level_cost):
    """Cells in a short path from start to end, both (x, y) points."""
    count = len(points)
    if count <= 1:
        return list(range(count))
    # Indices count and count + 1 are the fixed ends.
    points = list(points) + [start, end]
    clocks = list(clocks) + [(), ()]
    first, last = count, count + 1
    depth = [{net: level for level, net in enumerate(path)} for path in clocks]

    def cost(a, b):
        length = manhattan(points[a], points[b])
        if not level_cost or not clocks[a] or not clocks[b]:
            return length
        for level, net in enumerate(clocks[b]):
            if net in depth[a]:
                return length + level_cost[min(level, len(level_cost) - 1)]
        return length + level_cost[-1]

    cells = range(count)
    extent = max(max(p[0] for p in points[:count]) - min(p[0] for p in points[:count]),
                 max(p[1] for p in points[:count]) - min(p[1] for p in points[:count]), 1.0)
    size = max(extent / math.sqrt(count) * 2, 0.5)

    # Neighbour lists
    # The nearest cells of the same clock leaf join the nearest cells overall.
    grid = Grid(points, cells, size)
    leaf_members = defaultdict(list)
    for index in cells:
        leaf_members[clocks[index][:1]].append(index)
    near = []
    for index, point in enumerate(points):
        candidates = grid.nearest(point, points, NEIGHBOURS + 1, exclude=index)[:NEIGHBOURS]
        if level_cost and index < count and clocks[index]:
            same = sorted((other for other in leaf_members[clocks[index][:1]] if other != index),
                          key=lambda other: manhattan(point, points[other]))
            candidates = list(dict.fromkeys(candidates + same[:NEIGHBOURS]))
        near.append(sorted(candidates, key=lambda other: cost(index, other))[:NEIGHBOURS])

    # First path
    # Up one half of the part and down the other, by y, so that both ends
    # lie at the south, where the scan ports are. The half nearer the
    # start goes first.
    middle = sorted(points[index][0] for index in cells)[count // 2]
    west = [index for index in cells if points[index][0] < middle]
    east = [index for index in cells if points[index][0] >= middle]
    if start[0] > middle:
        west, east = east, west
    path = [first] + sorted(west, key=lambda index: points[index][1]) \
        + sorted(east, key=lambda index: -points[index][1]) + [last]

    # 2-opt
    # Both ends stay: the first is never in a reversed run, and the last
    # is in no cell's neighbour list.
    position = [0] * len(points)
    for place, index in enumerate(path):
        position[index] = place
    for _ in range(PASSES):
        improved = 0
        for i in range(len(path) - 2):
            a, b = path[i], path[i + 1]
            ab = cost(a, b)
            for c in near[a]:
                j = position[c]
                if j <= i + 1:
                    continue
                d = path[j + 1]
                if ab + cost(c, d) > cost(a, c) + cost(b, d) + 1e-9:
                    path[i + 1:j + 1] = path[i + 1:j + 1][::-1]
                    for place in range(i + 1, j + 1):
                        position[path[place]] = place
                    improved += 1
                    break
        if not improved:
            break

    # Or-opt: runs of one to three cells move between two near neighbours
    for _ in range(PASSES):
        moved = 0
        i = 1
        while i < len(path) - 1:
            done = False
            for length in (1, 2, 3):
                if i + length >= len(path):
                    break
                run = path[i:i + length]
                before, after = path[i - 1], path[i + length]
                gain = cost(before, run[0]) + cost(run[-1], after) - cost(before, after)
                for c in near[run[0]] + near[run[-1]]:
                    j = position[c]
                    if i - 1 <= j <= i + length or j + 1 >= len(path):
                        continue
                    d = path[j + 1]
                    base = cost(c, d)
                    forward = cost(c, run[0]) + cost(run[-1], d) - base
                    backward = cost(c, run[-1]) + cost(run[0], d) - base
                    if min(forward, backward) < gain - 1e-9:
                        piece = run if forward <= backward else run[::-1]
                        rest = path[:i] + path[i + length:]
                        at = rest.index(c) + 1
                        path = rest[:at] + piece + rest[at:]
                        for place, index in enumerate(path):
                            position[index] = place
                        moved += 1
                        done = True
                        break
                if done:
                    break
            i += 1
        if not moved:
            break
    return path[1:-1]


# ==========================================================================
# Chains
# ==========================================================================
def cut_chains(cells, chain_count):
    """Chain index of every cell, cut by weight in group order."""
    total = sum(cell["weight"] for cell in cells)
    chains = []
    length = 0
    chain = 0
    for cell in cells:
        chains.append(chain)
        length += cell["weight"]
        target = (total * (chain + 1) + chain_count - 1) // chain_count
        if length >= target and chain < chain_count - 1:
            chain += 1
    return chains


def centre(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def split_group(members, shares, pulls):
    """Strips by x: shares is [(chain, count)], pulls maps a chain to the x it should lie near."""
    members = sorted(members, key=lambda cell: (cell["x"], cell["y"]))
    free = [item for item in shares if item[0] not in pulls]
    bound = [item for item in shares if item[0] in pulls]

    def strips(order):
        result = {}
        at = 0
        for chain, count in order:
            result[chain] = members[at:at + count]
            at += count
        return result

    # Each chain drawn elsewhere takes the slot whose strip centre lies
    # nearest its pull, one after another.
    order = free
    for chain, count in bound:
        best = None
        for slot in range(len(order) + 1):
            trial = order[:slot] + [(chain, count)] + order[slot:]
            strip = strips(trial)[chain]
            miss = abs(sum(cell["x"] for cell in strip) / len(strip) - pulls[chain])
            if best is None or miss < best[0]:
                best = (miss, trial)
        order = best[1]
    return strips(order)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level-cost", type=float, nargs="*", default=[])
    args = parser.parse_args()

    ports = {}
    cells = []
    for line in sys.stdin:
        words = line.split()
        if not words:
            continue
        if words[0] == "port" and len(words) == 6:
            ports[int(words[1])] = ((float(words[2]), float(words[3])), (float(words[4]), float(words[5])))
        elif words[0] == "cell" and len(words) >= 6:
            cells.append({"name": words[1], "x": float(words[2]), "y": float(words[3]),
                          "group": int(words[4]), "weight": int(words[5]), "clocks": tuple(words[6:])})
        else:
            sys.exit(f"scan_order: cannot read '{line.strip()}'")
    chain_count = len(ports)
    if chain_count == 0 or sorted(ports) != list(range(chain_count)):
        sys.exit("scan_order: the port lines must number the chains from 0")

    # Groups into chains
    cells.sort(key=lambda cell: cell["group"])
    for cell, chain in zip(cells, cut_chains(cells, chain_count)):
        cell["chain"] = chain
    groups = sorted({cell["group"] for cell in cells})
    parts = defaultdict(list)
    for cell in cells:
        parts[(cell["chain"], cell["group"])].append(cell)

    # Groups shared by chains, split into strips
    for group in groups:
        shares = sorted((chain, len(members)) for (chain, part_group), members in parts.items() if part_group == group)
        if len(shares) < 2:
            continue
        members = [cell for chain, _ in shares for cell in parts[(chain, group)]]
        pulls = {}
        for chain, _ in shares:
            elsewhere = [(cell["x"], cell["y"]) for (other, part_group), part in parts.items()
                         if other == chain and part_group != group for cell in part]
            if elsewhere:
                pulls[chain] = centre(elsewhere)[0]
        for chain, strip in split_group(members, shares, pulls).items():
            parts[(chain, group)] = strip

    # Path through each part of each chain
    for chain in range(chain_count):
        scan_in, scan_out = ports[chain]
        sequence = [parts[(chain, group)] for group in groups if parts.get((chain, group))]
        start = scan_in
        for number, part in enumerate(sequence):
            points = [(cell["x"], cell["y"]) for cell in part]
            if number + 1 < len(sequence):
                end = centre([(cell["x"], cell["y"]) for cell in sequence[number + 1]])
            else:
                end = scan_out
            order = order_part(points, [cell["clocks"] for cell in part], start, end, args.level_cost)
            for index in order:
                print(chain, part[index]["name"])
            if order:
                start = points[order[-1]]


if __name__ == "__main__":
    main()
