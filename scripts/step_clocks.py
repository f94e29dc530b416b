#!/usr/bin/env python3
# ==========================================================================
# step_clocks.py : clock edges as enables of one solver step
# ==========================================================================
"""Usage: step_clocks.py IN.json OUT.json

Reads a unit netlist written by ungate_clocks.py. Every flop then runs on
the solver's own step, and its clock input becomes an enable: the proof
drives each clock port high in exactly the steps that hold a rising edge of
that clock, so two edges of one clock may come in adjacent steps. A flop
with an asynchronous reset is cleared in the step in which its reset is
active, and its output shows the reset value in that same step. An
asynchronous load of a constant is taken as such a reset.
"""

import json
import sys

ONE = ("1", "00000000000000000000000000000001")


def binary(width):
    return format(width, "032b")


class Builder:
    def __init__(self, module):
        self.cells = module["cells"]
        self.next_bit = 2 + max(bit for cell in self.cells.values() for bits in cell["connections"].values()
                                for bit in bits if isinstance(bit, int))
        self.count = 0

    def bits(self, width):
        result = list(range(self.next_bit, self.next_bit + width))
        self.next_bit += width
        return result

    def add(self, kind, parameters, connections, directions):
        self.count += 1
        self.cells[f"$step_clocks${self.count}"] = {
            "hide_name": 1, "type": kind, "attributes": {}, "parameters": parameters,
            "port_directions": directions, "connections": connections,
        }

    def gate(self, kind, a, b=None):
        y = self.bits(1)
        if kind == "$not":
            self.add(kind, {"A_SIGNED": "0", "A_WIDTH": binary(1), "Y_WIDTH": binary(1)},
                     {"A": a, "Y": y}, {"A": "input", "Y": "output"})
        else:
            self.add(kind, {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": binary(1), "B_WIDTH": binary(1),
                            "Y_WIDTH": binary(1)},
                     {"A": a, "B": b, "Y": y}, {"A": "input", "B": "input", "Y": "output"})
        return y

    def mux(self, select, when_low, when_high, y=None):
        width = len(when_low)
        y = y if y is not None else self.bits(width)
        self.add("$mux", {"WIDTH": binary(width)},
                 {"A": when_low, "B": when_high, "S": select, "Y": y},
                 {"A": "input", "B": "input", "S": "input", "Y": "output"})
        return y

    def flop(self, d, q):
        self.add("$ff", {"WIDTH": binary(len(q))}, {"D": d, "Q": q}, {"D": "input", "Q": "output"})


def reset_value(cell, width):
    if cell["type"] == "$aldff":
        return cell["connections"]["AD"]
    value = cell["parameters"]["ARST_VALUE"]
    value = value.rjust(width, "0")[-width:]
    return [char if char in "01" else "x" for char in reversed(value)]


def move_init(module, old_bits, new_bits):
    # The start value belongs to the stored state, which now sits on new nets
    mapping = dict(zip(old_bits, new_bits))
    for name, net in list(module["netnames"].items()):
        init = net.get("attributes", {}).get("init")
        if init is None or not any(bit in mapping for bit in net["bits"]):
            continue
        if not all(bit in mapping for bit in net["bits"]):
            sys.exit(f"step_clocks.py: start value of {name} is split across flops")
        del net["attributes"]["init"]
        module["netnames"][f"{name}$stored"] = {
            "hide_name": 1, "bits": [mapping[bit] for bit in net["bits"]], "attributes": {"init": init},
        }


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        netlist = json.load(handle)
    if len(netlist["modules"]) != 1:
        sys.exit("step_clocks.py: expected the unit alone")
    module = next(iter(netlist["modules"].values()))
    builder = Builder(module)
    inputs = {bit for port in module["ports"].values() if port["direction"] == "input" for bit in port["bits"]}

    converted = 0
    for name in [name for name in list(builder.cells)]:
        cell = builder.cells[name]
        kind = cell["type"]
        if kind not in ("$dff", "$dffe", "$adff", "$aldff"):
            if "ff" in kind or "latch" in kind or "dlatch" in kind:
                sys.exit(f"step_clocks.py: cannot step {kind} {name}")
            continue
        pins = cell["connections"]
        if cell["parameters"]["CLK_POLARITY"] not in ONE:
            sys.exit(f"step_clocks.py: falling-edge flop {name}")
        if pins["CLK"][0] not in inputs:
            sys.exit(f"step_clocks.py: flop {name} is not clocked by a port")
        enable = pins["CLK"]
        if kind == "$dffe":
            if cell["parameters"]["EN_POLARITY"] not in ONE:
                sys.exit(f"step_clocks.py: low enable on {name}")
            enable = builder.gate("$and", enable, pins["EN"])
        q = pins["Q"]
        del builder.cells[name]
        if kind in ("$adff", "$aldff"):
            stored = builder.bits(len(q))
            move_init(module, q, stored)
            pin, polarity = ("ARST", "ARST_POLARITY") if kind == "$adff" else ("ALOAD", "ALOAD_POLARITY")
            clear = pins[pin]
            if cell["parameters"][polarity] not in ONE:
                clear = builder.gate("$not", clear)
            value = reset_value(cell, len(q))
            loaded = builder.mux(enable, stored, pins["D"])
            builder.flop(builder.mux(clear, loaded, value), stored)
            builder.mux(clear, stored, value, y=q)
        else:
            builder.flop(builder.mux(enable, q, pins["D"]), q)
        converted += 1

    with open(target, "w") as handle:
        json.dump(netlist, handle)
    print(f"step_clocks.py: {converted} flops on the solver step")


if __name__ == "__main__":
    main()
