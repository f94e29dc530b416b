#!/usr/bin/env python3
# ==========================================================================
# hold_classes.py : hold cells of a layout by padded endpoint
# ==========================================================================
"""Count the hold cells in a layout and class them by what they pad.

usage: hold_classes.py --stage NAME=FILE.def [--stage ...] --lef FILE.lef ...
                       [--out REPORT] [--limit CELLS]

Exits 1 with a MISS line when the last layout holds more hold cells than
the limit.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict

HOLD_CELL = re.compile(r"^hold\d+$")
SCAN_PIN = "SI"
LOCKUP = re.compile(r"^scan_lockup_")
SEQUENTIAL = re.compile(r"^(S?DF|DHL|DLL|ICG)")
CONE_LIMIT = 256
CLASSES = ("macro", "scan", "port", "other")


def unescape(name):
    return name.replace("\\", "")


def read_lef_outputs(paths):
    """Output pin names of every cell and block in the LEFs."""
    outputs = defaultdict(set)
    blocks = set()
    for path in paths:
        macro = pin = None
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            sys.exit(f"hold_classes: cannot read {path}: {error}")
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "CLASS" and macro and len(words) > 1 and words[1] == "BLOCK":
                blocks.add(macro)
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if not outputs:
        sys.exit("hold_classes: no output pins found in the LEFs")
    return outputs, blocks


def read_def(path):
    """Components with their masters, port directions and net connections."""
    components, ports, nets = {}, {}, {}
    section = None
    record = ""
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"hold_classes: cannot read {path}: {error}")
    with handle:
        for line in handle:
            head = line.split(None, 1)[0] if line.strip() else ""
            if head in ("COMPONENTS", "PINS", "NETS"):
                section = head
                record = ""
                continue
            if head == "END" and section and line.split()[1] == section:
                section = None
                continue
            if section is None:
                continue
            if head == "-":
                record = line
            elif record:
                record += line
            else:
                continue
            if section == "NETS":
                # Connections come before the first option or the end.
                cut = min((i for i in (record.find(" + "), record.find(";")) if i >= 0), default=-1)
                if cut < 0:
                    continue
                text = record[:cut]
                name = unescape(text.split()[1])
                nets[name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", text)]
                record = ""
            elif ";" in record:
                words = record.split()
                if section == "COMPONENTS":
                    components[unescape(words[1])] = words[2]
                else:
                    direction = re.search(r"\+ DIRECTION (\S+)", record)
                    ports[unescape(words[1])] = direction.group(1) if direction else ""
                record = ""
    if not components or not nets:
        sys.exit(f"hold_classes: {path} has no COMPONENTS or NETS")
    return components, ports, nets


def classify(components, ports, nets, outputs, blocks):
    """Class of each hold cell, and the endpoints that each class pads."""
    driven_by = {}
    loads = defaultdict(list)
    input_nets = defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                if ports.get(pin) == "INPUT":
                    driven_by[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
            elif pin in outputs.get(components.get(inst, ""), ()):
                driven_by[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
                input_nets[inst].append(net)

    def endpoint_class(inst, pin):
        if inst == "PIN":
            return "port"
        if components.get(inst) in blocks:
            return "macro"
        if pin == SCAN_PIN or LOCKUP.match(inst):
            return "scan"
        return "other"

    # Back through buffers and logic to the start points
    def from_port(cell):
        stack, seen = [cell], set()
        while stack and len(seen) < CONE_LIMIT:
            inst = stack.pop()
            if inst in seen:
                continue
            seen.add(inst)
            for net in input_nets.get(inst, []):
                driver = driven_by.get(net, ("", ""))[0]
                master = components.get(driver, "")
                if driver == "PIN":
                    return True
                if driver and master not in blocks and not SEQUENTIAL.match(master):
                    stack.append(driver)
        return False

    output_nets = defaultdict(list)
    for net, (inst, pin) in driven_by.items():
        output_nets[inst].append(net)

    # Forward through buffers and logic to the timing endpoints
    classes, endpoints = {}, defaultdict(set)
    for cell in components:
        if not HOLD_CELL.match(cell):
            continue
        ends, stack, seen = set(), [cell], set()
        while stack and len(ends) < CONE_LIMIT:
            inst = stack.pop()
            if inst in seen:
                continue
            seen.add(inst)
            for net in output_nets.get(inst, []):
                for load in loads.get(net, []):
                    master = components.get(load[0], "")
                    if load[0] == "PIN" or master in blocks or SEQUENTIAL.match(master):
                        ends.add(load)
                    else:
                        stack.append(load[0])
        kinds = {endpoint_class(*end) for end in ends}
        if from_port(cell):
            kinds.add("port")
        kind = next((name for name in CLASSES if name in kinds), "other")
        classes[cell] = kind
        for end in ends:
            if kind == "port" or endpoint_class(*end) == kind:
                endpoints[kind].add(end)
    return classes, endpoints


def main():
    parser = argparse.ArgumentParser(description="Hold cells of a layout by padded endpoint.")
    parser.add_argument("--stage", action="append", required=True, metavar="NAME=DEF",
                        help="stage DEFs in flow order; the last is classed")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out")
    parser.add_argument("--limit", type=int)
    args = parser.parse_args()

    stages = []
    for item in args.stage:
        name, _, path = item.partition("=")
        if not path:
            sys.exit(f"hold_classes: --stage {item} is not NAME=FILE")
        stages.append((name, path))
    outputs, blocks = read_lef_outputs(args.lef)

    # Stage that first holds each cell
    added = {}
    for name, path in stages:
        components, ports, nets = read_def(path)
        for cell in components:
            if HOLD_CELL.match(cell) and cell not in added:
                added[cell] = name
    classes, endpoints = classify(components, ports, nets, outputs, blocks)

    # Report
    names = [name for name, _ in stages]
    table = Counter((classes[cell], added[cell]) for cell in classes)
    masters = Counter(re.sub(r"_ASAP7_75t_\w+$", "", components[cell]) for cell in classes)
    width = max(8, *(len(name) for name in names))
    lines = [f"hold cells of {stages[-1][1]}, by padded endpoint and by the stage that added them", ""]
    lines.append(f"{'class':<8}" + "".join(f"{name:>{width + 1}}" for name in names)
                 + f"{'total':>8}{'endpoints':>11}{'per end':>9}")
    for kind in CLASSES:
        total = sum(table[kind, name] for name in names)
        ends = len(endpoints[kind])
        per_end = f"{total / ends:.2f}" if ends else "-"
        lines.append(f"{kind:<8}" + "".join(f"{table[kind, name]:>{width + 1}}" for name in names)
                     + f"{total:>8}{ends:>11}{per_end:>9}")
    grand = len(classes)
    lines.append(f"{'all':<8}" + "".join(f"{sum(table[k, name] for k in CLASSES):>{width + 1}}" for name in names)
                 + f"{grand:>8}{sum(len(v) for v in endpoints.values()):>11}")
    lines.append("")
    lines.append("masters: " + ", ".join(f"{master} {count}" for master, count in masters.most_common()))
    lines.append(f"hold_cells {grand}")
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)

    if args.limit is not None and grand > args.limit:
        print(f"MISS hold_cells: {grand} hold cells, at most {args.limit}")
        sys.exit(1)


if __name__ == "__main__":
    main()
