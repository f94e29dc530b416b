#!/usr/bin/env python3
# ==========================================================================
# compare_chains.py : chain definitions against an earlier release
# ==========================================================================
"""Compare two hand-off chain definition files chain by chain.

usage: compare_chains.py --chains SRE_TOP.chains --reference OLD.chains
                         [--label 'release 1.0']

Comment lines are left out, since they name the files that each was
written from. Prints one MISS line for each chain that differs, with its
first differing line, and exits 1 if there is any.
"""

import argparse
import sys


def read_chains(path):
    """Lines of each chain by index, and the count of flops."""
    chains, current, flops = {}, None, 0
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"compare_chains: cannot read {path}: {error}")
    for line in lines:
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split()
        if fields[0] == "chain" and len(fields) == 2 and current is None:
            current = fields[1]
            if current in chains:
                sys.exit(f"compare_chains: {path} defines chain {current} twice")
            chains[current] = []
        elif fields[:2] == ["end", "chain"] and current is not None:
            if fields[2:] != [current]:
                sys.exit(f"compare_chains: {path} ends chain {current} with '{text}'")
            current = None
        elif current is not None:
            chains[current].append(" ".join(fields))
            flops += fields[0].isdigit()
        else:
            sys.exit(f"compare_chains: line outside any chain in {path}: {text}")
    if current is not None:
        sys.exit(f"compare_chains: chain {current} of {path} has no end")
    if not chains:
        sys.exit(f"compare_chains: {path} defines no chain")
    return chains, flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--label", default="the reference")
    args = parser.parse_args()

    chains, flops = read_chains(args.chains)
    reference, _ = read_chains(args.reference)

    misses = []
    for index in sorted(set(chains) | set(reference), key=int):
        if index not in chains:
            misses.append(f"chain {index} of {args.label} is missing")
            continue
        if index not in reference:
            misses.append(f"chain {index} is not in {args.label}")
            continue
        new, old = chains[index], reference[index]
        for line, (now, before) in enumerate(zip(new, old), start=1):
            if now != before:
                misses.append(f"chain {index} line {line} reads '{now}', {args.label} '{before}'")
                break
        else:
            if len(new) != len(old):
                misses.append(f"chain {index} has {len(new)} lines, {args.label} {len(old)}")

    for text in misses:
        print(f"MISS chains: {text}")
    if misses:
        print(f"compare_chains: {len(misses)} of {len(reference)} chains differ from {args.label}")
        return 1
    print(f"compare_chains: {len(chains)} chains, {flops} flops")
    print(f"chain definitions unchanged from {args.label}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
