#!/usr/bin/env python3
# ==========================================================================
# eco2_metal_def.py : metal-only change trimmed, spliced and compared
# ==========================================================================

import argparse
import sys
from collections import Counter

SECTIONS = ("VIAS", "NONDEFAULTRULES", "SPECIALNETS", "NETS")
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


# ==========================================================================
# DEF reading
# ==========================================================================
def statements(lines, first, last):
    """Statements of a section as (name, first line, last line)."""
    start = None
    for index in range(first, last):
        text = lines[index].strip()
        if start is None and text.startswith("- "):
            start = index
        if start is not None and text.endswith(";"):
            yield lines[start].split()[1], start, index
            start = None
    if start is not None:
        sys.exit(f"def: statement at line {start + 1} has no end")


def section_bounds(lines):
    bounds = {}
    opened = {}
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] in SECTIONS and len(words) > 1:
            opened[words[0]] = index
        elif words[0] == "END" and len(words) > 1 and words[1] in opened:
            bounds[words[1]] = (opened.pop(words[1]) + 1, index)
    return bounds


def read_lines(path):
    with open(path) as file:
        return file.read().split("\n")


def read_def(path):
    lines = read_lines(path)
    sections = {}
    for name, (first, last) in section_bounds(lines).items():
        entries = {}
        for entry, start, end in statements(lines, first, last):
            if entry in entries:
                sys.exit(f"def: {path} has {name} {entry} twice")
            entries[entry] = " ".join(" ".join(lines[start:end + 1]).split())
        sections[name] = entries
    for name in ("NETS", "SPECIALNETS"):
        if name not in sections:
            sys.exit(f"def: {path} has no {name} section")
    return lines, sections


def split_net(text):
    """Connections, other attributes and wiring of a NETS statement."""
    tokens = text.split()[2:]
    if tokens and tokens[-1] == ";":
        tokens.pop()
    connections = []
    index = 0
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        connections.append(" ".join(tokens[index + 1:close]))
        index = close + 1
    attributes = []
    wiring = []
    while index < len(tokens):
        if tokens[index] == "+" and index + 1 < len(tokens) and tokens[index + 1] in WIRING:
            index += 1
            while index < len(tokens) and tokens[index] != "+":
                wiring.append(tokens[index])
                index += 1
        else:
            attributes.append(tokens[index])
            index += 1
    return sorted(connections), attributes, wiring


def wiring_elements(wiring):
    """One element per ROUTED or NEW path, without the keyword."""
    elements = []
    current = []
    for token in wiring:
        if token in WIRING or token == "NEW":
            if current:
                elements.append(tuple(current))
            current = []
            continue
        current.append(token)
    if current:
        elements.append(tuple(current))
    return elements


def wiring_text(elements):
    return "\n      NEW ".join(" ".join(element) for element in elements)


# ==========================================================================
# Layers and vias
# ==========================================================================
class Tech:
    def __init__(self, lef, def_vias):
        self.layers = []
        self.widths = {}
        self.vias = {}
        block = None
        with open(lef) as file:
            for line in file:
                words = line.split("#")[0].replace(";", " ").split()
                if not words:
                    continue
                # Layer and via blocks open and close at the first column,
                # so layer names inside rule strings are not taken for them.
                if not line[0].isspace():
                    if words[0] in ("LAYER", "VIA") and len(words) >= 2 and ";" not in line:
                        block = (words[0], words[1])
                        if words[0] == "VIA":
                            self.vias[words[1]] = set()
                    elif words[0] == "END" and block is not None and words[1:2] == [block[1]]:
                        block = None
                    continue
                if block is None:
                    continue
                if block[0] == "LAYER" and words[0] == "TYPE" and words[1] in ("ROUTING", "CUT") \
                        and block[1] not in self.layers:
                    self.layers.append(block[1])
                elif block[0] == "LAYER" and words[0] == "WIDTH" and len(words) == 2 \
                        and block[1] not in self.widths:
                    self.widths[block[1]] = round(float(words[1]) * 1000)
                elif block[0] == "VIA" and words[0] == "LAYER":
                    self.vias[block[1]].add(words[1])
        for name, text in def_vias.items():
            words = text.split()
            found = set()
            for index, word in enumerate(words):
                if word == "LAYERS":
                    found.update(words[index + 1:index + 4])
                elif word == "RECT" and words[index - 1] == "+":
                    found.add(words[index + 1])
            self.vias[name] = found

    def index(self, layer):
        return self.layers.index(layer) if layer in self.layers else -1

    def ordered(self, layers):
        return " ".join(sorted(layers, key=self.index))

    def via_metals(self, name):
        metals = sorted((layer for layer in self.vias[name] if layer in self.widths), key=self.index)
        return metals[0], metals[-1]


