#!/usr/bin/env python3
# ==========================================================================
# scan_defects.py : copies of the chain definitions and netlist with faults
# ==========================================================================

import argparse
import pathlib
import re
import sys

SCAN_INPUT = re.compile(r"\.SI\(\s*(\\\S+\s|[^()\s]+)\s*\)")
OUTPUT = re.compile(r"\.QN\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def chain_lines(lines):
    """Line numbers of the cells of each chain."""
    chains = {}
    current = None
    for number, line in enumerate(lines):
        words = line.split()
        if words and words[0] == "chain":
            current = chains.setdefault(int(words[1]), [])
        elif words and words[0] in ("flop", "latch", "tap") and current is not None:
            current.append(number)
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--defects", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--netlist-out", required=True)
    args = parser.parse_args()

    lines = pathlib.Path(args.chains).read_text().splitlines()
    netlist = pathlib.Path(args.netlist).read_text()
    chains = chain_lines(lines)

    def cell(chain, position):
        if chain not in chains or not 0 <= position < len(chains[chain]):
            raise SystemExit(f"scan_defects: chain {chain} has no cell {position}")
        words = lines[chains[chain][position]].split()
        if words[0] != "flop":
            raise SystemExit(f"scan_defects: cell {position} of chain {chain} is a {words[0]}, not a flop")
        return words[1]

    def instance(name):
        escaped = re.escape("\\" + name + " ") if not re.fullmatch(r"\w+", name) else re.escape(name) + r"\s"
        pattern = re.compile(r"^\s*\w+\s+" + escaped + r"\s*\((.*?)\);", re.M | re.S)
        match = pattern.search(netlist)
        if match is None:
            raise SystemExit(f"scan_defects: {name} is not in {args.netlist}")
        return match

    for number, line in enumerate(pathlib.Path(args.defects).read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "swap" and len(words) == 4:
            chain, first, second = (int(word) for word in words[1:])
            cell(chain, first), cell(chain, second)
            a, b = chains[chain][first], chains[chain][second]
            lines[a], lines[b] = lines[b], lines[a]
            print(f"scan_defects: chain {chain}, cells {first} and {second} swapped in the definitions")
        elif words[0] == "bypass" and len(words) == 3:
            chain, position = int(words[1]), int(words[2])
            target, source = cell(chain, position), cell(chain, position - 2)
            driver = OUTPUT.search(instance(source).group(1))
            match = instance(target)
            pins = match.group(1)
            if driver is None or SCAN_INPUT.search(pins) is None:
                raise SystemExit(f"scan_defects: {source} has no QN or {target} no SI")
            rewired = SCAN_INPUT.sub(lambda _: f".SI({driver.group(1)})", pins, count=1)
            netlist = netlist[:match.start(1)] + rewired + netlist[match.end(1):]
            print(f"scan_defects: chain {chain}, {target} takes SI from {source}")
        else:
            raise SystemExit(f"scan_defects: {args.defects}:{number}: cannot read '{line.strip()}'")

    pathlib.Path(args.chains_out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.chains_out).write_text("\n".join(lines) + "\n")
    pathlib.Path(args.netlist_out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.netlist_out).write_text(netlist)
    return 0


if __name__ == "__main__":
    sys.exit(main())
