#!/usr/bin/env python3
# ==========================================================================
# handoff_chains.py : scan chain definitions for chip test
# ==========================================================================
"""Write the scan chain definitions of the level sre.

usage: handoff_chains.py --chains TRACED.txt --def FINAL.def --out SRE_TOP.chains

TRACED.txt is the chain trace that scripts/check_layout.py writes from the
routed DEF (--chains-out).
"""

import argparse
import re
import sys

# The TAP's asynchronously cleared flops shift in this order behind the
# entry gate, as the TAP's scan multiplexer is written.
TAP_ORDER = [f"state_q[{bit}]" for bit in range(4)] + [f"ir_q[{bit}]" for bit in range(4)] + ["request_q"]

PROCEDURE = """\
# Shift procedure
#   test_mode          1 for the whole test; it holds rst_n, hresetn and trst_n inactive
#   scan_en            1 while shifting, 0 for each capture cycle
#   clk, hclk, tck     10 ns period, same phase, every pin pulsed in every shift cycle
#   scan_in[0:15]      changed 2.5 ns after the rising clock edge
#   scan_out[0:15]     strobed 7.5 ns after the rising clock edge, before the next one
# A shift cycle moves every chain by one cell. Scan flops give out their
# inverted state, so a chain marked inverting delivers the complement of
# what was shifted in. A lockup latch is transparent while its clock is low
# and is no cell of the chain's length.
"""


def fail(text):
    sys.exit(f"handoff_chains.py: {text}")


def read_traced(path):
    chains = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if fields[0] == "chain":
            if len(fields) != 6:
                fail(f"chain line without five fields: {line.strip()}")
            chains.append({"index": int(fields[1]), "scan_in": fields[2], "scan_out": fields[3],
                           "length": int(fields[4]), "polarity": fields[5], "cells": []})
        elif chains and len(fields) == 4:
            chains[-1]["cells"].append(tuple(fields))
        else:
            fail(f"line not understood: {line.strip()}")
    return chains


def tap_flops(path):
    """Instance names of the TAP's chain flops, by register name."""
    names = {}
    for line in open(path):
        match = re.match(r"\s*- (u_tap\.(\S+?))\$\S* (DFFASRHQNx\d+_ASAP7_75t_\w+) ", line)
        if match:
            register = match.group(2).replace("\\", "")
            names[register] = line.split()[1].replace("\\", "")
    missing = [register for register in TAP_ORDER if register not in names]
    if missing:
        fail(f"the DEF has no TAP flop for {', '.join(missing)}")
    return [names[register] for register in TAP_ORDER]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    chains = read_traced(args.chains)
    tap = tap_flops(args.def_file)

    out = ["# sre_top.chains : scan chains of the routed block sre_top",
           f"# Written by flow/handoff_chains.py from {args.chains}.",
           "#", *PROCEDURE.splitlines(), ""]
    for chain in chains:
        cells = []
        for kind, name, clock, edge in chain["cells"]:
            if kind == "tap":
                # The entry gate leads into the TAP's own short chain.
                cells.extend(("flop", flop, "tck", "rise") for flop in tap)
            else:
                cells.append((kind, name, clock, edge))
        flops = [cell for cell in cells if cell[0] == "flop"]
        if len(flops) != chain["length"]:
            fail(f"chain {chain['index']} lists {len(flops)} flops, its trace counts {chain['length']}")

        domains = []
        for kind, name, clock, edge in flops:
            if not domains or domains[-1] != f"{clock} {edge}":
                domains.append(f"{clock} {edge}")
        latches = [f"{name} ({clock} {edge})" for kind, name, clock, edge in cells if kind == "latch"]

        out.append(f"chain {chain['index']}")
        out.append(f"  scan_in    {chain['scan_in']}")
        out.append(f"  scan_out   {chain['scan_out']}")
        out.append(f"  length     {chain['length']}")
        out.append(f"  polarity   {chain['polarity']}")
        out.append(f"  domains    {', '.join(domains)}")
        out.append(f"  lockups    {', '.join(latches) if latches else 'none'}")
        out.append("  cells, from scan_in")
        position = 0
        for kind, name, clock, edge in cells:
            if kind == "flop":
                position += 1
                out.append(f"    {position:4d}  {name}  {clock} {edge}")
            else:
                out.append(f"          {name}  {clock} {edge}  lockup")
        out.append(f"end chain {chain['index']}")
        out.append("")

    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    lengths = [chain["length"] for chain in chains]
    print(f"handoff_chains: {len(chains)} chains of {min(lengths)} to {max(lengths)} cells, "
          f"{sum(1 for chain in chains for cell in chain['cells'] if cell[0] == 'latch')} lockup latches")


if __name__ == "__main__":
    main()