def parse_element(element, tech):
    """Geometry of one simple wiring element, the only kinds the router
    writes: a segment, a via on a point, or a patch on a point."""
    layer = element[0]
    tokens = list(element[1:])
    if tokens and tokens[0] == "MASK":
        tokens = tokens[2:]
    points = []
    via = None
    patch = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = int(values[0]) if values[0] != "*" else points[-1][0]
            y = int(values[1]) if values[1] != "*" else points[-1][1]
            extension = int(values[2]) if len(values) > 2 else None
            points.append((x, y, extension))
            index = close + 1
        elif token == "RECT" and tokens[index + 1] == "(":
            close = tokens.index(")", index + 1)
            patch = tuple(int(value) for value in tokens[index + 2:close])
            index = close + 1
        elif token in tech.vias and via is None:
            via = token
            index += 1
        elif token == "TAPER":
            index += 1
        else:
            return None
    if layer not in tech.widths:
        return None
    if via is not None and len(points) == 1 and patch is None:
        bottom, top = tech.via_metals(via)
        x, y, _ = points[0]
        return {"kind": "via", "via": via, "nodes": [(bottom, x, y), (top, x, y)],
                "layers": set(tech.vias[via]), "at": (x, y)}
    if patch is not None and len(points) == 1 and via is None:
        x, y, _ = points[0]
        return {"kind": "patch", "nodes": [(layer, x, y)], "layers": {layer},
                "box": (layer, x + patch[0], y + patch[1], x + patch[2], y + patch[3])}
    if len(points) == 2 and via is None and patch is None:
        (x1, y1, e1), (x2, y2, e2) = points
        if x1 != x2 and y1 != y2:
            return None
        half = tech.widths[layer] // 2
        e1 = half if e1 is None else e1
        e2 = half if e2 is None else e2
        if (x1, y1) > (x2, y2):
            (x1, y1, e1), (x2, y2, e2) = (x2, y2, e2), (x1, y1, e1)
        if y1 == y2:
            box = (layer, x1 - e1, y1 - half, x2 + e2, y2 + half)
        else:
            box = (layer, x1 - half, y1 - e1, x2 + half, y2 + e2)
        return {"kind": "segment", "nodes": [(layer, x1, y1), (layer, x2, y2)], "layers": {layer},
                "box": box}
    return None


def element_layers(element, tech):
    parsed = parse_element(element, tech)
    return None if parsed is None else parsed["layers"]


