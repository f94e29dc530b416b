#!/usr/bin/env python3
# ==========================================================================
# check_spare_reach.py : distance from every register to a spare cluster
# ==========================================================================
"""usage: check_spare_reach.py --def FINAL.def --platform PLATFORM_DIR [--reach 20] [--cluster 2.0]"""

import argparse
import re
import sys
from collections import defaultdict

# Cluster cells by role, all of the LVT flavour
CLUSTER = {
    "nand2_0": "NAND2x1", "nand2_1": "NAND2x1",
    "nor2_0":  "NOR2x1",  "nor2_1":  "NOR2x1",
    "inv_0":   "INVx1",   "inv_1":   "INVx1",
    "buf":     "BUFx2",
    "aoi21":   "AOI21x1",
    "oai21":   "OAI21x1",
    "xor2":    "XOR2x1",
    "dff":     "DFFHQNx1",
    "tie":     "TIELOx1",
}
# Release 2.0's clusters add two set-and-clear flops, their set pins on a
# tie-high of the cluster, and clock every spare flop from an ungated leaf
# of clk
CLUSTER_2_0 = {
    "dffasr_0": "DFFASRHQNx1", "dffasr_1": "DFFASRHQNx1",
    "tie_hi":   "TIEHIx1",
}
CLOCK_PORT = "clk"
REPEATER = re.compile(r"^(BUF|HB|INV)")
CLOCK_GATE = re.compile(r"^ICG")
FLAVOUR = "_ASAP7_75t_L"
SPARE = re.compile(r"^spare_(\d+)_(\w+)$")
REGISTER = re.compile(r"^(ASYNC_)?(S?DF|DHL|DLL)")
REVISION_BIT = re.compile(r"^u_revision\.u_bit_\d+$")
REVISION_PAIR = re.compile(r"^eco2_rev_pair_\d+$")
LEFS = ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x128.lef", "fakeram7_256x32.lef", "fakeregfile_128x64.lef")
LISTED = 10

# Macro columns, west to east
COLUMNS = (
    ("FIFO column",       re.compile(r"\.u_fifo_(lo|hi)\.u_ram$")),
    ("ways 0 and 1",      re.compile(r"\.u_rec[01]\.u_ram$")),
    ("tag column",        re.compile(r"\.u_tag[0-3]\.u_ram$")),
    ("ways 2 and 3",      re.compile(r"\.u_rec[23]\.u_ram$")),
    ("retransmit column", re.compile(r"\.u_win[01]\.u_ram$")),
)
AREAS = ("west band", "FIFO column", "ways 0 and 1", "channel A", "tag column", "channel B",
         "ways 2 and 3", "retransmit column", "east band", "south band")

TOP_LEVEL = re.compile(r"^(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|TECHNOLOGY|UNITS|DIEAREA|ROW|TRACKS|GCELLGRID"
                       r"|HISTORY)\b.*;$")
SECTION = re.compile(r"^(VIAS|NONDEFAULTRULES|STYLES|REGIONS|COMPONENTMASKSHIFT|COMPONENTS|PINS|PINPROPERTIES"
                     r"|BLOCKAGES|SLOTS|FILLS|SPECIALNETS|NETS|SCANCHAINS|GROUPS) (\d+) ;$")
COMPONENT = re.compile(r"^- (\S+) (\S+)((?: \+ [^+;]+)*) ;$")
OPTION = re.compile(r"^(SOURCE \w+|(PLACED|FIXED|COVER) \( -?\d+ -?\d+ \) [NSEW]|(PLACED|FIXED|COVER) \( -?\d+ -?\d+ \) F[NSEW]"
                    r"|UNPLACED|WEIGHT \d+|HALO .*|ROUTEHALO .*|REGION .*|EEQMASTER \S+|GENERATE .*|MASKSHIFT \S+"
                    r"|PROPERTY .*)$")
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
NET_HEAD = re.compile(r"^- (\S+)((?: \( \S+ \S+ \))*)$")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


class Misses:
    def __init__(self):
        self.lines = []

    def add(self, rule, text):
        self.lines.append(f"MISS {rule}: {text}")


def unescape(name):
    return name.replace("\\", "")


def read_lefs(paths, misses):
    """Size, input pins and output pins of every cell and macro."""
    cells = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            misses.add("input", f"cannot read {path}: {error}")
            continue
        macro = pin = None
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    cells[macro] = {"size": None, "inputs": set(), "outputs": set()}
                elif macro and words[0] == "SIZE" and len(words) >= 4:
                    cells[macro]["size"] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION" and len(words) > 1:
                    if words[1] == "INPUT":
                        cells[macro]["inputs"].add(pin)
                    elif words[1] == "OUTPUT":
                        cells[macro]["outputs"].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = pin = None
    return cells


