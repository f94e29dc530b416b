#!/usr/bin/env python3
# ==========================================================================
# scan_order.py : scan chains cut by domain group and ordered by place
# ==========================================================================
"""Read scan cells and chain ports, write each chain's cells in scan order.

usage: scan_order.py [--level-cost UM ...] < CELLS > ORDER

Input lines are 'port CHAIN IN_X IN_Y OUT_X OUT_Y', one for each chain, and
'cell NAME X Y GROUP WEIGHT [CLOCK_NET ...] | [LOAD_X LOAD_Y ...]', where
the clock nets run from the cell's own clock pin towards the root of its
tree and the loads are the logic cells on its output net. Output lines are
'CHAIN NAME', in scan order from the scan input.

Groups go into the chains in ascending order and the chains are cut by
weight, so that their lengths differ by one cell at most. A group shared by
several chains is split into strips by x, which the chains take in the
order of their ports, so that every chain runs from the south edge and
back. Each part of a chain is a short path from the scan input, or the end
of the previous part, to the next part or the scan output. Distances are
Manhattan, as the router's wires are, and a link is priced from the
nearest pin of the launching cell's net. A link between two cells whose
clock paths part at level N above the register costs --level-cost[N]
micrometres more than its length.
"""

import argparse
import math
import sys
from collections import defaultdict