# ==========================================================================
# Trim: the old wiring that leaving pins take with them
# ==========================================================================
def trim(args):
    lines = read_lines(args.patched)
    bounds = section_bounds(lines)
    vias = {}
    if "VIAS" in bounds:
        for name, start, end in statements(lines, *bounds["VIAS"]):
            vias[name] = " ".join(lines[start:end + 1])
    tech = Tech(args.lef, vias)
    allowed = set(tech.layers[:tech.index(args.top_layer) + 1])
    lowest = tech.index(args.bottom_layer)

    # Pins of the changed nets, with their role and box
    pins = {}
    with open(args.pins) as file:
        for line in file:
            words = line.split()
            if len(words) != 8:
                sys.exit(f"trim: '{line.strip()}' in {args.pins} is not net, pin, role, layers and box")
            net, pin, role, layers = words[:4]
            pins.setdefault(net, []).append((pin, role, layers.split(","), tuple(int(value) for value in words[4:])))

    replaced = {}
    kept_lines = []
    targets = []
    for name, start, end in statements(lines, *bounds["NETS"]):
        if name not in pins:
            continue
        text = " ".join(" ".join(lines[start:end + 1]).split())
        _, _, tokens = split_net(text)
        elements = wiring_elements(tokens)
        parsed = []
        for element in elements:
            geometry = parse_element(element, tech)
            if geometry is None:
                sys.exit(f"trim: net {name} has the wiring '{' '.join(element)}', which is not understood")
            parsed.append(geometry)

        def on_pins(node, roles):
            layer, x, y = node
            return any(role in roles and layer in pin_layers and box[0] <= x <= box[2] and box[1] <= y <= box[3]
                       for _, role, pin_layers, box in pins[name])

        # Elements at each node, with segments that a node lies inside
        incident = {}
        for index, geometry in enumerate(parsed):
            for node in geometry["nodes"]:
                incident.setdefault(node, set()).add(index)
        for index, geometry in enumerate(parsed):
            if geometry["kind"] != "segment":
                continue
            (layer, x1, y1), (_, x2, y2) = geometry["nodes"]
            for node in incident:
                if node[0] == layer and x1 <= node[1] <= x2 and y1 <= node[2] <= y2:
                    incident[node].add(index)
        protected = {index for index, geometry in enumerate(parsed)
                     if any(on_pins(node, ("stay", "join")) for node in geometry["nodes"])}

        # Walk from each leaving pin while the wire runs on, unbranched, on
        # the layers that the change may use.
        removed = set()
        frontier = []
        for index, geometry in enumerate(parsed):
            if index not in protected and any(on_pins(node, ("leave",)) for node in geometry["nodes"]):
                removed.add(index)
                frontier.extend(geometry["nodes"])
        # A segment that runs through a node counts as two branches there.
        def branches(node, wires):
            return sum(1 if node in parsed[index]["nodes"] else 2 for index in wires)

        cuts = []
        while frontier:
            node = frontier.pop()
            left = incident[node] - removed
            wires = [index for index in left if parsed[index]["kind"] != "patch"]
            if not wires:
                removed.update(left)
                continue
            if branches(node, wires) == 1 and wires[0] not in protected \
                    and parsed[wires[0]]["layers"] <= allowed and not on_pins(node, ("stay", "join")):
                removed.update(left)
                frontier.extend(parsed[wires[0]]["nodes"])
                continue
            cuts.append((node, branches(node, wires) == 1))
        cuts = sorted(set(cuts))

        joining = [(pin, box) for pin, role, _, box in pins[name] if role == "join"]

        # A net that only loses pins is routed anew where its old wiring
        # lies on the layers that the change may use. What it kept would
        # often run over the pins that left it, which are spare inputs that
        # other nets must then reach.
        if not joining and all(geometry["layers"] <= allowed for geometry in parsed):
            removed = set(range(len(parsed)))
            cuts = []

        kept = [index for index in range(len(parsed)) if index not in removed]
        dangling = [node for node, open_end in cuts if open_end]

        # The new pins join the kept wiring at its open end, or else at the
        # kept node on a routing layer nearest to them.
        target = None
        if len(dangling) > 1:
            sys.exit(f"trim: net {name} is left with {len(dangling)} open ends")
        if dangling and not joining:
            sys.exit(f"trim: net {name} is left with an open end at {dangling[0]} that no pin joins")
        if joining and dangling:
            target = dangling[0]
        elif joining and kept:
            x = sum(box[0] + box[2] for _, box in joining) // (2 * len(joining))
            y = sum(box[1] + box[3] for _, box in joining) // (2 * len(joining))
            nodes = [node for index in kept for node in parsed[index]["nodes"]
                     if node[0] in allowed and tech.index(node[0]) >= lowest]
            if not nodes:
                sys.exit(f"trim: net {name} keeps no wiring on a routing layer for its new pins to join")
            target = min(nodes, key=lambda node: abs(node[1] - x) + abs(node[2] - y))
        if target is not None:
            targets.append(f"target {name} {target[0]} {target[1]} {target[2]}")
        # Shapes for the routing session. There the pins that stay are off
        # the net, so of the ways into them only the metal above the pin is
        # held, which the router would otherwise read as a short to a pin of
        # no net.
        for index in kept:
            geometry = parsed[index]
            if target is not None and index in protected:
                if geometry["kind"] == "via":
                    kept_lines.append(f"pin_via {name} {geometry['via']} {geometry['at'][0]} {geometry['at'][1]}")
                continue
            if geometry["kind"] == "via":
                kept_lines.append(f"via {name} {geometry['via']} {geometry['at'][0]} {geometry['at'][1]}")
            else:
                kept_lines.append(f"rect {name} {' '.join(str(value) for value in geometry['box'])}")

        if not kept:
            print(f"trim: net {name}, all {len(parsed)} wiring elements taken out, routed anew")
        else:
            print(f"trim: net {name}, {len(removed)} of {len(parsed)} wiring elements go with leaving pins, "
                  f"{'joined at ' + ' '.join(str(value) for value in target) if target else 'no join'}")
        # The statement keeps its lines up to the wiring, which ends it
        body = lines[start:end + 1]
        cut = next((index for index, line in enumerate(body) if line.strip().startswith("+ ROUTED")), None)
        if cut is None:
            head = body[:-1] + [body[-1].rstrip()[:-1].rstrip()]
        else:
            head = body[:cut]
        statement = "\n".join(head).rstrip()
        if kept:
            statement += "\n      + ROUTED " + wiring_text([elements[index] for index in kept])
        if split_net(" ".join(statement.split()) + " ;")[:2] != split_net(text)[:2]:
            sys.exit(f"trim: net {name} has attributes after its wiring")
        replaced[start] = (end, statement + " ;")

    missing = set(pins) - {name for name, _, _ in statements(lines, *bounds["NETS"]) if name in pins}
    if missing:
        sys.exit(f"trim: no net {' '.join(sorted(missing))} in {args.patched}")
    write_replaced(lines, replaced, args.out)
    with open(args.kept, "w") as file:
        file.write("\n".join(kept_lines + targets) + "\n")


