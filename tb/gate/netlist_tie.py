#!/usr/bin/env python3
# =============================================================================
# netlist_tie.py : copy of a netlist with instance pins tied
# =============================================================================

import argparse
import re
import sys


def read_ties(path):
    ties = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split('#', 1)[0].split()
            if not words:
                continue
            if len(words) != 3 or words[2] not in ('0', '1'):
                sys.exit(f"{path}:{number}: expected INSTANCE PIN 0|1")
            ties.append(tuple(words))
    if not ties:
        sys.exit(f"{path}: no ties")
    return ties


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--ties', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    for instance, pin, value in read_ties(args.ties):

        # Escaped instance names end at the first blank
        header = re.compile(r'^\s*\w+\s+\\?' + re.escape(instance) + r'\s+\(', re.MULTILINE)
        found = header.search(text)
        if not found:
            sys.exit(f"netlist_tie: instance {instance} not found in {args.netlist}")
        end = text.index(';', found.end())
        statement = text[found.start():end]

        connection = re.compile(r'\.' + re.escape(pin) + r'\s*\([^()]*\)')
        if len(connection.findall(statement)) != 1:
            sys.exit(f"netlist_tie: pin {pin} of {instance} not found")
        statement = connection.sub(f".{pin}(1'b{value})", statement)
        text = text[:found.start()] + statement + text[end:]
        print(f"netlist_tie: {instance}/{pin} tied to {value}")

    with open(args.out, 'w') as handle:
        handle.write(text)


if __name__ == '__main__':
    main()
