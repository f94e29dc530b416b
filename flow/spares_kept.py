#!/usr/bin/env python3
# ==========================================================================
# spares_kept.py : spare cells unused and unmoved between two DEFs
# ==========================================================================
"""Check that every spare cell of the start layout is as it was.

Each spare_* component must keep its cell, place and orientation, each of
its pins the net that it had (the cluster's tie for inputs, none for
outputs), and no spare may appear or go. Exit 1 on any difference.
"""

import argparse
import re
import sys

PREFIX = "spare_"
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.M | re.S)
PLACED = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read(path):
    text = open(path).read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not section or not nets:
        sys.exit(f"spares_kept: no COMPONENTS or NETS section in {path}")
    cells = {}
    for name, master, rest in COMPONENT.findall(section.group(1)):
        if not name.startswith(PREFIX):
            continue
        place = PLACED.search(rest)
        cells[name] = (master, place.groups() if place else None)
    pins = {}
    for entry in re.split(r"^\s*- ", nets.group(1), flags=re.M)[1:]:
        name = entry.split(None, 1)[0]
        head = entry.split("+", 1)[0]
        for component, pin in PIN.findall(head):
            if component.startswith(PREFIX):
                pins[(component, pin)] = name
    return cells, pins


def describe(cell):
    master, place = cell
    return f"{master} at {' '.join(place)}" if place else f"{master}, unplaced"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--label", default="spares")
    args = parser.parse_args()

    start_cells, start_pins = read(args.start)
    final_cells, final_pins = read(args.final)
    if not start_cells:
        sys.exit(f"spares_kept: no spare cell in {args.start}")
    misses = []
    for name in sorted(set(start_cells) | set(final_cells)):
        if name not in final_cells:
            misses.append(f"{name} is gone")
        elif name not in start_cells:
            misses.append(f"{name} is new")
        elif start_cells[name] != final_cells[name]:
            misses.append(f"{name} was {describe(start_cells[name])}, now {describe(final_cells[name])}")
    for key in sorted(set(start_pins) | set(final_pins)):
        if key[0] in start_cells and key[0] in final_cells and start_pins.get(key) != final_pins.get(key):
            misses.append(f"{key[0]}/{key[1]} was on {start_pins.get(key, 'no net')}, "
                          f"now on {final_pins.get(key, 'no net')}")
    for miss in misses:
        print(f"MISS {miss}")
    if misses:
        print(f"{args.label}: {len(misses)} differences in the spare cells", file=sys.stderr)
        sys.exit(1)
    print(f"{args.label}: {len(start_cells)} spare cells as in the start layout, none used or moved")


if __name__ == "__main__":
    main()
