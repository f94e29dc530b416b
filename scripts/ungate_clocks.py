#!/usr/bin/env python3
# ==========================================================================
# ungate_clocks.py : clock gates to flop enables in a Yosys netlist
# ==========================================================================
"""Usage: ungate_clocks.py IN.json OUT.json TOP_NAME [PROBE=REGEX...]

Reads a flat netlist written by Yosys after proc, in which the clock gate
cells are left as boxes. Every $dff clocked by a gate output is moved to
the gate's clock and given the gate's enable (ENA | SE), which is how the
low-transparent latch gate behaves at each rising edge. The top is renamed
to TOP_NAME and the box modules are dropped. The nets whose names match a
REGEX become the output probe_PROBE, for invariants, joined with the first
group of the REGEX as index 0 upwards where it has one. A REGEX of the form
~EXCLUDE cuts out every flop but those whose output names match EXCLUDE:
their outputs become the input probe_PROBE_q and their next values the
output probe_PROBE_d, so that a proof can hold one state for two netlists.
"""

import json
import re
import sys

GATE_CELL = "ICGx1_ASAP7_75t_L"


def flop_names(module, flop_bits):
    named = {}
    for net_name in sorted(module["netnames"]):
        if net_name.startswith("$"):
            continue
        for position, bit in enumerate(module["netnames"][net_name]["bits"]):
            if bit in flop_bits and bit not in named:
                named[bit] = (net_name, position)
    if len(named) != len(flop_bits):
        sys.exit("ungate_clocks.py: a flop output has no name")
    return named


def cut_flops(module, exclude, probe):
    cells = module["cells"]
    next_bit = 2 + max(bit for cell in cells.values() for bits in cell["connections"].values()
                       for bit in bits if isinstance(bit, int))
    flops = {name: cell for name, cell in cells.items() if cell["type"] in ("$dff", "$dffe")}
    others = {cell["type"] for cell in cells.values()
              if ("ff" in cell["type"] or "latch" in cell["type"]) and cell["type"] not in ("$dff", "$dffe")}
    if others:
        sys.exit(f"ungate_clocks.py: cannot cut {sorted(others)}")
    named = flop_names(module, {bit for cell in flops.values() for bit in cell["connections"]["Q"]})
    aliases = {}
    for net_name, net in module["netnames"].items():
        if not net_name.startswith("$"):
            for bit in net["bits"]:
                aliases.setdefault(bit, []).append(net_name)
    next_value = {}
    for name, cell in flops.items():
        q_bits = cell["connections"]["Q"]
        # A flop is kept when any name of its output matches, because a port
        # of the unit above may give it a name that sorts first
        keep = [any(re.fullmatch(exclude, alias) for alias in aliases[bit]) for bit in q_bits]
        if any(keep):
            if not all(keep):
                sys.exit(f"ungate_clocks.py: flop {name} is only partly excluded")
            continue
        d_bits = cell["connections"]["D"]
        if cell["type"] == "$dffe":
            width = len(q_bits)
            y_bits = list(range(next_bit, next_bit + width))
            next_bit += width
            cells[f"{name}.next"] = {
                "hide_name": 1, "type": "$mux", "attributes": {},
                "parameters": {"WIDTH": format(width, "032b")},
                "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
                "connections": {"A": q_bits, "B": d_bits, "S": cell["connections"]["EN"], "Y": y_bits},
            }
            d_bits = y_bits
        for q_bit, d_bit in zip(q_bits, d_bits):
            next_value[q_bit] = d_bit
        del cells[name]
    order = sorted(next_value, key=lambda bit: named[bit])
    module["ports"][f"probe_{probe}_q"] = {"direction": "input", "bits": order}
    module["ports"][f"probe_{probe}_d"] = {"direction": "output", "bits": [next_value[bit] for bit in order]}


def main():
    source, target, top_name = sys.argv[1:4]
    probes = [argument.split("=", 1) for argument in sys.argv[4:]]
    with open(source) as handle:
        netlist = json.load(handle)

    tops = [name for name, module in netlist["modules"].items()
            if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit(f"ungate_clocks.py: expected one top, found {tops}")
    module = netlist["modules"][tops[0]]
    cells = module["cells"]

    # Fresh net numbers
    next_bit = 2 + max(bit for cell in cells.values() for bits in cell["connections"].values()
                       for bit in bits if isinstance(bit, int))

    # Gates: output net to (clock, enable)
    gated = {}
    for name in [name for name, cell in cells.items() if cell["type"] == GATE_CELL]:
        pins = cells.pop(name)["connections"]
        enable = next_bit
        next_bit += 1
        cells[f"{name}.enable_or"] = {
            "hide_name": 1, "type": "$or",
            "parameters": {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": "1", "B_WIDTH": "1", "Y_WIDTH": "1"},
            "attributes": {},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": pins["ENA"], "B": pins["SE"], "Y": [enable]},
        }
        gated[pins["GCLK"][0]] = (pins["CLK"], enable)

    for clock, _ in gated.values():
        if clock[0] in gated:
            sys.exit("ungate_clocks.py: a gate is clocked by another gate")

    # Flops on gated clocks
    moved = 0
    for cell in cells.values():
        clock = cell["connections"].get("CLK")
        if clock is None or clock[0] not in gated:
            continue
        if cell["type"] != "$dff":
            sys.exit(f"ungate_clocks.py: {cell['type']} on a gated clock")
        if cell["parameters"]["CLK_POLARITY"] not in ("1", "00000000000000000000000000000001"):
            sys.exit("ungate_clocks.py: falling-edge flop on a gated clock")
        source_clock, enable = gated[clock[0]]
        cell["type"] = "$dffe"
        cell["parameters"]["EN_POLARITY"] = "1"
        cell["connections"]["CLK"] = source_clock
        cell["connections"]["EN"] = [enable]
        cell["port_directions"] = {"CLK": "input", "EN": "input", "D": "input", "Q": "output"}
        moved += 1

    # Probes
    for probe, pattern in probes:
        if pattern.startswith("~"):
            cut_flops(module, pattern[1:], probe)
            continue
        found = []
        for net_name, net in module["netnames"].items():
            match = re.fullmatch(pattern, net_name)
            if match:
                found.append((int(match.group(1)) if match.groups() else 0, net["bits"]))
        if not found:
            sys.exit(f"ungate_clocks.py: no net matches {pattern}")
        bits = [bit for _, net_bits in sorted(found) for bit in net_bits]
        module["ports"][f"probe_{probe}"] = {"direction": "output", "bits": bits}

    # Top alone, renamed
    module.get("attributes", {}).pop("top", None)
    netlist["modules"] = {top_name: module}
    with open(target, "w") as handle:
        json.dump(netlist, handle)
    print(f"ungate_clocks.py: {len(gated)} gates, {moved} flops moved to enables")


if __name__ == "__main__":
    main()