def read_def(path, misses):
    """Units, components with their places, and the connections of every net."""
    design = {"units": None, "components": {}, "nets": {}, "end": False}
    counts = {}
    found = defaultdict(int)
    section = None
    record = []
    start = 0

    def unread(number, text):
        misses.add("input", f"{path} line {number} cannot be read: {text[:100]}")

    try:
        handle = open(path)
    except OSError as error:
        misses.add("input", f"cannot read {path}: {error}")
        return design
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue

            # Outside any section
            if section is None:
                opening = SECTION.match(text)
                if opening:
                    section = opening.group(1)
                    counts[section] = int(opening.group(2))
                elif text == "PROPERTYDEFINITIONS":
                    section = text
                elif text == "END DESIGN":
                    design["end"] = True
                elif TOP_LEVEL.match(text):
                    if text.startswith("UNITS "):
                        units = re.fullmatch(r"UNITS DISTANCE MICRONS (\d+) ;", text)
                        if units:
                            design["units"] = int(units.group(1))
                        else:
                            unread(number, text)
                else:
                    unread(number, text)
                continue

            if text == f"END {section}":
                if record:
                    unread(start, " ".join(record))
                    record = []
                section = None
                continue
            if section not in ("COMPONENTS", "NETS"):
                continue

            # Records of the two sections read here end with a semicolon
            if not record:
                start = number
            record.append(text)
            if not text.endswith(";"):
                continue
            joined = " ".join(record)
            record = []
            found[section] += 1
            if section == "COMPONENTS":
                match = COMPONENT.match(joined)
                if not match or not all(OPTION.match(option.strip())
                                        for option in match.group(3).split(" + ")[1:]):
                    unread(start, joined)
                    continue
                placed = PLACEMENT.search(match.group(3))
                place = (int(placed.group(2)), int(placed.group(3)), placed.group(4)) if placed else None
                design["components"][unescape(match.group(1))] = (match.group(2), place)
            else:
                cut = joined.find(" + ")
                head = joined[:cut] if cut >= 0 else joined[:-1].rstrip()
                match = NET_HEAD.match(head)
                if not match:
                    unread(start, joined)
                    continue
                design["nets"][unescape(match.group(1))] = [(unescape(comp), pin)
                                                           for comp, pin in CONNECTION.findall(match.group(2))]

    if record or section is not None:
        misses.add("input", f"{path} ends inside {section or 'a record'}")
    if not design["end"]:
        misses.add("input", f"{path} has no END DESIGN line")
    if design["units"] is None:
        misses.add("input", f"{path} has no UNITS line")
    for name in ("COMPONENTS", "NETS"):
        if name not in counts:
            misses.add("input", f"{path} has no {name} section")
        elif counts[name] != found[name]:
            misses.add("input", f"{path} announces {counts[name]} {name.lower()} and holds {found[name]}")
    return design


