#!/usr/bin/env python3
# ==========================================================================
# check_gds.py : hand-off GDS against the abstract
# ==========================================================================
"""Read the hand-off GDS with KLayout and compare it with the abstract.

usage: check_gds.py --gds SRE_TOP.gds --lef SRE_TOP.lef --tech ASAP7.lyt

The GDS must have one top cell of the macro's name and its size, and a
label for every pin of the abstract, on the label layer of the pin's metal
and, for a signal pin, inside its shape. Prints one MISS line for each fault
and exits 1 if there is any.
"""

import argparse
import re
import sys

import klayout.db as db

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from check_abstract import read_lef

TOLERANCE = 0.0005
SUPPLY_NETS = ("VDD", "VSS")


def label_layers(tech):
    """{(layer, datatype): metal} of the label layers in the technology's map."""
    text = open(tech).read()
    layers = {}
    for metal, layer, datatype in re.findall(r"'(M\d+)\.LABEL : (\d+)/(\d+)'", text):
        layers[(int(layer), int(datatype))] = metal
    if not layers:
        sys.exit(f"check_gds: {tech} maps no label layers")
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech", required=True)
    args = parser.parse_args()

    macro = read_lef(args.lef)
    with open(args.lef) as handle:
        name = re.search(r"^MACRO (\S+)", handle.read(), re.M).group(1)
    layers = label_layers(args.tech)
    layout = db.Layout()
    layout.read(args.gds)
    misses = []

    # Top cell and outline
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [name]:
        misses.append(f"MISS gds: top cells {tops}, {name} alone expected")
    top = layout.cell(name)
    if top is None:
        for line in misses:
            print(line)
        sys.exit(1)
    box = top.bbox().to_dtype(layout.dbu)
    if abs(box.left) > TOLERANCE or abs(box.bottom) > TOLERANCE or \
            abs(box.right - macro["size"][0]) > TOLERANCE or abs(box.top - macro["size"][1]) > TOLERANCE:
        misses.append(f"MISS gds: the top cell spans {box}, the abstract is {macro['size'][0]} by {macro['size'][1]}")

    # Pin labels
    labels = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        metal = layers.get((info.layer, info.datatype))
        if metal is None:
            continue
        for shape in top.shapes(index).each(db.Shapes.STexts):
            text = shape.text.to_dtype(layout.dbu)
            labels.setdefault(text.string, []).append((metal, text.x, text.y))
    for pin, data in sorted(macro["pins"].items()):
        found = labels.get(pin, [])
        if not found:
            misses.append(f"MISS gds: no label for {pin}")
            continue
        pin_layers = {layer for layer, rect in data["shapes"]}
        if pin in SUPPLY_NETS:
            if not any(metal in pin_layers for metal, x, y in found):
                misses.append(f"MISS gds: {pin} is labelled on {sorted({f[0] for f in found})}, not {sorted(pin_layers)}")
            continue
        if not any(metal == layer and rect[0] - TOLERANCE <= x <= rect[2] + TOLERANCE and
                   rect[1] - TOLERANCE <= y <= rect[3] + TOLERANCE
                   for metal, x, y in found for layer, rect in data["shapes"]):
            misses.append(f"MISS gds: the label of {pin} at {found[0]} lies on no shape of the pin")
    for text in sorted(set(labels) - set(macro["pins"])):
        misses.append(f"MISS gds: the label {text} names no pin of the abstract")

    for line in misses:
        print(line)
    print(f"check_gds: top cell {name}, {box.width():.3f} by {box.height():.3f} um, "
          f"{sum(1 for pin in macro['pins'] if pin in labels)} of {len(macro['pins'])} pins labelled; "
          f"{len(misses)} misses")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
