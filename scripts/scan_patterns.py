#!/usr/bin/env python3
# ==========================================================================
# scan_patterns.py : flush patterns and cell probes for the scan chains
# ==========================================================================

import argparse
import pathlib
import random
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
CHAIN_CELL = re.compile(r"^(SDF[HL]x\d+|DLLx\d+|DHLx\d+)_ASAP7_75t_S?L$")
FALLING = re.compile(r"^SDFLx\d+_")
TAP_CELLS = 9
CHAINS = 16


def read_chains(path):
    chains = {}
    current = None
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            index, length, polarity = int(words[1]), int(words[4]), words[5]
            if polarity not in ("inverting", "non-inverting"):
                raise SystemExit(f"scan_patterns: {path}:{number}: polarity {polarity}")
            current = {"length": length, "inverting": polarity == "inverting", "cells": []}
            chains[index] = current
        elif words[0] in ("flop", "latch", "tap") and current is not None and len(words) == 4:
            current["cells"].append(tuple(words))
        else:
            raise SystemExit(f"scan_patterns: {path}:{number}: cannot read '{line.strip()}'")
    return chains


def read_netlist(path):
    """Master and pins of every flop and latch that can stand in a chain."""
    cells = {}
    for match in INSTANCE.finditer(pathlib.Path(path).read_text()):
        master = match.group(1)
        if not CHAIN_CELL.match(master):
            continue
        name = match.group(2).strip().lstrip("\\")
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        cells[name] = (master, pins)
    return cells


def reference(net):
    """Hierarchical reference to a net of the netlist's top."""
    return f"dut.{net} " if net.startswith("\\") else f"dut.{net}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tail", type=int, default=32, help="cycles beyond two chain latencies")
    parser.add_argument("--probes", type=int, default=16, help="cycles in which every cell is probed")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    cells = read_netlist(args.netlist)
    if sorted(chains) != list(range(CHAINS)):
        raise SystemExit(f"scan_patterns: chains {sorted(chains)} defined, 0 to {CHAINS - 1} expected")

    # Latency and probes of each chain. The latency counts rising-edge
    # captures. A falling-edge flop or a lockup latch holds, at the strobe,
    # the bit of the rising-edge cell before it, so it adds no cycle. The
    # probe parity counts one inversion for every flop and TAP element,
    # which holds only while no link carries an inverter, so a chain whose
    # stated polarity disagrees is refused.
    errors = []
    notes = []
    probes = []
    latency = {}
    for index, chain in sorted(chains.items()):
        depth = 0
        inversions = 0
        length = 0
        for position, (kind, name, clock, edge) in enumerate(chain["cells"]):
            if kind == "tap":
                depth += TAP_CELLS
                inversions += 1
                length += TAP_CELLS
                continue
            if name not in cells:
                errors.append(f"chain {index}: {name} is not a flop or latch of the netlist")
                continue
            master, pins = cells[name]
            output = pins.get("QN" if kind == "flop" else "Q")
            if output is None:
                errors.append(f"chain {index}: {name} has no output net")
                continue
            if kind == "flop":
                length += 1
                falling = bool(FALLING.match(master))
                if falling != (edge == "fall"):
                    notes.append(f"chain {index}: {name} is {master}, which takes the "
                                 f"{'falling' if falling else 'rising'} edge, but the definitions "
                                 f"give {edge}")
                if not falling:
                    depth += 1
                # The flop holds the bit with its parity and gives out the complement.
                probes.append((index, position, name, output, depth, (inversions + 1) % 2))
                inversions += 1
            else:
                probes.append((index, position, name, output, depth, inversions % 2))
        if length != chain["length"]:
            errors.append(f"chain {index}: {length} cells listed, length {chain['length']} stated")
        if bool(inversions % 2) != chain["inverting"]:
            errors.append(f"chain {index}: {inversions} inversions in its cells, but stated "
                          f"{'inverting' if chain['inverting'] else 'non-inverting'}")
        latency[index] = depth
    for note in notes:
        print(f"NOTE {note}")
    if errors:
        for error in errors:
            print(f"ERROR {error}", file=sys.stderr)
        return 1

    # Vectors: scan_in, expected scan_out and care mask for every cycle
    longest = max(latency.values())
    cycles = 2 * longest + args.tail
    generator = random.Random(args.seed)
    streams = {index: [generator.getrandbits(1) for _ in range(cycles)] for index in range(CHAINS)}
    lines = []
    for cycle in range(cycles):
        value = expected = mask = 0
        for index in range(CHAINS):
            value |= streams[index][cycle] << index
            source = cycle - latency[index]
            if source >= 0:
                expected |= (streams[index][source] ^ chains[index]["inverting"]) << index
                mask |= 1 << index
        lines.append(f"{value:04x}{expected:04x}{mask:04x}")

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "scan_vectors.hex").write_text("\n".join(lines) + "\n")

    # Include file of the testbench
    first_probe = longest
    text = [
        f"localparam int SCAN_CYCLES = {cycles};",
        f"localparam int PROBE_FIRST = {first_probe};",
        f"localparam int PROBE_LAST  = {first_probe + args.probes - 1};",
        "localparam int CHAIN_LATENCY [16] = '{" + ", ".join(str(latency[i]) for i in range(CHAINS)) + "};",
        "localparam int CHAIN_LENGTH [16] = '{" + ", ".join(str(chains[i]["length"]) for i in range(CHAINS)) + "};",
        "localparam bit CHAIN_INVERTING [16] = '{" +
        ", ".join(str(int(chains[i]["inverting"])) for i in range(CHAINS)) + "};",
        "",
        "task automatic probe_cells(input int cycle);",
    ]
    for index, position, name, output, depth, invert in probes:
        text.append(f"  probe({index}, {position}, {depth}, 1'b{invert}, {reference(output)}, \"{name}\", cycle);")
    text.append("endtask")
    (out / "scan_chains.svh").write_text("\n".join(text) + "\n")

    for index in range(CHAINS):
        print(f"chain {index:2d}  length {chains[index]['length']:4d}  latency {latency[index]:4d}  "
              f"{'inverting' if chains[index]['inverting'] else 'non-inverting'}")
    print(f"scan_patterns: {cycles} cycles, {len(probes)} cells probed in {args.probes} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