def write_replaced(lines, replaced, path):
    out = []
    index = 0
    while index < len(lines):
        if index in replaced:
            end, text = replaced[index]
            out.append(text)
            index = end + 1
        else:
            out.append(lines[index])
            index += 1
    with open(path, "w") as file:
        file.write("\n".join(out))


# ==========================================================================
# Splice: the new wiring added to the trimmed layout
# ==========================================================================
def splice(args):
    nets = read_names(args.nets)
    lines = read_lines(args.patched)
    routed = read_lines(args.routed)
    bounds = section_bounds(lines)
    routed_bounds = section_bounds(routed)

    # New wiring of each changed net in the routed layout
    wiring = {}
    for name, start, end in statements(routed, *routed_bounds["NETS"]):
        if name in nets:
            _, _, tokens = split_net(" ".join(routed[start:end + 1]))
            wiring[name] = wiring_elements(tokens)

    # Vias that the new wiring places must be defined in the patched layout
    patched_vias = set()
    if "VIAS" in bounds:
        patched_vias = {name for name, _, _ in statements(lines, *bounds["VIAS"])}
    routed_vias = set()
    if "VIAS" in routed_bounds:
        routed_vias = {name for name, _, _ in statements(routed, *routed_bounds["VIAS"])}
    for name, elements in wiring.items():
        for element in elements:
            for token in element:
                if token in routed_vias and token not in patched_vias:
                    sys.exit(f"splice: net {name} uses via {token}, which the patched layout lacks")

    # The routing session gave the changed nets a spacing rule of its own,
    # which the patched layout lacks. Its TAPER marks go with it.
    replaced = {}
    added = 0
    for name, start, end in statements(lines, *bounds["NETS"]):
        if name not in nets:
            continue
        new = [tuple(token for token in element if token != "TAPER") for element in wiring.get(name, [])]
        text = "\n".join(lines[start:end + 1]).rstrip()
        if not text.endswith(";"):
            sys.exit(f"splice: net {name} does not end at a semicolon")
        text = text[:-1].rstrip()
        if new:
            keyword = "NEW" if "+ ROUTED" in " ".join(text.split()) else "+ ROUTED"
            text += f"\n      {keyword} " + wiring_text(new)
        replaced[start] = (end, text + " ;")
        added += len(new)
    if len(replaced) != len(nets):
        sys.exit("splice: a changed net is missing from the patched layout")
    write_replaced(lines, replaced, args.out)
    print(f"splice: {added} wiring elements of {len(nets)} changed nets written to {args.out}")


