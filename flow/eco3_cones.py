#!/usr/bin/env python3
# ==========================================================================
# eco3_cones.py : changed bridge cones and new flops, for the ECO stage
# ==========================================================================
"""Extract the input cones of named register pins from a synthesized netlist.

A register is named as in the RTL, with the pin whose cone is taken after a
colon (D when none is given, ENA for a clock gate). Registers under a --new
prefix are not in the start layout: they are written out whole, each pin
with its own cone, and their clock pins name the clock port, for the stage
to join to a leaf of that clock's tree. The cones end at register and macro
outputs, at ports and at tie cells, which become constants. The result is a
Tcl file of lists that flow/eco3.tcl reads.
"""

import argparse
import glob
import gzip
import os
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fake)")
TIE = re.compile(r"^TIE(HI|LO)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
CLOCK_PINS = ("CLK",)


def output_pins(lib_dir):
    """Output pins of every cell in the slow-corner Liberty files."""
    outputs = {}
    paths = sorted(glob.glob(os.path.join(lib_dir, "asap7sc7p5t_*_SS_*.lib*")))
    paths += sorted(glob.glob(os.path.join(lib_dir, "fake*.lib")))
    if not paths:
        sys.exit(f"eco3_cones: no Liberty files in {lib_dir}")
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
    if not re.search(r"^module\s+\w+\s*\(", text, re.M):
        sys.exit(f"eco3_cones: no module in {path}")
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


def find_register(instances, register):
    found = [name for name in instances
             if (name == register or name.startswith(register + "$")) and SEQUENTIAL.match(instances[name][0])]
    if len(found) != 1:
        sys.exit(f"eco3_cones: {len(found)} registers match {register}")
    return found[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--register", action="append", default=[], help="RTL register name, with :PIN")
    parser.add_argument("--new", action="append", default=[], help="prefix of registers to create")
    parser.add_argument("--keep", action="append", default=[], help="prefix of kept cells no cone may reach")
    parser.add_argument("--prefix", default="eco3_cone_")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs = output_pins(args.lib_dir)
    instances, ports = read_netlist(args.netlist)
    driver = {}
    for name, (master, pins) in instances.items():
        if master not in outputs:
            sys.exit(f"eco3_cones: {name} is a {master}, which no Liberty file describes")
        for pin, net in pins.items():
            if pin in outputs[master] and net:
                driver[net] = (name, pin)

    new_flops = sorted(name for name in instances
                       if any(name.startswith(prefix) for prefix in args.new)
                       and SEQUENTIAL.match(instances[name][0]))
    if args.new and not new_flops:
        sys.exit(f"eco3_cones: no register matches {' '.join(args.new)}")

    # Pins whose cones are copied
    heads = []
    targets = []
    for entry in args.register:
        register, _, pin = entry.partition(":")
        found = find_register(instances, register)
        pin = pin or "D"
        if pin not in instances[found][1]:
            sys.exit(f"eco3_cones: {found} has no pin {pin}")
        targets.append((found, pin, instances[found][1][pin]))
        heads.append(instances[found][1][pin])
    for name in new_flops:
        master, pins = instances[name]
        for pin, net in pins.items():
            if pin not in outputs[master] and pin not in CLOCK_PINS and net:
                heads.append(net)

    # Cones, shared logic once
    cells = {}
    leaves = {}
    queue = list(heads)
    while queue:
        net = queue.pop()
        if net in leaves or net in cells.values():
            continue
        if re.match(r"^\d+'[bh]", net):
            sys.exit(f"eco3_cones: a cone reads the constant {net}")
        if net not in driver:
            if net.lstrip("\\").strip() not in ports:
                sys.exit(f"eco3_cones: net {net} has no driver and is no input port")
            leaves[net] = ("port", net.lstrip("\\").strip())
            continue
        name, pin = driver[net]
        master = instances[name][0]
        if any(name.startswith(prefix) for prefix in args.keep):
            sys.exit(f"eco3_cones: a cone reaches the kept cell {name}")
        if TIE.match(master):
            leaves[net] = ("const", "1" if master.startswith("TIEHI") else "0")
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
            queue.append(input_net)

    # Names in the database
    copy_name = {name: f"{args.prefix}{index}" for index, name in enumerate(sorted(cells))}
    net_name = {}
    for index, name in enumerate(sorted(cells)):
        for pin, net in instances[name][1].items():
            if pin in outputs[instances[name][0]] and net:
                net_name[net] = f"{args.prefix}{index}_{pin}"
    for name in new_flops:
        master, pins = instances[name]
        for pin, net in pins.items():
            if pin in outputs[master] and net:
                net_name[net] = "eco3_" + re.sub(r"\W", "_", name.split("$")[0]) + "_" + pin

    def reference(net):
        if net in net_name:
            return ["new", net_name[net]]
        kind = leaves[net]
        if kind[0] == "port":
            return ["port", kind[1]]
        if kind[0] == "reg":
            return ["reg", kind[1], kind[2]]
        if kind[0] == "const":
            return ["const", kind[1]]
        sys.exit(f"eco3_cones: no reference for {net}")

    def tcl(words):
        return "{" + " ".join("{" + str(word) + "}" for word in words) + "}"

    with open(args.out, "w") as handle:
        handle.write(f"# Generated by flow/eco3_cones.py from {args.netlist}\n")
        handle.write("set eco3_flops {\n")
        for name in new_flops:
            master, pins = instances[name]
            connections = []
            for pin, net in sorted(pins.items()):
                if not net:
                    continue
                if pin in CLOCK_PINS:
                    if net.lstrip("\\").strip() not in ports:
                        sys.exit(f"eco3_cones: {name}/{pin} is not on a clock port")
                    connections.append(tcl([pin, "clock", net.lstrip("\\").strip()]))
                else:
                    connections.append(tcl([pin] + reference(net)))
            handle.write(f"  {{{{{name}}} {master} {{{' '.join(connections)}}}}}\n")
        handle.write("}\n")
        handle.write("set eco3_cells {\n")
        for name in sorted(cells):
            master, pins = instances[name]
            connections = [tcl([pin] + reference(net)) for pin, net in sorted(pins.items()) if net]
            handle.write(f"  {{{copy_name[name]} {master} {{{' '.join(connections)}}}}}\n")
        handle.write("}\n")
        handle.write("set eco3_targets {\n")
        for register, pin, net in targets:
            handle.write(f"  {tcl([register, pin] + reference(net))}\n")
        handle.write("}\n")
    registers = sorted({kind[1] for kind in leaves.values() if kind[0] == "reg"})
    constants = sum(1 for kind in leaves.values() if kind[0] == "const")
    print(f"eco3_cones: {len(targets)} register pins, {len(new_flops)} new flops, {len(cells)} cells, "
          f"{len(registers)} registers, {sum(1 for k in leaves.values() if k[0] == 'port')} ports and "
          f"{constants} constants read")


if __name__ == "__main__":
    main()
