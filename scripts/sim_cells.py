#!/usr/bin/env python3
# ==========================================================================
# sim_cells.py : kit cell models renamed for a netlist's threshold flavours
# ==========================================================================

import argparse
import pathlib
import re
import sys

BLOCK = re.compile(r"^(module|primitive)\s+(\w+)\b.*?^end\1\b", re.M | re.S)
CELL = re.compile(r"\b(\w+)_ASAP7_75t_(L|SL|R)\b")
SEQUENTIAL = re.compile(r"\baltos_(dff|latch)\w*\s*\(")
OUTPUT_BUFFER = re.compile(r"^(\s*)buf\s*\((\s*QN?\s*,)", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--skip", nargs="*", default=[], help="cells whose model comes from elsewhere")
    parser.add_argument("--output-delay", type=float, default=0.02,
                        help="delay in ns on flop and latch outputs")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Cells the netlist uses
    text = pathlib.Path(args.netlist).read_text()
    used = sorted({match.group(0) for match in CELL.finditer(text)
                   if match.group(2) != "R" and match.group(0) not in args.skip})

    # Kit modules and primitives
    modules = {}
    primitives = {}
    for path in sorted(pathlib.Path(args.models).glob("*.v")):
        if path.name == "dff.v":
            continue
        for match in BLOCK.finditer(path.read_text()):
            kind, name = match.group(1), match.group(2)
            if kind == "primitive":
                primitives.setdefault(name, match.group(0))
            else:
                modules.setdefault(name, match.group(0))

    missing = []
    out = ["`timescale 1ns / 1ps", ""]
    out.extend(body + "\n" for body in primitives.values())
    for cell in used:
        base, flavour = cell.rsplit("_ASAP7_75t_", 1)
        source = modules.get(f"{base}_ASAP7_75t_R")
        if source is None:
            missing.append(cell)
            continue
        body = source.replace(f"{base}_ASAP7_75t_R", cell, 1)
        # The models are zero-delay without their specify blocks, so a flop
        # on a shallow leaf of a clock tree would change before a deeper
        # neighbour samples it. A small output delay keeps each edge ahead
        # of the data it launches.
        if SEQUENTIAL.search(body):
            body = OUTPUT_BUFFER.sub(rf"\1buf #({args.output_delay}) (\2", body)
        out.append(body + "\n")

    if missing:
        print(f"sim_cells: no kit model for {', '.join(missing)}", file=sys.stderr)
        return 1
    pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.out).write_text("\n".join(out))
    print(f"sim_cells: {len(used)} cells, {len(primitives)} primitives, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
