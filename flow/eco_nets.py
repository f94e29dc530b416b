#!/usr/bin/env python3
# ==========================================================================
# eco_nets.py : nets whose wiring an ECO changed, from two DEFs
# ==========================================================================
"""Count the nets whose routed wiring differs between two DEFs.

A net counts when it is new, or when its wires and vias differ from the
start's. Connections alone do not count: a net that gains a pin and keeps
its wires is not rerouted.
"""

import argparse
import re
import sys


def routing(path):
    text = open(path).read()
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not section:
        sys.exit(f"eco_nets: no NETS section in {path}")
    nets = {}
    for entry in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
        name = entry.split(None, 1)[0]
        wires = entry.find("+ ROUTED")
        nets[name] = " ".join(entry[wires:].split()) if wires >= 0 else ""
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--label", default="eco")
    parser.add_argument("--list", help="file for the names")
    args = parser.parse_args()

    start = routing(args.start)
    final = routing(args.final)
    new = sorted(name for name in final if name not in start)
    changed = sorted(name for name in final if name in start and final[name] != start[name])
    gone = sorted(name for name in start if name not in final)
    if args.list:
        with open(args.list, "w") as handle:
            for kind, names in (("new", new), ("changed", changed), ("gone", gone)):
                for name in names:
                    handle.write(f"{kind} {name}\n")
    print(f"{args.label}: {len(new) + len(changed)} nets rerouted, {len(new)} new and {len(changed)} "
          f"with changed wiring; {len(gone)} nets gone")


if __name__ == "__main__":
    main()
