#!/usr/bin/env python3
# ==========================================================================
# scan_order.py : short path through the scan cells of each group
# ==========================================================================
"""Read 'name x y group' lines and write the names in scan order.

Groups keep their order of first appearance. Within a group the path is
built nearest neighbour first, from the cell nearest the north-west
corner, and then shortened by 2-opt moves and by moving runs of up to
three cells between near neighbours.
Distances are Manhattan, as the router's wires are.
"""

import math
import sys
from collections import defaultdict

NEIGHBOURS = 16
LONGEST_REVERSAL = 100000
PASSES = 12


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


class Grid:
    def __init__(self, points, size):
        self.size = size
        self.cells = defaultdict(set)
        for index, (x, y) in enumerate(points):
            self.cells[(int(x // size), int(y // size))].add(index)

    def remove(self, index, point):
        self.cells[(int(point[0] // self.size), int(point[1] // self.size))].discard(index)

    def nearest(self, point, points, count=1, exclude=None):
        cx, cy = int(point[0] // self.size), int(point[1] // self.size)
        found = []
        radius = 0
        while True:
            for gx in range(cx - radius, cx + radius + 1):
                for gy in range(cy - radius, cy + radius + 1):
                    if max(abs(gx - cx), abs(gy - cy)) != radius:
                        continue
                    for index in self.cells.get((gx, gy), ()):
                        if index != exclude:
                            found.append((distance(point, points[index]), index))
            # Every cell inside the ring is nearer than radius * size.
            if len(found) >= count and sorted(found)[count - 1][0] <= radius * self.size:
                return [index for _, index in sorted(found)[:count]]
            radius += 1
            if radius > 4096:
                return [index for _, index in sorted(found)[:count]]


def order_group(points):
    if len(points) <= 2:
        return list(range(len(points)))
    extent = max(max(p[0] for p in points) - min(p[0] for p in points),
                 max(p[1] for p in points) - min(p[1] for p in points), 1.0)
    size = max(extent / math.sqrt(len(points)) * 2, 0.5)

    # Neighbour lists
    grid = Grid(points, size)
    near = [grid.nearest(point, points, NEIGHBOURS + 1, exclude=index)[:NEIGHBOURS]
            for index, point in enumerate(points)]

    # Nearest neighbour path
    top = max(p[1] for p in points)
    start = min(range(len(points)), key=lambda i: points[i][0] + (top - points[i][1]))
    path = [start]
    grid.remove(start, points[start])
    while len(path) < len(points):
        last = path[-1]
        following = grid.nearest(points[last], points, 1)[0]
        grid.remove(following, points[following])
        path.append(following)

    # 2-opt on the open path
    position = [0] * len(points)
    for place, index in enumerate(path):
        position[index] = place
    for _ in range(PASSES):
        improved = 0
        for i in range(len(path) - 1):
            a, b = path[i], path[i + 1]
            ab = distance(points[a], points[b])
            for c in near[a]:
                j = position[c]
                if j <= i + 1 or j - i > LONGEST_REVERSAL:
                    continue
                d = path[j + 1] if j + 1 < len(path) else None
                old = ab + (distance(points[c], points[d]) if d is not None else 0)
                new = distance(points[a], points[c]) + (distance(points[b], points[d]) if d is not None else 0)
                if new < old - 1e-9:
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
                first, last = points[run[0]], points[run[-1]]
                gain = (distance(points[before], first) + distance(last, points[after])
                        - distance(points[before], points[after]))
                for c in near[run[0]] + near[run[-1]]:
                    j = position[c]
                    if i - 1 <= j <= i + length or j + 1 >= len(path):
                        continue
                    d = path[j + 1]
                    if d in run:
                        continue
                    base = distance(points[c], points[d])
                    forward = distance(points[c], first) + distance(last, points[d]) - base
                    backward = distance(points[c], last) + distance(first, points[d]) - base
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
    return path


def main():
    groups = {}
    for line in sys.stdin:
        words = line.split()
        if len(words) != 4:
            continue
        name, x, y, group = words
        groups.setdefault(group, []).append((name, float(x), float(y)))
    for group, members in groups.items():
        points = [(x, y) for _, x, y in members]
        for index in order_group(points):
            print(members[index][0])


if __name__ == "__main__":
    main()