# ==========================================================================
# Compare with the start layout
# ==========================================================================
def compare(args):
    _, start = read_def(args.start)
    _, layout = read_def(args.layout)
    tech = Tech(args.lef, start.get("VIAS", {}))
    if args.top_layer not in tech.layers:
        sys.exit(f"compare: no layer {args.top_layer} in {args.lef}")
    allowed = set(tech.layers[:tech.index(args.top_layer) + 1])
    above = tech.layers[tech.index(args.top_layer) + 1:]
    misses = []

    # Sections that no metal-only change may touch. A difference there, or
    # in a held net's wiring, counts against the layers it lies on, or
    # against every layer where that is not known.
    touched = set()
    for section in ("VIAS", "NONDEFAULTRULES", "SPECIALNETS"):
        before = start.get(section, {})
        after = layout.get(section, {})
        for name in sorted(before.keys() | after.keys()):
            if before.get(name) != after.get(name):
                misses.append(f"{section} {name}: differs from the start")
                touched.update(tech.layers)

    # Nets: connections decide which changed
    before = start["NETS"]
    after = layout["NETS"]
    for name in sorted(before.keys() ^ after.keys()):
        misses.append(f"net {name}: only in the {'start' if name in before else 'layout'}")
        touched.update(tech.layers)
    changed = []
    held = 0
    pins_before = {}
    pins_after = {}
    gone_layers = set()
    new_layers = set()
    for name in sorted(before.keys() & after.keys()):
        if before[name] == after[name]:
            held += 1
            continue
        old = split_net(before[name])
        new = split_net(after[name])
        paths_before = Counter(wiring_elements(old[2]))
        paths_after = Counter(wiring_elements(new[2]))
        gone = paths_before - paths_after
        added = paths_after - paths_before
        layers_gone = set()
        layers_new = set()
        for paths, found in ((gone, layers_gone), (added, layers_new)):
            for element in paths:
                layers = element_layers(element, tech)
                if layers is None:
                    misses.append(f"net {name}: wiring '{' '.join(element)}' is not understood")
                    layers = set(tech.layers)
                found.update(layers)
        if old[0] == new[0]:
            held += 1
            if old[1] != new[1]:
                misses.append(f"net {name}: attributes differ from the start")
            if gone or added:
                misses.append(f"net {name}: wiring differs from the start (paths: "
                              f"{sum(gone.values())} gone, {sum(added.values())} new)")
                touched.update(layers_gone | layers_new)
            continue
        changed.append(name)
        gone_layers.update(layers_gone)
        new_layers.update(layers_new)
        if len(new[0]) > 1 and not new[2]:
            misses.append(f"net {name}: changed, and has no wiring")
        for parts, pins in ((old, pins_before), (new, pins_after)):
            for connection in parts[0]:
                words = connection.split()
                if words[0] != "PIN":
                    pins.setdefault(words[0], {})[words[1]] = name
    for label, found in (("taken out", gone_layers), ("added", new_layers)):
        for layer in sorted(found - allowed, key=tech.index):
            misses.append(f"changed nets: wiring {label} on {layer}, above {args.top_layer}")
    touched.update(gone_layers | new_layers)

    # Changed nets against those the stage moved
    if args.nets:
        expected = read_names(args.nets)
        for name in sorted(expected - set(changed)):
            misses.append(f"net {name}: named as changed, but its connections are as at the start")
        for name in sorted(set(changed) - expected):
            misses.append(f"net {name}: connections changed, but it is not named as changed")

    # Cells whose pins moved, from the changed nets' connections alone
    cells = sorted(name for name in pins_before.keys() | pins_after.keys()
                   if pins_before.get(name, {}) != pins_after.get(name, {}))

    print(f"compare: {held} nets held, {len(changed)} changed: {' '.join(changed)}")
    print(f"compare: changed nets' wiring taken out on {tech.ordered(gone_layers) or 'no layer'}")
    print(f"compare: changed nets' wiring added on {tech.ordered(new_layers) or 'no layer'}")
    print(f"compare: {len(cells)} cells with changed connections: {' '.join(cells)}")
    unchanged = [layer for layer in above if layer not in touched]
    print(f"compare: layers above {args.top_layer} unchanged: {' '.join(unchanged) or 'none'}")
    for layer in above:
        if layer in touched:
            misses.append(f"layer {layer}: above {args.top_layer}, and changed")
    for miss in misses:
        print(f"MISS {miss}")
    print(f"compare: {'PASS' if not misses else 'FAIL'}, {len(misses)} misses")
    return 1 if misses else 0


def read_names(path):
    with open(path) as file:
        return {word for word in file.read().split()}


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trimming = commands.add_parser("trim", help="old wiring of leaving pins out of the patched DEF")
    trimming.add_argument("--patched", required=True)
    trimming.add_argument("--pins", required=True, help="file of the changed nets' pins")
    trimming.add_argument("--lef", required=True, help="technology LEF")
    trimming.add_argument("--bottom-layer", required=True)
    trimming.add_argument("--top-layer", required=True)
    trimming.add_argument("--out", required=True)
    trimming.add_argument("--kept", required=True, help="file of kept shapes and join points")
    splicing = commands.add_parser("splice", help="changed nets' new wiring into the trimmed DEF")
    splicing.add_argument("--patched", required=True)
    splicing.add_argument("--routed", required=True)
    splicing.add_argument("--nets", required=True, help="file of changed net names")
    splicing.add_argument("--out", required=True)
    comparing = commands.add_parser("compare", help="layout against the start DEF")
    comparing.add_argument("--start", required=True)
    comparing.add_argument("--layout", required=True)
    comparing.add_argument("--lef", required=True, help="technology LEF")
    comparing.add_argument("--top-layer", required=True)
    comparing.add_argument("--nets", help="file of changed net names")
    args = parser.parse_args()
    if args.command == "trim":
        trim(args)
        return 0
    if args.command == "splice":
        splice(args)
        return 0
    return compare(args)


if __name__ == "__main__":
    sys.exit(main())