def cell_box(place, size, units):
    x, y, orientation = place
    width, height = size
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / units, y / units, x / units + width, y / units + height)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--reach", type=float, default=20.0, help="Manhattan limit in um")
    parser.add_argument("--cluster", choices=("1.2", "2.0"), default="1.2", help="release whose cluster is checked")
    parser.add_argument("--near", help="lists the complete clusters in reach of the registers under this prefix")
    args = parser.parse_args()
    roles = dict(CLUSTER, **(CLUSTER_2_0 if args.cluster == "2.0" else {}))

    misses = Misses()
    lef = read_lefs([f"{args.platform}/lef/{name}" for name in LEFS], misses)
    design = read_def(args.def_file, misses)
    components = design["components"]
    units = design["units"] or 1000

    # Connections by pin, drivers by net
    pin_net = {}
    drivers = defaultdict(list)
    unknown = set()
    for net, connections in design["nets"].items():
        for comp, pin in connections:
            if comp == "PIN":
                drivers[net].append(("PIN", pin))
                continue
            if comp not in components:
                if comp not in unknown:
                    misses.add("input", f"net {net} names {comp}, which is no component")
                    unknown.add(comp)
                continue
            pin_net[(comp, pin)] = net
            if pin in lef.get(components[comp][0], {}).get("outputs", ()):
                drivers[net].append((comp, pin))

    # Spare cells by cluster
    clusters = defaultdict(dict)
    spare_cells = 0
    for name, (master, place) in components.items():
        if not name.startswith("spare_"):
            continue
        spare_cells += 1
        match = SPARE.match(name)
        if not match or match.group(2) not in roles:
            misses.add("clusters", f"{name} ({master}) is a spare cell of no cluster role")
            continue
        clusters[int(match.group(1))][match.group(2)] = name

    # A release 2.0 spare clock pin must reach the clk port through repeaters
    # alone
    def clock_fault(net):
        for _ in range(64):
            if net is None:
                return "no net"
            sources = drivers.get(net, [])
            if len(sources) != 1:
                return f"{net}, which has {len(sources)} drivers"
            comp, pin = sources[0]
            if comp == "PIN":
                return None if pin == CLOCK_PORT else f"{net}, from port {pin}"
            master = components[comp][0]
            if CLOCK_GATE.match(master):
                return f"{net}, behind the clock gate {comp}"
            if not REPEATER.match(master):
                return f"{net}, driven by {comp} ({master})"
            net = pin_net.get((comp, "A"))
        return f"{net}, over 64 levels from a port"

    # Complete clusters and their centres
    centres = {}
    incomplete = []
    extent = (0.0, 0.0)
    for index in sorted(clusters):
        faults = []
        cells = clusters[index]
        tie = cells.get("tie")
        tie_net = f"spare_{index}_tie_lo"
        high = cells.get("tie_hi")
        high_net = f"spare_{index}_high"
        for role, base in roles.items():
            name = f"spare_{index}_{role}"
            if role not in cells:
                faults.append(f"{name} is missing")
                continue
            master, place = components[name]
            if master != base + FLAVOUR:
                faults.append(f"{name} is {master}, not {base}{FLAVOUR}")
            elif master not in lef or lef[master]["size"] is None:
                faults.append(f"{name} is {master}, which the LEFs do not give")
            if place is None:
                faults.append(f"{name} is not placed")
        if tie and components[tie][0] in lef:
            for pin in sorted(lef[components[tie][0]]["outputs"]):
                net = pin_net.get((tie, pin))
                if net != tie_net:
                    faults.append(f"{tie} {pin} is on {net or 'no net'}, not {tie_net}")
            others = [driver for driver in drivers.get(tie_net, []) if driver[0] != tie]
            if others:
                faults.append(f"{tie_net} is also driven by {others[0][0]} {others[0][1]}")
        if high and components[high][0] in lef:
            for pin in sorted(lef[components[high][0]]["outputs"]):
                net = pin_net.get((high, pin))
                if net != high_net:
                    faults.append(f"{high} {pin} is on {net or 'no net'}, not {high_net}")
            others = [driver for driver in drivers.get(high_net, []) if driver[0] != high]
            if others:
                faults.append(f"{high_net} is also driven by {others[0][0]} {others[0][1]}")
        for role, name in sorted(cells.items()):
            master = components[name][0]
            if role in ("tie", "tie_hi") or master not in lef:
                continue
            for pin in sorted(lef[master]["inputs"]):
                net = pin_net.get((name, pin))
                if args.cluster == "2.0" and pin == "CLK":
                    fault = clock_fault(net)
                    if fault:
                        faults.append(f"{name} {pin} is on {fault}, not on an ungated leaf of {CLOCK_PORT}")
                    continue
                wanted = high_net if args.cluster == "2.0" and pin == "SETN" else tie_net
                if net is None:
                    faults.append(f"{name} {pin} is on no net")
                elif net != wanted:
                    faults.append(f"{name} {pin} is on {net}, not {wanted}")
        if faults:
            incomplete.append((index, faults))
            continue
        boxes = [cell_box(components[name][1], lef[components[name][0]]["size"], units) for name in cells.values()]
        left, bottom = min(box[0] for box in boxes), min(box[1] for box in boxes)
        right, top = max(box[2] for box in boxes), max(box[3] for box in boxes)
        centres[index] = ((left + right) / 2, (bottom + top) / 2)
        if (right - left) * (top - bottom) > extent[0] * extent[1]:
            extent = (right - left, top - bottom)

    # Ties of the clusters and of the revision field
    cluster_ties = sum(1 for cells in clusters.values() for role in ("tie", "tie_hi") if role in cells)
    revision_bits = sum(1 for name in components if REVISION_BIT.match(name))
    revision_pairs = sum(1 for name in components if REVISION_PAIR.match(name))

    # Registers of the design
    registers = []
    spare_flops = 0
    for name, (master, place) in components.items():
        if not REGISTER.match(master):
            continue
        if name.startswith("spare_"):
            spare_flops += 1
        elif place is None:
            misses.add("registers", f"{name} is not placed")
        else:
            registers.append((name, place[0] / units, place[1] / units))
    if not registers:
        misses.add("registers", "the layout has no placed flop or latch of the design")

    # Floorplan areas from the macro columns
    edges = []
    bottoms = []
    for area, pattern in COLUMNS:
        boxes = []
        for name, (master, place) in components.items():
            if pattern.search(name) and place is not None and lef.get(master, {}).get("size"):
                boxes.append(cell_box(place, lef[master]["size"], units))
        if not boxes:
            misses.add("areas", f"{area}: no placed macro")
            continue
        edges.append((min(box[0] for box in boxes), max(box[2] for box in boxes)))
        bottoms.append(min(box[1] for box in boxes))
    if len(edges) == len(COLUMNS):
        # The gaps east of the FIFO column and west of the retransmit column
        # belong to those columns
        bounds = [edges[0][0], edges[1][0], edges[1][1], edges[2][0], edges[2][1], edges[3][0],
                  edges[3][1], edges[4][1]]
        if bounds != sorted(bounds):
            misses.add("areas", "the macro columns are not in order from west to east")
        south = min(bottoms)

        def area_of(x, y):
            if y < south:
                return "south band"
            for name, bound in zip(AREAS, bounds):
                if x < bound:
                    return name
            return "east band"
    else:
        def area_of(x, y):
            return "unknown"

    # Distance from each register to the nearest complete cluster
    points = list(centres.values())
    if not points:
        misses.add("spare_reach", "the layout has no complete spare cluster")
    distances = []
    for name, x, y in registers:
        distance = min((abs(x - cx) + abs(y - cy) for cx, cy in points), default=float("inf"))
        distances.append((distance, name, area_of(x, y)))
    distances.sort(reverse=True)
    over = [item for item in distances if item[0] > args.reach]
    if points and over:
        misses.add("spare_reach", f"{len(over)} of {len(registers)} registers lie over {args.reach:.1f} um "
                                  f"from a complete cluster")
        for distance, name, area in over[:LISTED]:
            misses.add("spare_reach", f"{name} ({area}) is {distance:.2f} um from the nearest complete cluster")

    # Report
    print(f"check_spare_reach: {args.def_file}")
    print(f"clusters        {len(centres)} complete, {len(incomplete)} incomplete")
    print(f"spare cells     {spare_cells}")
    print(f"ties            {cluster_ties} in clusters, {revision_bits} revision bits, {revision_pairs} revision pairs")
    print(f"spare flops     {spare_flops}")
    print(f"registers       {len(registers)} flops and latches of the design")
    if centres:
        print(f"largest cluster {extent[0]:.3f} x {extent[1]:.3f} um")
    if points and distances:
        worst, name, area = distances[0]
        print(f"worst distance  {worst:.2f} um, {name} ({area})")
    for index, faults in incomplete:
        for fault in faults:
            print(f"INCOMPLETE cluster {index}: {fault}")

    by_area = {area: [0, 0, None] for area in AREAS}
    by_area["unknown"] = [0, 0, None]
    for distance, name, area in distances:
        row = by_area[area]
        row[0] += 1
        if points:
            row[2] = max(row[2] or 0.0, distance)
    for x, y in points:
        by_area[area_of(x, y)][1] += 1
    print()
    print(f"{'area':<20}{'registers':>10}{'clusters':>10}{'worst um':>10}")
    for area, (count, cluster_count, worst) in by_area.items():
        if area == "unknown" and not count and not cluster_count:
            continue
        figure = f"{worst:.2f}" if worst is not None else "-"
        print(f"{area:<20}{count:>10}{cluster_count:>10}{figure:>10}")
    total = f"{distances[0][0]:.2f}" if points and distances else "-"
    print(f"{'all':<20}{len(registers):>10}{len(points):>10}{total:>10}")
    print()

    # Clusters in reach of one unit's registers
    if args.near:
        unit = [(x, y) for name, x, y in registers if name.startswith(args.near)]
        if not unit:
            misses.add("near", f"no register of the design starts with {args.near}")
        print(f"{'cluster':<10}{'x um':>10}{'y um':>10}{'nearest':>10}{'farthest':>10}{'in reach':>10}  spare flops and gates")
        for index, (cx, cy) in sorted(centres.items()):
            distances_near = [abs(x - cx) + abs(y - cy) for x, y in unit]
            inside = sum(1 for distance in distances_near if distance <= args.reach)
            if not inside:
                continue
            masters = [components[name][0] for role, name in sorted(clusters[index].items())
                       if not role.startswith("tie")]
            flops = sum(1 for master in masters if REGISTER.match(master))
            print(f"{index:<10}{cx:>10.2f}{cy:>10.2f}{min(distances_near):>10.2f}{max(distances_near):>10.2f}"
                  f"{inside:>10}  {flops} flops, {len(masters) - flops} gates")
        print(f"{args.near}* registers: {len(unit)}")
        print()

    for line in misses.lines:
        print(line)
    if misses.lines:
        print(f"MISS check_spare_reach: {len(misses.lines)} misses")
        sys.exit(1)
    print(f"PASS check_spare_reach: {len(registers)} registers within {args.reach:.1f} um "
          f"of {len(points)} complete clusters")


if __name__ == "__main__":
    main()
