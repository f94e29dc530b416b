#!/usr/bin/env python3
# ==========================================================================
# handoff_abstract.py : M7 openings and bump supply pins in the abstract
# ==========================================================================
"""Edit the router's abstract of the level sre for chip integration.

usage: handoff_abstract.py --lef RAW.lef --def FINAL.def --sources SOURCES.toml
                           --settings SETTINGS.tcl --out SRE_TOP.lef
"""

import argparse
import re
import sys
import tomllib

# Routing layers blocked over the whole outline, apart from the edits below
BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8"]
SUPPLY_NETS = ["VDD", "VSS"]


def fail(text):
    sys.exit(f"handoff_abstract.py: {text}")


def read_settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*set\s+pg\((\w+)\)\s+(\S+)", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def read_def(path):
    """Die area and M7 blockages, in microns."""
    units = None
    die = None
    stripes = []
    for line in open(path):
        if units is None:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
        if die is None:
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                die = [int(value) for value in match.groups()]
        match = re.match(r"\s*- LAYER M7 RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if match:
            stripes.append([int(value) for value in match.groups()])
    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA")
    if not stripes:
        fail(f"{path} has no M7 blockages")
    die = [value / units for value in die]
    stripes = sorted([value / units for value in stripe] for stripe in stripes)
    for stripe in stripes:
        if stripe[1] > die[1] or stripe[3] < die[3]:
            fail(f"the M7 blockage at x = {stripe[0]:.3f} um does not span the die's height")
    return die, stripes


def read_lef(path):
    """Lines of the abstract, the span of each supply pin and of OBS."""
    lines = open(path).read().splitlines()
    spans = {}
    start = None
    for index, line in enumerate(lines):
        text = line.strip()
        match = re.match(r"PIN (\S+)$", text)
        if match and match.group(1) in SUPPLY_NETS:
            start = (match.group(1), index)
        elif start and text == f"END {start[0]}":
            spans[start[0]] = (start[1], index)
            start = None
        elif text == "OBS":
            start = ("OBS", index)
        elif start and start[0] == "OBS" and text == "END":
            spans["OBS"] = (start[1], index)
            start = None
    for name in SUPPLY_NETS + ["OBS"]:
        if name not in spans:
            fail(f"{path} has no {name} section")
    return lines, spans


def layer_rects(lines, first, last):
    """{layer: [[x1, y1, x2, y2], ...]} of one section."""
    shapes = {}
    layer = None
    for line in lines[first:last + 1]:
        match = re.match(r"\s*LAYER (\S+) ;", line)
        if match:
            layer = match.group(1)
            shapes.setdefault(layer, [])
            continue
        match = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
        if match:
            shapes[layer].append([float(value) for value in match.groups()])
    return shapes


def subtract_spans(low, high, cuts):
    """Pieces of [low, high] outside the sorted spans in cuts."""
    pieces = []
    for cut_low, cut_high in sorted(cuts):
        if cut_low > low:
            pieces.append((low, min(cut_low, high)))
        low = max(low, cut_high)
    if low < high:
        pieces.append((low, high))
    return [(a, b) for a, b in pieces if b - a > 1e-6]


def rect_line(rect, indent="        "):
    return indent + "RECT  " + " ".join(f"{value:.3f}".rstrip("0").rstrip(".") for value in rect) + " ;"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sources", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, stripes = read_def(args.def_file)
    lines, spans = read_lef(args.lef)
    pad = float(read_settings(args.settings)["bump_size"])
    with open(args.sources, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]

    # Supply pins: each strap of the rail under its own bumps' pads
    straps = {}
    windows = {}
    for net in SUPPLY_NETS:
        shapes = layer_rects(lines, *spans[net])
        if set(shapes) != {"M9"}:
            fail(f"PIN {net} has shapes on {sorted(shapes)}, M9 alone expected")
        straps[net] = shapes["M9"]
        windows[net] = []
        for layer, x, y in sources[net]:
            if layer != "M9":
                fail(f"a feed point of {net} lies on {layer}")
            found = [rect for rect in straps[net] if rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]]
            if len(found) != 1:
                fail(f"the feed point of {net} at ({x}, {y}) lies on {len(found)} straps")
            strap = found[0]
            window = [strap[0], max(strap[1], y - pad / 2), strap[2], min(strap[3], y + pad / 2)]
            if window not in windows[net]:
                windows[net].append(window)

    # Obstructions: routing layers over the outline, M7 without the
    # reserved stripes, M9 only where the block's straps lie
    obstructions = layer_rects(lines, *spans["OBS"])
    missing = [layer for layer in BLOCKED_LAYERS if layer not in obstructions]
    if missing:
        fail(f"the abstract does not block {', '.join(missing)}")
    x1, y1, x2, y2 = die
    obstructions["M7"] = [[low, y1, high, y2]
                          for low, high in subtract_spans(x1, x2, [(s[0], s[2]) for s in stripes])]
    obstructions["M9"] = []
    for net in SUPPLY_NETS:
        for strap in straps[net]:
            cuts = [(w[1], w[3]) for w in windows[net] if w[0] == strap[0] and w[2] == strap[2]]
            for low, high in subtract_spans(strap[1], strap[3], cuts):
                obstructions["M9"].append([strap[0], low, strap[2], high])

    # Write the edited abstract
    out = []
    position = 0
    for name in sorted(spans, key=lambda key: spans[key][0]):
        first, last = spans[name]
        out.extend(lines[position:first])
        if name == "OBS":
            out.append("  OBS")
            for layer, rects in obstructions.items():
                out.append(f"    LAYER {layer} ;")
                out.extend(rect_line(rect, "     ") for rect in rects)
            out.append("  END")
        else:
            out.append(f"  PIN {name}")
            out.append("    DIRECTION INOUT ;")
            out.append(f"    USE {'POWER' if name == 'VDD' else 'GROUND'} ;")
            for window in sorted(windows[name], key=lambda w: (w[1], w[0])):
                out.append("    PORT")
                out.append("      LAYER M9 ;")
                out.append(rect_line(window))
                out.append("    END")
            out.append(f"  END {name}")
        position = last + 1
    out.extend(lines[position:])
    out.insert(1, "# Edited by flow/handoff_abstract.py: M7 stripes opened, supply pins under the bumps.")
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")

    open_width = sum(s[2] - s[0] for s in stripes)
    print(f"handoff_abstract: {len(stripes)} M7 stripes open ({open_width:.2f} of {x2 - x1:.2f} um), "
          + ", ".join(f"{net} {len(windows[net])} pin shapes" for net in SUPPLY_NETS))


if __name__ == "__main__":
    main()
