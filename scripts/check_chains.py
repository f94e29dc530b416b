#!/usr/bin/env python3
# ==========================================================================
# check_chains.py : hand-off chain definitions against the netlist
# ==========================================================================
"""Follow every chain of the definitions through the hand-off netlist.

usage: check_chains.py --chains SRE_TOP.chains --netlist SRE_TOP.v

Each cell's scan output must reach the next cell's scan input, and the
last one the chain's scan_out port, through buffers and inverters only.
The TAP's own flops shift through their multiplexers, so only the entry
into the first and the exit from the last are followed. Prints one MISS
line for each fault and exits 1 if there is any.
"""

import argparse
import re
import sys
from collections import defaultdict

REPEATER = re.compile(r"^(BUF|HB|INV)")
INVERTER = re.compile(r"^INV")
SCAN_INPUT = {"SDF": "SI", "DLL": "D"}
SCAN_OUT = re.compile(r"^scan_out\[\d+\]$")
OUTPUT_PINS = {"Y", "QN", "Q"}
TAP_ENTRY = "scan_tap_entry"


def unescape(name):
    return name.replace("\\", "").strip()


def read_netlist(path):
    """Master of each instance, and pin connections both ways."""
    text = open(path).read()
    start = text.find("module sre_top")
    body = text[start:text.find("endmodule", start)]
    masters = {}
    pin_net = {}
    loads = defaultdict(list)
    for master, instance, pins in re.findall(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", body, re.M | re.S):
        if master in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        instance = unescape(instance)
        masters[instance] = master
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", pins):
            net = unescape(net)
            pin_net[(instance, pin)] = net
            if pin not in OUTPUT_PINS:
                loads[net].append((instance, pin))
    for port, net in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M):
        loads[unescape(net)].append(("PORT", unescape(port)))
    return masters, pin_net, loads


def read_chains(path):
    chains = []
    for line in open(path):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "chain":
            chains.append({"index": int(fields[1]), "cells": []})
        elif fields[0] in ("scan_in", "scan_out") and chains:
            chains[-1][fields[0]] = fields[1]
        elif chains and fields[0].isdigit():
            chains[-1]["cells"].append(fields[1])
        elif chains and len(fields) == 4 and fields[3] == "lockup":
            chains[-1]["cells"].append(fields[0])
    return chains


def scan_loads(net, masters, pin_net, loads):
    """Scan inputs and scan_out ports behind a net, through repeaters."""
    found = []
    stack = [net]
    seen = {net}
    while stack:
        current = stack.pop()
        if SCAN_OUT.match(current):
            found.append(("PORT", current))
        for instance, pin in loads.get(current, []):
            if instance == "PORT":
                if SCAN_OUT.match(pin):
                    found.append(("PORT", pin))
                continue
            master = masters[instance]
            if instance == TAP_ENTRY and pin in ("A1", "A2"):
                found.append((instance, pin))
            elif any(master.startswith(prefix) and pin == scan_pin for prefix, scan_pin in SCAN_INPUT.items()):
                found.append((instance, pin))
            elif REPEATER.match(master) and pin == "A":
                following = pin_net.get((instance, "Y"))
                if following and following not in seen:
                    seen.add(following)
                    stack.append(following)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    args = parser.parse_args()

    masters, pin_net, loads = read_netlist(args.netlist)
    chains = read_chains(args.chains)
    misses = []
    followed = 0

    for chain in chains:
        index = chain["index"]
        targets = chain["cells"] + [chain.get("scan_out")]
        net = chain.get("scan_in")
        position = 0
        while position < len(targets):
            expected = targets[position]
            found = scan_loads(net, masters, pin_net, loads)
            names = [item[1] if item[0] == "PORT" else item[0] for item in found]
            if expected == chain.get("scan_out"):
                if names != [expected]:
                    misses.append(f"MISS chains: chain {index} does not reach {expected}, found {names[:3]}")
                break
            if expected.startswith("u_tap.state_q[0]"):
                # Entry gate into the TAP's flops, which shift through their own multiplexers
                if TAP_ENTRY not in names or pin_net.get((expected, "D")) != pin_net.get((TAP_ENTRY, "Y")):
                    misses.append(f"MISS chains: chain {index} does not enter the TAP at {expected}")
                    break
                position += 8
                exit_flop = targets[position]
                if not exit_flop.startswith("u_tap.request_q"):
                    misses.append(f"MISS chains: chain {index} leaves the TAP at {exit_flop}")
                    break
                net = pin_net.get((exit_flop, "QN"))
                position += 1
                followed += 9
                continue
            if names != [expected]:
                misses.append(f"MISS chains: chain {index} cell {position + 1}: {expected} expected, "
                              f"the netlist gives {names[:3]}")
                break
            master = masters[expected]
            net = pin_net.get((expected, "Q" if master.startswith("DLL") else "QN"))
            position += 1
            followed += 1

    for line in misses:
        print(line)
    print(f"check_chains: {len(chains)} chains, {followed} cells followed in the netlist; {len(misses)} misses")
    sys.exit(1 if misses or not chains else 0)


if __name__ == "__main__":
    main()
