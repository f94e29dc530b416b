#!/usr/bin/env python3
# ==========================================================================
# rel2_spares.py : spare cluster sites on the legal placement
# ==========================================================================

import argparse
import bisect
import heapq
import re
import sys
from collections import defaultdict

import numpy as np

REGISTER = re.compile(r"^(ASYNC_)?(S?DF|DHL|DLL)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.S | re.M)
PLACED = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
ROW = re.compile(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", re.M)
BLOCKAGE = re.compile(r"-\s+PLACEMENT\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
FLAVOUR = "_ASAP7_75t_L"

# Roles of a cluster: release 1.2's twelve cells, then the two set-and-clear
# flops and the tie-high for their set pins
CLUSTER = [("dff", "DFFHQNx1"), ("xor2", "XOR2x1"), ("aoi21", "AOI21x1"), ("oai21", "OAI21x1"),
           ("nand2_0", "NAND2x1"), ("nand2_1", "NAND2x1"), ("nor2_0", "NOR2x1"), ("nor2_1", "NOR2x1"),
           ("buf", "BUFx2"), ("inv_0", "INVx1"), ("inv_1", "INVx1"), ("tie", "TIELOx1"),
           ("dffasr_0", "DFFASRHQNx1"), ("dffasr_1", "DFFASRHQNx1"), ("tie_hi", "TIEHIx1")]


def fail(text):
    sys.exit(f"rel2_spares: {text}")


# ==========================================================================
# Inputs
# ==========================================================================
def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    rows = [tuple(int(v) if v.lstrip("-").isdigit() else v for v in row) for row in ROW.findall(text)]
    if not units or not section or not rows:
        fail(f"no units, rows or components in {path}")
    blockages = []
    block = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if block:
        blockages = [tuple(map(int, box)) for box in BLOCKAGE.findall(block.group(1))]
    components = []
    for name, master, rest in COMPONENT.findall(section.group(1)):
        placed = PLACED.search(rest)
        if not placed:
            fail(f"{name} is not placed")
        components.append((name.replace("\\", ""), master, int(placed.group(1)), int(placed.group(2)),
                           placed.group(3)))
    return int(units.group(1)), rows, blockages, components


def subtract(pieces, begin, end):
    result = []
    for low, high in pieces:
        if end <= low or begin >= high:
            result.append([low, high])
            continue
        if begin > low:
            result.append([low, begin])
        if end < high:
            result.append([end, high])
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--reach", type=float, default=20.0, help="rule, um")
    # Registers still move after placement, in the clock tree's and the
    # repairs' legalization: up to 2.1 um from placement to the tree on
    # release 2.0 and 1.7 um from placement to the final layout on release
    # 1.0, so the margin covers that besides rounding.
    parser.add_argument("--margin", type=float, default=2.5, help="kept under the rule, um")
    parser.add_argument("--spread", type=float, default=2.0, help="cell to site, at most, um")
    parser.add_argument("--row-weight", type=float, default=5.0, help="cost of a row against a micron along one")
    parser.add_argument("--grid", type=float, default=1.0, help="pitch of the candidate sites, um")
    parser.add_argument("--rounds", type=int, default=1500, help="rounds of the local search")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    units, rows, blockages, components = read_def(args.def_path)

    def size_of(master):
        if master not in sizes:
            fail(f"no LEF size for {master}")
        width, height = sizes[master]
        return round(width * units), round(height * units)

    # ======================================================================
    # Free runs of every row
    # ======================================================================
    row_height = size_of("INVx1" + FLAVOUR)[1]
    segments = defaultdict(list)
    orients = {}
    site = None
    for x, y, orient, count, step in rows:
        segments[y].append([x, x + count * step])
        orients[y] = orient
        site = step
    heights = sorted(segments)
    origin = min(segment[0] for pieces in segments.values() for segment in pieces)

    occupied = defaultdict(list)
    registers = []
    for name, master, x, y, orient in components:
        if name.startswith("spare_"):
            fail(f"{name}: the placement holds spare cells already")
        width, height = size_of(master)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        first = y - (y - heights[0]) % row_height
        for row_y in range(first, y + height, row_height):
            if row_y + row_height > y and row_y in segments:
                occupied[row_y].append((x, x + width))
        if REGISTER.match(master):
            registers.append((name, x, y))
    for x0, y0, x1, y1 in blockages:
        for row_y in heights:
            if row_y < y1 and row_y + row_height > y0:
                occupied[row_y].append((x0, x1))
    if not registers:
        fail("the placement has no registers")

    free = {}
    for row_y in heights:
        pieces = sorted(segments[row_y])
        for begin, end in occupied[row_y]:
            pieces = subtract(pieces, begin, end)
        free[row_y] = [piece for piece in pieces if piece[1] > piece[0]]

    # ======================================================================
    # Packing a cluster around a site
    # ======================================================================
    cells = sorted(((role, master + FLAVOUR) + size_of(master + FLAVOUR) for role, master in CLUSTER),
                   key=lambda cell: -cell[2])
    spread = round(args.spread * units)

    def pack(cx, cy):
        """Cells into the free runs nearest (cx, cy), largest first; None if they do not fit."""
        taken = {}
        placed = []
        first = bisect.bisect_left(heights, cy - spread - row_height)
        last = bisect.bisect_right(heights, cy + spread)
        for role, master, width, _ in cells:
            best = None
            for row_y in heights[first:last]:
                dy = abs(row_y + row_height / 2 - cy)
                if dy > spread:
                    continue
                if row_y not in taken:
                    taken[row_y] = [list(piece) for piece in free[row_y]
                                    if piece[1] > cx - spread - width and piece[0] < cx + spread + width]
                for piece in taken[row_y]:
                    if piece[1] - piece[0] < width:
                        continue
                    x = origin + round((cx - width / 2 - origin) / site) * site
                    x = min(max(x, piece[0]), piece[1] - width)
                    dx = abs(x + width / 2 - cx)
                    cost = dx + args.row_weight * dy
                    if dx + dy <= spread and (best is None or cost < best[0]):
                        best = (cost, row_y, x, piece)
            if best is None:
                return None
            _, row_y, x, piece = best
            placed.append((role, master, x, row_y, width))
            taken[row_y].remove(piece)
            taken[row_y].extend(part for part in ([piece[0], x], [x + width, piece[1]]) if part[1] > part[0])
        left = min(x for _, _, x, _, _ in placed)
        right = max(x + width for _, _, x, _, width in placed)
        bottom = min(row_y for _, _, _, row_y, _ in placed)
        top = max(row_y for _, _, _, row_y, _ in placed) + row_height
        return placed, ((left + right) / 2, (bottom + top) / 2)

    def commit(placed):
        for _, _, x, row_y, width in placed:
            for piece in free[row_y]:
                if piece[0] <= x and x + width <= piece[1]:
                    free[row_y] = sorted(subtract(free[row_y], x, x + width))
                    break
            else:
                fail("a packed cell left its free run")

    # ======================================================================
    # Candidate sites and the registers that each reaches
    # ======================================================================
    # Reach is measured as the sign-off script measures it: Manhattan, from
    # the register's origin to the centre of the cluster's cell boxes.
    points = np.array([(x, y) for _, x, y in registers], dtype=float) / units
    limit = args.reach - args.margin
    step = args.grid
    xs = np.arange(points[:, 0].min() - limit, points[:, 0].max() + limit + step, step)
    ys = np.arange(points[:, 1].min() - limit, points[:, 1].max() + limit + step, step)
    order = np.argsort(points[:, 0])
    sorted_x = points[order, 0]

    def reached(centre):
        cx, cy = centre[0] / units, centre[1] / units
        low, high = np.searchsorted(sorted_x, [cx - limit, cx + limit + 1e-9])
        near = order[low:high]
        distance = np.abs(points[near, 0] - cx) + np.abs(points[near, 1] - cy)
        return near[distance <= limit]

    candidates = []
    for cx in xs:
        for cy in ys:
            candidates.append((round(cx * units), round(cy * units)))
    packs = [None] * len(candidates)
    covers = [None] * len(candidates)
    for index, (cx, cy) in enumerate(candidates):
        # Sites that reach no register are not packed
        cx_um, cy_um = cx / units, cy / units
        low, high = np.searchsorted(sorted_x, [cx_um - limit, cx_um + limit])
        near = order[low:high]
        if not np.any(np.abs(points[near, 0] - cx_um) + np.abs(points[near, 1] - cy_um) <= limit):
            continue
        packed = pack(cx, cy)
        if packed is None:
            continue
        packs[index] = packed
        covers[index] = reached(packed[1])
    usable = [index for index in range(len(candidates)) if covers[index] is not None]
    if not usable:
        fail("no site can take a cluster")
    holders = defaultdict(list)
    for index in usable:
        for point in covers[index]:
            holders[point].append(index)
    lonely = [point for point in range(len(points)) if point not in holders]
    if lonely:
        name, x, y = registers[lonely[0]]
        fail(f"{len(lonely)} registers have no site within {limit} um, such as {name} at "
             f"({x / units:.2f}, {y / units:.2f})")

    # ======================================================================
    # Cover
    # ======================================================================
    # A greedy cover that favours sites reaching registers which few sites
    # reach, then a local search: the clusters around a random one are
    # taken out and the gap covered again greedily, kept when no worse. The
    # seed is fixed, so that a placement always gets the same clusters.
    holders = {point: np.array(found) for point, found in holders.items()}
    weights = np.array([1.0 / len(holders[point]) for point in range(len(points))])
    site_centres = {index: np.array(packs[index][1]) / units for index in usable}

    def cover(start):
        covered = np.zeros(len(points), dtype=bool)
        chosen = list(start)
        for index in chosen:
            covered[covers[index]] = True
        out = np.flatnonzero(~covered)
        if not len(out):
            return chosen
        pool = np.unique(np.concatenate([holders[point] for point in out]))
        heap = [(-weights[covers[index]][~covered[covers[index]]].sum(), int(index)) for index in pool]
        heapq.heapify(heap)
        left = len(out)
        while left:
            bound, index = heapq.heappop(heap)
            fresh = covers[index][~covered[covers[index]]]
            gain = weights[fresh].sum()
            if gain <= 0:
                continue
            if gain < -bound - 1e-9:
                heapq.heappush(heap, (-gain, index))
                continue
            chosen.append(index)
            covered[fresh] = True
            left -= len(fresh)
        return chosen

    def prune(chosen, sets):
        counts = np.zeros(len(points), dtype=int)
        for index in chosen:
            counts[sets[index]] += 1
        kept = []
        for index in reversed(chosen):
            if (counts[sets[index]] > 1).all():
                counts[sets[index]] -= 1
            else:
                kept.append(index)
        return kept[::-1]

    sites = prune(cover([]), covers)
    greedy = len(sites)
    random = np.random.default_rng(args.seed)
    for _ in range(args.rounds):
        middle = site_centres[sites[random.integers(len(sites))]]
        radius = (25.0, 35.0, 45.0)[random.integers(3)]
        rest = [index for index in sites if np.abs(site_centres[index] - middle).sum() >= radius]
        trial = prune(cover(rest), covers)
        if len(trial) <= len(sites):
            sites = trial

    # ======================================================================
    # Clusters in the free runs
    # ======================================================================
    # Each chosen site takes its cells where its trial packing put them. A
    # site whose runs a neighbour took is packed again, and registers that
    # the move put out of reach get clusters of their own.
    def fits(placed):
        return all(any(piece[0] <= x and x + width <= piece[1] for piece in free[row_y])
                   for _, _, x, row_y, width in placed)

    chosen = []
    covered = np.zeros(len(points), dtype=bool)
    for index in sites:
        if not fits(packs[index][0]):
            packed = pack(*candidates[index])
            if packed is None:
                continue
            packs[index] = packed
        commit(packs[index][0])
        chosen.append(packs[index])
        covered[reached(packs[index][1])] = True
    search = len(chosen)
    heap = [(-int((~covered[covers[index]]).sum()), index, -1) for index in usable]
    heapq.heapify(heap)
    while not covered.all():
        if not heap:
            fail(f"{int((~covered).sum())} registers are left out of reach")
        negative, index, version = heapq.heappop(heap)
        if version != len(chosen):
            cx, cy = candidates[index]
            if not fits(packs[index][0]):
                packed = pack(cx, cy)
                if packed is None:
                    continue
                packs[index] = packed
                covers[index] = reached(packed[1])
            gain = int((~covered[covers[index]]).sum())
            if gain:
                heapq.heappush(heap, (-gain, index, len(chosen)))
            continue
        commit(packs[index][0])
        chosen.append(packs[index])
        covered[covers[index]] = True
    added = len(chosen) - search

    # Clusters that no register needs, the last chosen first
    reach_sets = [reached(centre) for _, centre in chosen]
    clusters = [chosen[number] for number in prune(list(range(len(chosen))), reach_sets)]

    # ======================================================================
    # Results
    # ======================================================================
    centres = np.array([centre for _, centre in clusters]) / units
    distance = np.min(np.abs(points[:, None, 0] - centres[None, :, 0]) +
                      np.abs(points[:, None, 1] - centres[None, :, 1]), axis=1)
    worst = int(np.argmax(distance))
    if distance[worst] > limit:
        fail(f"{registers[worst][0]} lies {distance[worst]:.2f} um from the nearest cluster")
    extent = max(max(x + width for _, _, x, _, width in placed) - min(x for _, _, x, _, _ in placed)
                 for placed, _ in clusters) / units
    rows_used = max(len({row_y for _, _, _, row_y, _ in placed}) for placed, _ in clusters)

    # Clusters from south to north
    clusters.sort(key=lambda cluster: (round(cluster[1][1]), round(cluster[1][0])))
    with open(args.out, "w") as handle:
        handle.write(f"# Generated by flow/rel2_spares.py from {args.def_path}\n")
        handle.write("# name, master, x and y of the lower left corner in database units\n")
        handle.write("set rel2_spares {\n")
        for number, (placed, _) in enumerate(clusters):
            for role, master, x, row_y, _ in sorted(placed, key=lambda cell: (cell[3], cell[2])):
                handle.write(f"  {{spare_{number}_{role} {master} {x} {row_y}}}\n")
        handle.write("}\n")
    print(f"rel2_spares: {len(registers)} registers, {len(usable)} sites, {greedy} by greedy cover, "
          f"{len(sites)} after search, {added} added and {len(chosen) - len(clusters)} dropped in packing, "
          f"{len(clusters)} clusters of {len(cells)} cells, "
          f"at most {extent:.2f} um wide on {rows_used} rows; worst register {registers[worst][0]} "
          f"at {distance[worst]:.2f} um")


if __name__ == "__main__":
    main()
