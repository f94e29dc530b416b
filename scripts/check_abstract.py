#!/usr/bin/env python3
# ==========================================================================
# check_abstract.py : hand-off abstract against the routed DEF
# ==========================================================================
"""Compare the LEF abstract of the level sre with its routed DEF.

usage: check_abstract.py --lef SRE_TOP.lef --def FINAL.def --sources SOURCES.toml

Prints one MISS line for each fault and exits 1 if there is any.
"""

import argparse
import re
import sys
import tomllib

SUPPLY_NETS = ("VDD", "VSS")
BLOCKED_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M8")
TOLERANCE = 0.0005


class Misses:
    def __init__(self):
        self.lines = []

    def add(self, rule, text):
        self.lines.append(f"MISS {rule}: {text}")


def unescape(name):
    return name.replace("\\", "")


def read_lef(path):
    """Size, pins with direction and shapes, and obstructions of the macro."""
    macro = {"size": None, "pins": {}, "obs": {}}
    section = None
    layer = None
    for line in open(path):
        text = line.strip()
        match = re.match(r"SIZE (\S+) BY (\S+) ;", text)
        if match:
            macro["size"] = (float(match.group(1)), float(match.group(2)))
            continue
        match = re.match(r"PIN (\S+)$", text)
        if match:
            section = macro["pins"].setdefault(match.group(1), {"direction": None, "shapes": []})
            continue
        if text == "OBS":
            section = "OBS"
            continue
        if section is None:
            continue
        match = re.match(r"DIRECTION (\S+) ;", text)
        if match and section != "OBS":
            section["direction"] = match.group(1)
            continue
        match = re.match(r"LAYER (\S+) ;", text)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r"RECT (\S+) (\S+) (\S+) (\S+) ;", re.sub(r"\s+", " ", text))
        if match:
            rect = tuple(float(value) for value in match.groups())
            if section == "OBS":
                macro["obs"].setdefault(layer, []).append(rect)
            else:
                section["shapes"].append((layer, rect))
            continue
        if re.match(r"END (\S+)$", text) or text == "END":
            if text == "END" and section == "OBS":
                section = None
            elif text != "END" and section != "OBS" and text.split()[1] in macro["pins"]:
                section = None
    if macro["size"] is None:
        sys.exit(f"check_abstract: {path} has no SIZE")
    return macro


def orient(dx, dy, orientation):
    return {"N": (dx, dy), "S": (-dx, -dy), "E": (-dy, dx), "W": (dy, -dx),
            "FN": (-dx, dy), "FS": (dx, -dy), "FE": (dy, dx), "FW": (-dy, -dx)}[orientation]


