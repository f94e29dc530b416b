#!/usr/bin/env python3
# ==========================================================================
# handoff_tap.py : TAP instruction list of the routed block
# ==========================================================================
"""Write the TAP instruction list, with the IDCODE that the layout reads.

The instruction codes and IDCODE's low 28 bits come from the RTL. The
version field comes from the routed netlist: each revision bit's net is
driven by a TIEHI or a TIELO, which gives its value. With --check, the
list's IDCODE must equal the value given.
"""

import argparse
import re
import sys

INSTRUCTIONS = [("InstIdcode", "IDCODE", 32), ("InstMbistCtrl", "MBIST_CTRL", 1),
                ("InstMbistStatus", "MBIST_STATUS", 16)]


def localparam(text, name):
    match = re.search(rf"localparam\s+logic\s+\[(\d+):0\]\s+{name}\s*=\s*(\d+)'([bh])([0-9a-fA-F_]+)\s*;", text)
    if not match:
        sys.exit(f"handoff_tap: no localparam {name} in the RTL")
    width, base, digits = int(match.group(1)) + 1, match.group(3), match.group(4).replace("_", "")
    return width, int(digits, 2 if base == "b" else 16)


def revision_bits(netlist, prefix, bits):
    text = open(netlist).read()
    value = 0
    drivers = []
    for bit in range(bits):
        net = f"{prefix}{bit}"
        found = re.findall(rf"^\s*(TIE(?:HI|LO)x1_ASAP7_75t_\w+)\s+(\S+)\s*\(\s*\.[HL]\(\s*{net}\s*\)\s*\)\s*;",
                           text, re.M)
        if len(found) != 1:
            sys.exit(f"handoff_tap: {len(found)} ties drive {net} in {netlist}")
        master, instance = found[0]
        if master.startswith("TIEHI"):
            value |= 1 << bit
        drivers.append((bit, instance.lstrip("\\"), master))
    return value, drivers


def revision_ties(netlist, prefix, bits):
    """Revision bits from the tie cells named PREFIX0 on, each of which
    must drive a net that some other cell reads."""
    text = open(netlist).read()
    value = 0
    drivers = []
    for bit in range(bits):
        instance = re.escape(f"{prefix}{bit}")
        found = re.findall(rf"^\s*(TIE(?:HI|LO)x1_ASAP7_75t_\w+)\s+\\?{instance}\s+\(\s*(?:\.[HL]\(\s*(\S+?)\s*\))?\s*\)\s*;",
                           text, re.M)
        if len(found) != 1:
            sys.exit(f"handoff_tap: {len(found)} tie cells named {prefix}{bit} in {netlist}")
        master, net = found[0]
        readers = re.findall(rf"\.\w+\(\s*{re.escape(net)}\s*\)", text) if net else []
        if len(readers) < 2:
            sys.exit(f"handoff_tap: the tie {prefix}{bit} drives {net or 'no net'}, which nothing reads")
        if master.startswith("TIEHI"):
            value |= 1 << bit
        drivers.append((bit, f"{prefix}{bit}", master))
    return value, drivers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="the TAP's RTL")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--revision-net", default="eco2_revision_u_bit_")
    parser.add_argument("--revision-tie", help="tie cells of the revision field, for a netlist built "
                        "from RTL whose revision nets have no names of their own")
    parser.add_argument("--out")
    parser.add_argument("--check", help="IDCODE expected, as hexadecimal")
    args = parser.parse_args()

    rtl = open(args.rtl).read()
    ir_width, capture = localparam(rtl, "IrCapture")
    low_width, low = localparam(rtl, "IdcodeLow")
    if args.revision_tie:
        revision, drivers = revision_ties(args.netlist, args.revision_tie, 32 - low_width)
    else:
        revision, drivers = revision_bits(args.netlist, args.revision_net, 32 - low_width)
    idcode = (revision << low_width) | low

    if args.out:
        lines = [f"# sre_top.tap : TAP instruction list of the routed block sre_top",
                 f"# Written by flow/handoff_tap.py from {args.netlist} and {args.rtl}.",
                 "#",
                 "# Instruction and data registers shift least significant bit first.",
                 "# Codes not listed select the 1-bit bypass register.",
                 "",
                 f"instruction_register  {ir_width} bits, Capture-IR {ir_width}'b{capture:0{ir_width}b}",
                 ""]
        for param, name, length in INSTRUCTIONS:
            width, code = localparam(rtl, param)
            capture_dr = f"32'h{idcode >> 16:04X}_{idcode & 0xFFFF:04X}" if name == "IDCODE" else "-"
            lines.append(f"{name:<14} {width}'b{code:0{width}b}  {length:>2} bits  {capture_dr}")
        lines.append(f"{'BYPASS':<14} 4'b1111   1 bits  -")
        lines.append("")
        lines.append(f"revision {revision}, from the ties of the routed netlist:")
        for bit, instance, master in drivers:
            lines.append(f"  bit {bit}  {instance}  {master}")
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(f"handoff_tap: {args.out} written, IDCODE 32'h{idcode >> 16:04X}_{idcode & 0xFFFF:04X}, "
              f"revision {revision}")

    if args.check is not None:
        expected = int(args.check.replace("_", ""), 16)
        if idcode != expected:
            print(f"MISS tap: IDCODE 32'h{idcode:08X} from the layout, expected 32'h{expected:08X}")
            sys.exit(1)
        print(f"handoff_tap: IDCODE 32'h{idcode:08X} as expected")


if __name__ == "__main__":
    main()
