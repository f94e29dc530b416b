#!/usr/bin/env python3
# ==========================================================================
# compare_arcs.py : model arcs against flat timing of the routed block
# ==========================================================================
"""usage: compare_arcs.py --dir CHECK --modes M.. --corners C.. --tolerance PS

CHECK holds model_MODE.arcs from handoff_load.tcl and flat_MODE_CORNER.arcs
from handoff_flat.tcl. Prints one line for each mode and corner, a MISS line
for each arc that differs by more than the tolerance, and exits 1 if any does.
"""

import argparse
import sys


def read_arcs(path):
    arcs = {}
    headline = ""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"compare_arcs: cannot read {path}: {error}")
    for line in lines:
        if line.startswith("#"):
            headline = line[2:]
            continue
        corner, port, check, slack = line.split()
        arcs[(corner, port, check)] = None if slack == "none" else float(slack)
    return arcs, headline


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    args = parser.parse_args()

    misses = []
    compared = 0
    print(f"{'mode':8s} {'corner':8s} {'arcs':>5s} {'worst difference':>17s}  flat timing of the mode")
    for mode in args.modes:
        model, _ = read_arcs(f"{args.dir}/model_{mode}.arcs")
        for corner in args.corners:
            flat, headline = read_arcs(f"{args.dir}/flat_{mode}_{corner}.arcs")
            keys = [key for key in flat if key[0] == corner]
            if not keys:
                misses.append(f"MISS arcs: {mode} {corner} has no flat arcs")
            worst = (0.0, "")
            timed = 0
            for key in keys:
                if key not in model:
                    misses.append(f"MISS arcs: {mode} {corner} {key[1]} {key[2]} is missing from the model's report")
                    continue
                if (model[key] is None) != (flat[key] is None):
                    misses.append(f"MISS arcs: {mode} {corner} {key[1]} {key[2]}: model {model[key]}, flat {flat[key]}")
                    continue
                if flat[key] is None:
                    continue
                timed += 1
                difference = model[key] - flat[key]
                if abs(difference) > abs(worst[0]):
                    worst = (difference, f"{key[1]} {key[2]}")
                if abs(difference) > args.tolerance:
                    misses.append(f"MISS arcs: {mode} {corner} {key[1]} {key[2]}: model slack {model[key]:.2f} ps, "
                                  f"flat {flat[key]:.2f} ps, {difference:+.2f} ps")
            if keys and timed < len(keys) // 2:
                misses.append(f"MISS arcs: {mode} {corner}: only {timed} of {len(keys)} arcs are timed")
            compared += timed
            print(f"{mode:8s} {corner:8s} {timed:5d} {worst[0]:+8.2f} ps {worst[1]:18s} {headline}")
    for line in misses:
        print(line)
    print(f"compare_arcs: {compared} arcs within {args.tolerance:g} ps of flat timing, {len(misses)} misses")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
