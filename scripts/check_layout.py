#!/usr/bin/env python3
# ==========================================================================
# check_layout.py : routed layout against the scan and cell targets
# ==========================================================================
"""Hold a routed DEF to the targets that sign-off does not measure.

usage: check_layout.py --def FINAL.def [--chains 16] [--balance 0.02]
                       [--slvt 0.28] [--scan-wire 0.04]

The chains are traced in the DEF's own connectivity, from each scan_in
port through buffers to the scan inputs, lockup latches and the TAP chain,
up to a scan_out port. Exits 1 with a line for each miss; a file that
cannot be read, or a chain that cannot be traced, is a miss too.
"""

import argparse
import re
import sys
from collections import defaultdict

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SCAN_FLOP = re.compile(r"^SDF([HL])x\d+_ASAP7_75t_")
PLAIN_FLOP = re.compile(r"^DFF[HL]QNx\d+_ASAP7_75t_")
FLOP = re.compile(r"^(ASYNC_)?S?DF")
SPARE = re.compile(r"^spare_\d+_")
TAP_FLOP = re.compile(r"^DFFASRHQNx\d+_ASAP7_75t_")
LATCH = re.compile(r"^DLLx\d+_ASAP7_75t_")
REPEATER = re.compile(r"^(BUF|HB|INV)")
INVERTER = re.compile(r"^INV")
CLOCK_GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^fake")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
DOMAINS = ("clk", "hclk", "tck")
TAP_CELLS = 9
TAP_CHAIN_FLOPS = re.compile(r"u_tap\.(state_q|ir_q|request_q)")
RESET_SYNCHRONIZERS = [r"u_(core|fabric|tap)_reset\.stage_[12]"]


