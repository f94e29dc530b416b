#!/usr/bin/env python3
# ==========================================================================
# eco2_cones.py : fan-in cones of the revision reads, for the ECO stage
# ==========================================================================
"""Extract the data-input cones of named registers from a synthesized netlist.

The cones end at register and macro outputs, at ports and at the kept
revision ties. The result is a Tcl file of lists that flow/eco2.tcl reads:
the copied cells with their pin connections, the ties and the targets.
"""

import argparse
import glob
import gzip
import os
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fake)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def output_pins(lib_dir):
    """Output pins of every cell in the slow-corner Liberty files."""
    outputs = {}
    paths = sorted(glob.glob(os.path.join(lib_dir, "asap7sc7p5t_*_SS_*.lib*")))
    paths += sorted(glob.glob(os.path.join(lib_dir, "fake*.lib")))
    if not paths:
        sys.exit(f"eco2_cones: no Liberty files in {lib_dir}")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    outputs.setdefault(cell, set())
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and cell and pin and match.group(1) == "output":
                    outputs[cell].add(pin)
    return outputs


def read_netlist(path):
    text = open(path).read()
    module = re.search(r"^module\s+\w+\s*\((.*?)\);", text, re.M | re.S)
    if not module:
        sys.exit(f"eco2_cones: no module in {path}")
    ports = set()
    for match in re.finditer(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", text, re.M):
        high, low, name = match.groups()
        if high is None:
            ports.add(name)
        else:
            for bit in range(int(low), int(high) + 1):
                ports.add(f"{name}[{bit}]")
    instances = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        instances[name.lstrip("\\").strip()] = (master, dict(CONNECTION.findall(body)))
    return instances, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--ties", required=True, help="instance prefix of the kept revision ties")
    parser.add_argument("--register", action="append", required=True, help="RTL register name")
    parser.add_argument("--prefix", default="eco2_cone_")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs = output_pins(args.lib_dir)
    instances, ports = read_netlist(args.netlist)
    driver = {}
    for name, (master, pins) in instances.items():
        if master not in outputs:
            sys.exit(f"eco2_cones: {name} is a {master}, which no Liberty file describes")
        for pin, net in pins.items():
            if pin in outputs[master] and net:
                driver[net] = (name, pin)

    # Cones, shared logic once
    cells = {}
    targets = []
    ties = {}
    leaves = {}
    for register in args.register:
        found = [name for name in instances
                 if name.startswith(register + "$") and SEQUENTIAL.match(instances[name][0])]
        if len(found) != 1:
            sys.exit(f"eco2_cones: {len(found)} registers match {register}")
        master, pins = instances[found[0]]
        targets.append((found[0], pins["D"]))
        queue = [pins["D"]]
        while queue:
            net = queue.pop()
            if net in leaves or net in cells.values():
                continue
            if net not in driver:
                if net.lstrip("\\").strip() not in ports:
                    sys.exit(f"eco2_cones: net {net} has no driver and is no input port")
                leaves[net] = ("port", net.lstrip("\\").strip())
                continue
            name, pin = driver[net]
            master = instances[name][0]
            if name.startswith(args.ties):
                ties[name] = (master, pin, net)
                leaves[net] = ("tie", name, pin)
                continue
            if SEQUENTIAL.match(master):
                leaves[net] = ("reg", name, pin)
                continue
            if name in cells:
                continue
            cells[name] = net
            for input_pin, input_net in instances[name][1].items():
                if input_pin in outputs[master]:
                    continue
                if re.match(r"^\d+'[bh]", input_net):
                    sys.exit(f"eco2_cones: {name}/{input_pin} is tied to a constant ({input_net})")
                queue.append(input_net)

    # Names in the database
    copy_name = {name: f"{args.prefix}{index}" for index, name in enumerate(sorted(cells))}
    net_name = {}
    for index, name in enumerate(sorted(cells)):
        for pin, net in instances[name][1].items():
            if pin in outputs[instances[name][0]] and net:
                net_name[net] = f"{args.prefix}{index}_{pin}"
    for name, (master, pin, net) in ties.items():
        net_name[net] = "eco2_revision_" + re.sub(r"\W", "_", name.split(".")[-1])

    def reference(net):
        if net in net_name:
            return ["new", net_name[net]]
        kind = leaves[net]
        if kind[0] == "port":
            return ["port", kind[1]]
        if kind[0] == "reg":
            return ["reg", kind[1], kind[2]]
        sys.exit(f"eco2_cones: no reference for {net}")

    def tcl(words):
        return "{" + " ".join("{" + str(word) + "}" for word in words) + "}"

    with open(args.out, "w") as handle:
        handle.write(f"# Generated by flow/eco2_cones.py from {args.netlist}\n")
        handle.write("set eco2_ties {\n")
        for name, (master, pin, net) in sorted(ties.items()):
            handle.write(f"  {tcl([name, master, pin, net_name[net]])}\n")
        handle.write("}\n")
        handle.write("set eco2_cells {\n")
        for name in sorted(cells):
            master, pins = instances[name]
            connections = []
            for pin, net in sorted(pins.items()):
                if not net:
                    continue
                connections.append(tcl([pin] + reference(net)))
            handle.write(f"  {{{copy_name[name]} {master} {{{' '.join(connections)}}}}}\n")
        handle.write("}\n")
        handle.write("set eco2_targets {\n")
        for register, net in targets:
            handle.write(f"  {tcl([register, 'D'] + reference(net))}\n")
        handle.write("}\n")
    registers = sorted({kind[1] for kind in leaves.values() if kind[0] == "reg"})
    print(f"eco2_cones: {len(targets)} registers, {len(cells)} cells, {len(ties)} ties, "
          f"{len(registers)} registers and {sum(1 for k in leaves.values() if k[0] == 'port')} ports read")


if __name__ == "__main__":
    main()