def read_def(path):
    """Die, pins with direction, net and shapes, and blockages, in microns."""
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) / units for value in
           re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
    pins = {}
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S).group(1)
    for record in section.split(";\n"):
        match = re.search(r"- (\S+) \+ NET (\S+)", record)
        if not match:
            continue
        direction = re.search(r"\+ DIRECTION (\S+)", record)
        shapes = []
        # Each PORT has its own placement, which follows its shapes.
        for port in re.split(r"\+ PORT", record):
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not place:
                continue
            x, y = int(place.group(1)), int(place.group(2))
            for layer, *corners in re.findall(
                    r"\+ LAYER (\S+) (?:MASK \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                ax, ay = orient(int(corners[0]), int(corners[1]), place.group(3))
                bx, by = orient(int(corners[2]), int(corners[3]), place.group(3))
                shapes.append((layer, (min(ax, bx) + x) / units, (min(ay, by) + y) / units,
                               (max(ax, bx) + x) / units, (max(ay, by) + y) / units))
        pins[unescape(match.group(1))] = {"net": unescape(match.group(2)),
                                          "direction": direction.group(1) if direction else None,
                                          "shapes": [(shape[0], shape[1:]) for shape in shapes]}
    blockages = []
    section = re.search(r"^BLOCKAGES \d+ ;\n(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for layer, *corners in re.findall(r"- LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                          section.group(1)):
            blockages.append((layer, tuple(int(value) / units for value in corners)))
    return die, pins, blockages


def same(a, b):
    return all(abs(x - y) <= TOLERANCE for x, y in zip(a, b))


def inside(inner, outer):
    return (inner[0] >= outer[0] - TOLERANCE and inner[1] >= outer[1] - TOLERANCE and
            inner[2] <= outer[2] + TOLERANCE and inner[3] <= outer[3] + TOLERANCE)


def spans_cover(spans, low, high):
    """True if the sorted spans cover [low, high] without a gap."""
    reach = low
    for left, right in sorted(spans):
        if left > reach + TOLERANCE:
            return False
        reach = max(reach, right)
    return reach >= high - TOLERANCE


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sources", required=True)
    args = parser.parse_args()

    macro = read_lef(args.lef)
    die, pins, blockages = read_def(args.def_file)
    with open(args.sources, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]
    misses = Misses()

    # Outline
    width, height = die[2] - die[0], die[3] - die[1]
    if not same(macro["size"], (width, height)):
        misses.add("outline", f"SIZE {macro['size'][0]} BY {macro['size'][1]}, the DEF's die is {width} by {height}")

    # Signal pins: name, direction, layer, shape, on the edge
    signals = {name for name, pin in pins.items() if pin["net"] not in SUPPLY_NETS}
    abstract = {name for name in macro["pins"] if name not in SUPPLY_NETS}
    for name in sorted(signals - abstract):
        misses.add("pins", f"{name} is in the DEF but not in the abstract")
    for name in sorted(abstract - signals):
        misses.add("pins", f"{name} is in the abstract but not in the DEF")
    for name in sorted(signals & abstract):
        routed, lef = pins[name], macro["pins"][name]
        if routed["direction"] != lef["direction"]:
            misses.add("pins", f"{name} is {lef['direction']} in the abstract, {routed['direction']} in the DEF")
        routed_shapes = sorted(routed["shapes"])
        lef_shapes = sorted(lef["shapes"])
        if len(routed_shapes) != len(lef_shapes) or not all(
                a[0] == b[0] and same(a[1], b[1]) for a, b in zip(routed_shapes, lef_shapes)):
            misses.add("pins", f"{name}: abstract {lef_shapes}, DEF {routed_shapes}")
        for layer, rect in lef_shapes:
            if not (rect[0] <= TOLERANCE or rect[1] <= TOLERANCE or
                    rect[2] >= width - TOLERANCE or rect[3] >= height - TOLERANCE):
                misses.add("pins", f"{name} on {layer} does not reach the outline")

    # Supply pins: M9 only, on the routed straps, one under each feed point
    for net in SUPPLY_NETS:
        if net not in macro["pins"]:
            misses.add("supply", f"no pin {net}")
            continue
        straps = [rect for pin in pins.values() if pin["net"] == net
                  for layer, rect in pin["shapes"] if layer == "M9"]
        shapes = macro["pins"][net]["shapes"]
        for layer, rect in shapes:
            if layer != "M9":
                misses.add("supply", f"{net} has a shape on {layer}")
            elif not any(inside(rect, strap) for strap in straps):
                misses.add("supply", f"{net} shape {rect} lies on no M9 strap of {net}")
        for layer, x, y in sources[net]:
            if not any(shape_layer == layer and rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]
                       for shape_layer, rect in shapes):
                misses.add("supply", f"the feed point of {net} at ({x}, {y}) lies on no pin shape")

    # Obstructions: full layers, and M7 open exactly over the reserved stripes
    for layer in BLOCKED_LAYERS:
        rects = macro["obs"].get(layer, [])
        if not any(same(rect, (0.0, 0.0, width, height)) for rect in rects):
            misses.add("obstruction", f"{layer} is not blocked over the whole outline")
    stripes = sorted((rect[0], rect[2]) for layer, rect in blockages if layer == "M7")
    if not stripes:
        misses.add("m7", "the DEF has no M7 stripes")
    m7 = macro["obs"].get("M7", [])
    for rect in m7:
        if rect[1] > TOLERANCE or rect[3] < height - TOLERANCE:
            misses.add("m7", f"the M7 obstruction {rect} does not span the outline's height")
        for left, right in stripes:
            if rect[0] < right - TOLERANCE and rect[2] > left + TOLERANCE:
                misses.add("m7", f"the M7 obstruction {rect} covers the reserved stripe {left} to {right}")
    if not spans_cover([(rect[0], rect[2]) for rect in m7] + stripes, 0.0, width):
        misses.add("m7", "M7 has an opening outside the reserved stripes")

    for line in misses.lines:
        print(line)
    supply = sum(len(macro["pins"].get(net, {"shapes": []})["shapes"]) for net in SUPPLY_NETS)
    print(f"check_abstract: {len(abstract)} signal pins against {len(signals)} in the DEF, "
          f"{len(stripes)} M7 stripes open, {supply} supply pin shapes on M9; {len(misses.lines)} misses")
    sys.exit(1 if misses.lines else 0)


if __name__ == "__main__":
    main()