class Misses:
    def __init__(self):
        self.lines = []

    def add(self, rule, text):
        self.lines.append(f"MISS {rule}: {text}")


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Components, pins, net connections and routed length of each net."""
    design = {"components": {}, "pins": {}, "nets": {}, "length": {}, "m7_wires": [], "blockages": []}
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"check_layout: cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        sys.exit(f"check_layout: {path} has no UNITS or DIEAREA")
    design["units"] = int(units.group(1))
    design["die"] = [int(value) for value in die.groups()]
    sections = {}
    for name in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
        if not match:
            sys.exit(f"check_layout: {path} has no {name} section")
        sections[name] = match.group(1)

    for record in sections["COMPONENTS"].split(";"):
        match = re.search(r"- (\S+) (\S+)", record)
        if match:
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", record)
            design["components"][unescape(match.group(1))] = (match.group(2), placed is not None)
            if placed:
                design.setdefault("places", {})[unescape(match.group(1))] = (int(placed.group(1)), int(placed.group(2)))
    for record in sections["PINS"].split(";"):
        match = re.search(r"- (\S+) \+ NET (\S+)", record)
        if match:
            direction = re.search(r"\+ DIRECTION (\S+)", record)
            design["pins"][unescape(match.group(1))] = (unescape(match.group(2)), direction.group(1) if direction else "")
    for record in sections["BLOCKAGES"].split(";"):
        match = re.search(r"- LAYER (\S+).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", record, re.S)
        if match:
            design["blockages"].append((match.group(1), *[int(value) for value in match.groups()[1:]]))

    for record in sections["NETS"].split(";\n"):
        match = re.search(r"- (\S+)", record)
        if not match:
            continue
        net = unescape(match.group(1))
        head = record.split("+", 1)[0]
        design["nets"][net] = [(unescape(comp), pin) for comp, pin in re.findall(r"\( (\S+) (\S+) \)", head)
                               if not re.fullmatch(r"-?\d+|\*", comp)]
        length = 0
        for layer, body in re.findall(r"(?:ROUTED|NEW) (M\d)( [^\n]*)", record):
            points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", body)
            previous = None
            for x, y in points:
                if previous is not None:
                    x = previous[0] if x == "*" else int(x)
                    y = previous[1] if y == "*" else int(y)
                    length += abs(x - previous[0]) + abs(y - previous[1])
                    if layer == "M7":
                        design["m7_wires"].append((net, min(x, previous[0]), max(x, previous[0])))
                else:
                    x, y = int(x), int(y)
                previous = (x, y)
        design["length"][net] = length / design["units"]
    return design


class Netlist:
    def __init__(self, design):
        self.design = design
        self.components = design["components"]
        self.pin_net = {}
        self.loads = defaultdict(list)
        self.driver = {}
        for net, connections in design["nets"].items():
            for comp, pin in connections:
                if comp == "PIN":
                    continue
                self.pin_net[(comp, pin)] = net
                if pin in OUTPUTS or MACRO.match(self.master(comp)):
                    if pin in OUTPUTS:
                        self.driver[net] = (comp, pin)
                else:
                    self.loads[net].append((comp, pin))
        self.port_net = {name: net for name, (net, direction) in design["pins"].items()}

    def master(self, comp):
        return self.components.get(comp, ("", False))[0]

    def clock_domain(self, comp, pin="CLK"):
        """Clock port and edge that reach a clock pin through the tree."""
        net = self.pin_net.get((comp, pin))
        edge = "rise"
        for _ in range(64):
            if net is None:
                return None
            ports = [name for name, (port_net, direction) in self.design["pins"].items()
                     if port_net == net and direction == "INPUT"]
            if ports:
                return ports[0], edge
            driver = self.driver.get(net)
            if driver is None:
                return None
            master = self.master(driver[0])
            if CLOCK_GATE.match(master):
                net = self.pin_net.get((driver[0], "CLK"))
            elif REPEATER.match(master):
                net = self.pin_net.get((driver[0], "A"))
                if INVERTER.match(master):
                    edge = "fall" if edge == "rise" else "rise"
            else:
                return None
        return None

    def scan_targets(self, net, scan_out_nets):
        """Scan-path loads behind a net, through repeaters, with the nets on the way."""
        found = []
        nets = [net]
        stack = [(net, 0)]
        seen = {net}
        while stack:
            current, parity = stack.pop()
            if current in scan_out_nets and not any(kind == "port" for kind, _, _ in found):
                found.append(("port", scan_out_nets[current], parity))
            for comp, pin in self.loads.get(current, []):
                master = self.master(comp)
                if pin == "SI" and SCAN_FLOP.match(master):
                    found.append(("flop", comp, parity))
                elif pin == "D" and LATCH.match(master):
                    found.append(("latch", comp, parity))
                elif pin in ("A1", "A2") and comp == "scan_tap_entry":
                    found.append(("tap", comp, parity))
                elif pin == "A" and REPEATER.match(master):
                    following = self.pin_net.get((comp, "Y"))
                    if following and following not in seen:
                        seen.add(following)
                        stack.append((following, parity ^ bool(INVERTER.match(master))))
                        nets.append(following)
        return found, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--balance", type=float, default=0.02)
    parser.add_argument("--slvt", type=float, default=0.28)
    parser.add_argument("--scan-wire", type=float, default=0.04)
    parser.add_argument("--chains-out", help="chain definitions traced from the layout")
    parser.add_argument("--chains-only", action="store_true",
                        help="judge only the chains, for writing their definitions")
    parser.add_argument("--unscanned", action="append", default=[], metavar="REGEX",
                        help="flops that stay out of the chains, besides the reset synchronizers")
    args = parser.parse_args()

    design = read_def(args.def_file)
    netlist = Netlist(design)
    misses = Misses()
    units = design["units"]

    # Placement and the SLVT share
    cells = [(name, master) for name, (master, placed) in design["components"].items()
             if not PHYSICAL.match(master) and not MACRO.match(master)]
    unplaced = [name for name, (master, placed) in design["components"].items() if not placed]
    if unplaced:
        misses.add("placement", f"{len(unplaced)} instances are not placed, such as {unplaced[0]}")
    slvt = sum(1 for name, master in cells if master.endswith("_ASAP7_75t_SL"))
    slvt_share = slvt / max(1, len(cells))
    if slvt_share > args.slvt:
        misses.add("slvt", f"{100 * slvt_share:.1f}% of {len(cells)} instances are SLVT, limit {100 * args.slvt:.0f}%")

    # Chains
    scan_out_nets = {}
    for index in range(args.chains):
        name = f"scan_out[{index}]"
        if name not in netlist.port_net:
            misses.add("chains", f"no port {name}")
            continue
        net = netlist.port_net[name]
        driver = netlist.driver.get(net)
        # The output buffer stands between the chain and the port.
        while driver and REPEATER.match(netlist.master(driver[0])):
            scan_out_nets[net] = name
            net = netlist.pin_net.get((driver[0], "A"))
            driver = netlist.driver.get(net)
        scan_out_nets[net] = name
    tap_exit = [name for name, master in cells if TAP_FLOP.match(master) and name.startswith("u_tap.request_q")]

    chains = []
    traced_nets = set()
    for index in range(args.chains):
        port = f"scan_in[{index}]"
        if port not in netlist.port_net:
            misses.add("chains", f"no port {port}")
            continue
        net = netlist.port_net[port]
        elements = []
        end = None
        inversions = 0
        for _ in range(20000):
            found, nets = netlist.scan_targets(net, scan_out_nets)
            traced_nets.update(nets)
            if len(found) != 1:
                misses.add("chains", f"chain {index} forks or stops after {len(elements)} cells "
                           f"({len(found)} scan loads on net {net})")
                break
            kind, comp, parity = found[0]
            inversions += parity
            if kind == "port":
                end = comp
                break
            # Scan flops and the TAP chain give out QN, so each inverts.
            if kind == "flop":
                domain = netlist.clock_domain(comp)
                # SDFL captures on the falling edge of its own clock pin.
                if domain is not None and SCAN_FLOP.match(netlist.master(comp)).group(1) == "L":
                    domain = (domain[0], "fall" if domain[1] == "rise" else "rise")
                elements.append(("flop", comp, domain))
                net = netlist.pin_net.get((comp, "QN"))
                inversions += 1
            elif kind == "latch":
                domain = netlist.clock_domain(comp)
                if domain is not None:
                    domain = (domain[0], "low" if domain[1] == "rise" else "high")
                elements.append(("latch", comp, domain))
                net = netlist.pin_net.get((comp, "Q"))
            else:
                if len(tap_exit) != 1:
                    misses.add("chains", "the TAP chain has no single request_q exit")
                    break
                elements.append(("tap", comp, netlist.clock_domain(tap_exit[0])))
                net = netlist.pin_net.get((tap_exit[0], "QN"))
                inversions += 1
            if net is None:
                misses.add("chains", f"chain {index} ends at {comp}, whose output is open")
                break
        if end is None:
            chains.append((index, elements, None, inversions))
            continue
        if end != f"scan_out[{index}]":
            misses.add("chains", f"chain {index} from {port} ends at {end}")
        chains.append((index, elements, end, inversions))

    # Count, balance, domains and lockup latches
    lengths = []
    total_latches = 0
    for index, elements, end, inversions in chains:
        length = sum(TAP_CELLS if kind == "tap" else 1 for kind, comp, domain in elements if kind != "latch")
        lengths.append(length)
        previous = None
        visited = []
        for position, (kind, comp, domain) in enumerate(elements):
            if domain is None or domain[0] not in DOMAINS:
                misses.add("domains", f"chain {index}: {comp} has no clock from {', '.join(DOMAINS)}")
                continue
            if kind == "latch":
                total_latches += 1
                following = next((item for item in elements[position + 1:] if item[0] != "latch"), None)
                if previous is None or following is None or previous[2][0] == following[2][0]:
                    misses.add("lockup", f"chain {index}: latch {comp} stands at no domain crossing")
                elif domain[0] != previous[2][0] or domain[1] != "low":
                    misses.add("lockup", f"chain {index}: latch {comp} is not transparent on the low phase "
                                         f"of the launching clock {previous[2][0]}")
                continue
            if previous is not None and previous[2] is not None and previous[2][0] != domain[0]:
                if elements[position - 1][0] != "latch":
                    misses.add("lockup", f"chain {index}: {previous[1]} ({previous[2][0]}) to {comp} "
                                         f"({domain[0]}) has no lockup latch")
            if visited and domain[0] != visited[-1] and domain[0] in visited:
                misses.add("domains", f"chain {index} returns to {domain[0]} at {comp}")
            if not visited or visited[-1] != domain[0]:
                visited.append(domain[0])
            previous = (kind, comp, domain)
        # The constraints time every scan input and the first fifteen scan
        # outputs on clk, and the last scan output on tck.
        expected_end = "tck" if index == args.chains - 1 else "clk"
        if elements and elements[0][2] and elements[0][2][0] != "clk":
            misses.add("chain_ends", f"chain {index} starts in {elements[0][2][0]}, not clk")
        if elements and elements[-1][2] and elements[-1][2][0] != expected_end:
            misses.add("chain_ends", f"chain {index} ends in {elements[-1][2][0]}, not {expected_end}")
        if elements and re.search(r"\.meta\$", elements[-1][1]):
            misses.add("chains", f"chain {index} ends on the synchronizer stage {elements[-1][1]}")
        if elements and elements[-1][2] and elements[-1][2][1] == "fall":
            misses.add("chains", f"chain {index} ends on the falling-edge flop {elements[-1][1]}")
    complete = len([chain for chain in chains if chain[2]])
    if complete != args.chains:
        misses.add("chains", f"{complete} complete chains, {args.chains} asked")
    if lengths and max(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        if spread > args.balance:
            misses.add("balance", f"chain lengths {min(lengths)} to {max(lengths)} differ by {100 * spread:.1f}%, "
                                  f"limit {100 * args.balance:.0f}%")
    scanned = sum(lengths)
    flops = sum(1 for name, master in cells if not SPARE.match(name) and (SCAN_FLOP.match(master) or
                (TAP_FLOP.match(master) and re.match(r"u_tap\.(state_q|ir_q|request_q)", name))))
    if scanned != flops:
        misses.add("chains", f"{scanned} cells in the chains, {flops} scan flops and TAP flops in the layout")

    # Spare flops, and design flops that scan insertion missed
    spare_flops = [name for name, master in cells if SPARE.match(name) and FLOP.match(master)]
    for index, elements, end, inversions in chains:
        chained = [comp for kind, comp, domain in elements if SPARE.match(comp)]
        if chained:
            misses.add("chains", f"chain {index} holds the spare flop {chained[0]}")
    plain = [name for name, master in cells if PLAIN_FLOP.match(master) and not SPARE.match(name)]
    if plain:
        misses.add("scan", f"{len(plain)} plain flops were not swapped to scan flops, such as {plain[0]}")

    # Flops outside the chains, by name
    chained_flops = {comp for index, elements, end, inversions in chains
                     for kind, comp, domain in elements if kind == "flop"}
    tap_chained = any(kind == "tap" for index, elements, end, inversions in chains for kind, comp, domain in elements)
    allowed = [re.compile(pattern) for pattern in RESET_SYNCHRONIZERS + args.unscanned]
    unscanned = sorted(name for name, master in cells
                       if FLOP.match(master) and not SPARE.match(name) and name not in chained_flops
                       and not (tap_chained and TAP_CHAIN_FLOPS.match(name)))
    listed = [name for name in unscanned if any(pattern.match(name) for pattern in allowed)]
    others = [name for name in unscanned if name not in listed]
    if others:
        misses.add("unscanned", f"{len(others)} flops are outside the chains and not listed, such as {others[0]}")

    # Scan wirelength
    # Nets that serve the chains alone count in full. Where a net also feeds
    # logic, each scan load counts the way from its cell to the nearest
    # other cell on the net, which is what it adds to the net's tree. The
    # scan enable tree is reported apart: it reaches every scan flop
    # whatever the chain order.
    places = design.get("places", {})
    scan_only = {}

    def is_scan_load(comp, pin):
        if pin == "SI" or (comp == "scan_tap_entry" and pin in ("A1", "A2")):
            return True
        if pin == "D" and LATCH.match(netlist.master(comp)):
            return True
        if pin == "A" and REPEATER.match(netlist.master(comp)):
            following = netlist.pin_net.get((comp, "Y"))
            return following is not None and serves_scan_only(following)
        return False

    def serves_scan_only(net):
        if net not in scan_only:
            scan_only[net] = False
            loads = netlist.loads.get(net, [])
            if loads:
                scan_only[net] = all(is_scan_load(comp, pin) for comp, pin in loads)
            else:
                scan_only[net] = net in scan_out_nets
        return scan_only[net]

    def added_wire(net):
        members = [comp for comp, pin in design["nets"].get(net, []) if comp in places]
        added = 0.0
        for comp, pin in netlist.loads.get(net, []):
            if not is_scan_load(comp, pin) or comp not in places:
                continue
            others = [places[other] for other in members if other != comp]
            if others:
                x, y = places[comp]
                added += min(abs(x - ox) + abs(y - oy) for ox, oy in others) / units
        return min(added, design["length"].get(net, 0.0))

    enable_wire = 0.0
    if "scan_en" in netlist.port_net:
        stack = [netlist.port_net["scan_en"]]
        seen = set(stack)
        while stack:
            net = stack.pop()
            enable_wire += design["length"].get(net, 0.0)
            for comp, pin in netlist.loads.get(net, []):
                if pin == "A" and REPEATER.match(netlist.master(comp)):
                    following = netlist.pin_net.get((comp, "Y"))
                    if following and following not in seen:
                        seen.add(following)
                        stack.append(following)
    else:
        misses.add("scan_wire", "no port scan_en")
    total_wire = sum(length for net, length in design["length"].items() if net not in ("VDD", "VSS"))
    scan_wire = sum(design["length"].get(net, 0.0) if serves_scan_only(net) else added_wire(net)
                    for net in traced_nets)
    if total_wire <= 0:
        misses.add("scan_wire", "the layout has no routed signal wire")
    elif scan_wire / total_wire >= args.scan_wire:
        misses.add("scan_wire", f"scan nets hold {scan_wire:.0f} of {total_wire:.0f} um, "
                                f"{100 * scan_wire / total_wire:.2f}%, limit {100 * args.scan_wire:.0f}%")

    # Signal wires in the M7 reservation
    stripes = [(x1, x2) for layer, x1, y1, x2, y2 in design["blockages"] if layer == "M7"]
    if not stripes:
        misses.add("m7", "no M7 stripes reserved for the chip buses")
    intruders = sorted({net for net, left, right in design["m7_wires"]
                        if any(left < high and low < right for low, high in stripes)})
    if intruders:
        misses.add("m7", f"{len(intruders)} signal nets run on M7 inside a reserved stripe, such as {intruders[0]}")

    # Chain definitions
    if args.chains_out:
        with open(args.chains_out, "w") as handle:
            handle.write("# chain INDEX SCAN_IN SCAN_OUT LENGTH POLARITY, then KIND INSTANCE CLOCK EDGE from scan_in on\n")
            for (index, elements, end, inversions), length in zip(chains, lengths):
                polarity = "inverting" if inversions % 2 else "non-inverting"
                handle.write(f"chain {index} scan_in[{index}] {end} {length} {polarity}\n")
                for kind, comp, domain in elements:
                    clock = f"{domain[0]} {domain[1]}" if domain else "unknown"
                    handle.write(f"  {kind:5s} {comp} {clock}\n")

    if args.chains_only:
        misses.lines = [line for line in misses.lines if line.startswith("MISS chains:")]
    for line in misses.lines:
        print(line)
    print(f"check_layout: {len(spare_flops)} spare flops apart from the design's flops")
    print(f"check_layout: {len(listed)} listed flops outside the chains: {', '.join(listed)}")
    print(f"check_layout: {len(cells)} cells, SLVT {100 * slvt_share:.1f}%, {len(chains)} chains of "
          f"{min(lengths, default=0)} to {max(lengths, default=0)}, {total_latches} lockup latches, "
          f"scan wire {100 * scan_wire / max(total_wire, 1):.2f}% and scan enable "
          f"{100 * enable_wire / max(total_wire, 1):.2f}% of {total_wire:.0f} um; {len(misses.lines)} misses")
    sys.exit(1 if misses.lines else 0)


if __name__ == "__main__":
    main()