NEIGHBOURS = 16
PASSES = 12


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centre(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


class Grid:
    def __init__(self, points, indices, size):
        self.size = size
        self.cells = defaultdict(set)
        self.total = len(indices)
        for index in indices:
            self.cells[self.key(points[index])].add(index)

    def key(self, point):
        return int(point[0] // self.size), int(point[1] // self.size)

    def nearest(self, point, points, count=1, exclude=None):
        cx, cy = self.key(point)
        count = min(count, self.total - (exclude is not None))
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
# The level of a link is the deeper of the two cells' distances from the
# net where their clock paths meet, so that the cost is the same both ways.
def level_penalty(clocks, depth, level_cost, a, b):
    if not level_cost or not clocks[a] or not clocks[b]:
        return 0.0
    for level, net in enumerate(clocks[b]):
        if net in depth[a]:
            return level_cost[min(max(level, depth[a][net]), len(level_cost) - 1)]
    return level_cost[-1]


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
        return manhattan(points[a], points[b]) + level_penalty(clocks, depth, level_cost, a, b)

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
    # start goes first. With clock paths the cells of one leaf stay
    # together, and leaves go by the y of their centres.
    leaves = defaultdict(list)
    for index in cells:
        leaves[(level_cost and clocks[index][:1]) or (index,)].append(index)
    leaf_centre = {leaf: centre([points[index] for index in members]) for leaf, members in leaves.items()}
    middle = sorted(points[index][0] for index in cells)[count // 2]
    west = [leaf for leaf in leaves if leaf_centre[leaf][0] < middle]
    east = [leaf for leaf in leaves if leaf_centre[leaf][0] >= middle]
    if start[0] > middle:
        west, east = east, west
    path = [first]
    for half, sign in ((west, 1), (east, -1)):
        for leaf in sorted(half, key=lambda leaf: sign * leaf_centre[leaf][1]):
            path += sorted(leaves[leaf], key=lambda index: sign * points[index][1])
    path.append(last)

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
# Links that tap the launching net
# ==========================================================================
def refine_by_net(points, loads, clocks, start, end, order, level_cost):
    """Shorten a path by what each link adds to the launching cell's net.

    A scan input joins the net of the cell before it, so the wire it adds
    runs from the nearest pin of that net, not from the cell itself. The
    cost of a link is then directed, and a reversed run is priced both
    ways from running sums.
    """
    count = len(points)
    if count <= 2:
        return order
    points = list(points) + [start, end]
    taps = [[point] + list(extra) for point, extra in zip(points, list(loads) + [(), ()])]
    clocks = list(clocks) + [(), ()]
    depth = [{net: level for level, net in enumerate(path)} for path in clocks]
    memo = {}

    def cost(a, b):
        key = (a, b)
        if key not in memo:
            memo[key] = min(manhattan(tap, points[b]) for tap in taps[a]) \
                + level_penalty(clocks, depth, level_cost, a, b)
        return memo[key]

    # Successors of a cell: the cells near it or near its net's pins
    size = 3.0
    grid = defaultdict(list)
    for index in range(count):
        grid[(int(points[index][0] // size), int(points[index][1] // size))].append(index)
    following = []
    for a in range(count + 2):
        candidates = set()
        for x, y in taps[a]:
            gx, gy = int(x // size), int(y // size)
            for cx in range(gx - 1, gx + 2):
                for cy in range(gy - 1, gy + 2):
                    candidates.update(grid.get((cx, cy), ()))
        candidates.discard(a)
        following.append(sorted(candidates, key=lambda b: cost(a, b))[:NEIGHBOURS])

    path = [count] + list(order) + [count + 1]
    position = [0] * len(path)

    def sums():
        for place, index in enumerate(path):
            position[index] = place
        forward, backward = [0.0], [0.0]
        for place in range(len(path) - 1):
            forward.append(forward[-1] + cost(path[place], path[place + 1]))
            backward.append(backward[-1] + cost(path[place + 1], path[place]))
        return forward, backward

    forward, backward = sums()
    for _ in range(PASSES):
        improved = 0

        # 2-opt: a to c and b to d, with the run b..c reversed
        for i in range(len(path) - 2):
            a, b = path[i], path[i + 1]
            for c in following[a]:
                j = position[c]
                if j <= i + 1 or j >= len(path) - 1:
                    continue
                d = path[j + 1]
                change = cost(a, c) + cost(b, d) - cost(a, b) - cost(c, d) \
                    + (backward[j] - backward[i + 1]) - (forward[j] - forward[i + 1])
                if change < -1e-9:
                    path[i + 1:j + 1] = path[i + 1:j + 1][::-1]
                    forward, backward = sums()
                    improved += 1
                    break

        # One cell moved behind a cell whose net it is near
        for x in range(count):
            i = position[x]
            before, after = path[i - 1], path[i + 1]
            gain = cost(before, x) + cost(x, after) - cost(before, after)
            best = None
            for a in following[x]:
                j = position[a]
                for u, v in ((path[j - 1], a) if j > 0 else (None, None), (a, path[j + 1]) if j + 1 < len(path) else (None, None)):
                    if u is None or x in (u, v):
                        continue
                    added = cost(u, x) + cost(x, v) - cost(u, v)
                    if added < gain - 1e-9 and (best is None or added < best[0]):
                        best = (added, u)
            if best:
                path.pop(i)
                path.insert(path.index(best[1]) + 1, x)
                for place, index in enumerate(path):
                    position[index] = place
                improved += 1
        forward, backward = sums()
        if not improved:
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


def split_group(members, shares, pulls):
    """Strips by x: shares is [(chain, count)], pulls maps a chain to the x of its ports.

    Chains take the strips in the order of their ports, west to east.
    """
    members = sorted(members, key=lambda cell: (cell["x"], cell["y"]))
    result = {}
    at = 0
    for chain, count in sorted(shares, key=lambda item: (pulls[item[0]], item[0])):
        result[chain] = members[at:at + count]
        at += count
    return result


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
            clocks, _, taps = " ".join(words[6:]).partition("|")
            taps = [float(value) for value in taps.split()]
            cells.append({"name": words[1], "x": float(words[2]), "y": float(words[3]),
                          "group": int(words[4]), "weight": int(words[5]), "clocks": tuple(clocks.split()),
                          "loads": list(zip(taps[0::2], taps[1::2]))})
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
        pulls = {chain: (ports[chain][0][0] + ports[chain][1][0]) / 2 for chain, _ in shares}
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
            clocks = [cell["clocks"] for cell in part]
            order = order_part(points, clocks, start, end, args.level_cost)
            order = refine_by_net(points, [cell["loads"] for cell in part], clocks, start, end, order,
                                  args.level_cost)
            for index in order:
                print(chain, part[index]["name"])
            if order:
                start = points[order[-1]]


if __name__ == "__main__":
    main()
