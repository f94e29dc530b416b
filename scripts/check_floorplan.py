#!/usr/bin/env python3
# ==========================================================================
# check_floorplan.py : placed layout against the floorplan and scan targets
# ==========================================================================
"""Hold a placed DEF and the flow's settings to the floorplan targets.

usage: check_floorplan.py --def PLACED.def --settings flow/settings.tcl
                          --platform PLATFORM_DIR

Exits 1 with a line for each miss. A file that cannot be read, or a
section that is missing from it, is a miss too.
"""

import argparse
import re
import subprocess
import sys

WEST_PREFIXES = ("ev_", "ord_", "upd_")
EAST_PREFIXES = ("ha_",)
ALLOWED_ORIENTATIONS = {"N": "R0", "FN": "MY"}
MACRO_MASTERS = ("fakeram_256x128", "fakeram7_256x32", "fakeregfile_128x64")
PLAIN_FLOP = re.compile(r"^DFF[HL]QNx\d+_ASAP7_75t_")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
FLOP = re.compile(r"^(ASYNC_)?S?DF")
SPARE = re.compile(r"^spare_\d+_")
NON_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL_LEFS = ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef")
TOLERANCE = 0.01


class Misses:
    def __init__(self):
        self.lines = []

    def add(self, rule, text):
        self.lines.append(f"MISS {rule}: {text}")


def read_settings(path):
    """The fp and pg arrays of settings.tcl, as Tcl reads them."""
    script = (
        f"source {{{path}}}\n"
        "foreach array {fp pg} { foreach key [lsort [array names $array]] {"
        " puts \"$array\\t$key\\t[string map {\\n { }} [set ${array}($key)]]\" } }\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"check_floorplan: cannot read {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        array, key, value = line.split("\t", 2)
        settings[f"{array}.{key}"] = value
    return settings


def tcl_list(text):
    result = subprocess.run(["tclsh"], input=f"foreach word {{{text}}} {{ puts $word }}\n",
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"check_floorplan: bad Tcl list {text!r}")
    return result.stdout.splitlines()


def read_lef_sizes(paths):
    """Width and height of every site and cell in the LEFs."""
    sizes = {}
    for path in paths:
        name = None
        try:
            handle = open(path)
        except OSError as error:
            sys.exit(f"check_floorplan: cannot read {path}: {error}")
        with handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    if not sizes:
        sys.exit("check_floorplan: the standard-cell LEFs give no cell sizes")
    return sizes


def read_lef_macro(path):
    """Size and the edge that holds the signal pins, in the macro's own frame."""
    size = None
    xs = []
    pin = None
    use = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin, use = words[1], None
        elif words[0] == "USE" and pin:
            use = words[1]
        elif words[0] == "RECT" and pin and use == "SIGNAL":
            xs.append((float(words[1]) + float(words[3])) / 2)
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    if size is None or not xs:
        sys.exit(f"check_floorplan: {path} gives no size or no signal pins")
    west = sum(1 for x in xs if x < size[0] / 2)
    if west not in (0, len(xs)):
        sys.exit(f"check_floorplan: {path} has signal pins on both side edges")
    return size, "west" if west else "east"


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "rows": [], "special": [], "nets_upper": []}
    section = None
    pending = ""
    net = None
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"check_floorplan: cannot read {path}: {error}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:4]
            elif words[0] == "ROW":
                design["rows"].append((words[2], int(words[3]), int(words[4]), words[5], int(words[7]), int(words[11])))
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS") and len(words) == 3:
                section = words[0]
                design.setdefault("sections", set()).add(section)
            elif section in ("COMPONENTS", "PINS", "BLOCKAGES"):
                pending += " " + line.strip()
                if pending.rstrip().endswith(";"):
                    record = pending.strip()
                    pending = ""
                    if section == "COMPONENTS":
                        match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", record)
                        name_master = re.match(r"- (\S+) (\S+)", record)
                        if match:
                            design["components"][match.group(1)] = (match.group(2), int(match.group(4)), int(match.group(5)), match.group(6))
                        elif name_master:
                            design["components"][name_master.group(1)] = (name_master.group(2), None, None, None)
                    elif section == "PINS":
                        name = re.match(r"- (\S+)", record).group(1)
                        placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", record)
                        layer = re.search(r"\+ LAYER (\S+)", record)
                        design["pins"][name] = (int(placed.group(2)), int(placed.group(3)), layer.group(1) if layer else None) if placed else None
                    else:
                        match = re.match(r"- (?:LAYER (\S+)|(PLACEMENT))\b.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", record)
                        if match:
                            kind = match.group(1) or match.group(2)
                            design["blockages"].append((kind, *[int(value) for value in match.groups()[2:]]))
            elif section == "SPECIALNETS":
                match = re.match(r"- (\S+)", line.strip())
                if match:
                    net = match.group(1)
                match = re.search(r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", line)
                if match:
                    layer, width, shape, x1, y1, x2, y2 = match.groups()
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    design["special"].append((net, layer, int(width), int(x1), int(y1), int(x2), int(y2)))
            elif section == "NETS":
                if re.search(r"(?:ROUTED|NEW) M(8|9)\b", line):
                    design["nets_upper"].append(line.strip())
    for needed in ("units", "die"):
        if needed not in design:
            sys.exit(f"check_floorplan: {path} has no {needed.upper()}")
    for needed in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS"):
        if needed not in design.get("sections", set()):
            sys.exit(f"check_floorplan: {path} has no {needed} section")
    return design


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--platform", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    design = read_def(args.def_file)
    misses = Misses()
    units = design["units"]
    die = [value / units for value in design["die"]]
    die_w, die_h = die[2] - die[0], die[3] - die[1]
    lef = {master: read_lef_macro(f"{args.platform}/lef/{master}.lef") for master in MACRO_MASTERS}
    halo = float(settings["fp.macro_halo"])

    # Outline
    aspect = float(settings["fp.aspect"])
    if abs(die_h / die_w - aspect) > TOLERANCE * aspect:
        misses.add("outline", f"height to width is {die_h / die_w:.3f}, not {aspect}")

    # Rows and the fixed core
    sizes = read_lef_sizes([f"{args.platform}/lef/{name}" for name in CELL_LEFS])
    core_w, core_h = float(settings["fp.core_width"]), float(settings["fp.core_height"])
    margin = float(settings["fp.core_margin"])
    if abs(die_w - core_w - 2 * margin) > 0.001 or abs(die_h - core_h - 2 * margin) > 0.001:
        misses.add("outline", f"the die is {die_w:.3f} x {die_h:.3f} um, the settings give a core of "
                              f"{core_w} x {core_h} um with a {margin} um margin")
    if not design["rows"]:
        misses.add("rows", "the layout has no rows")
    else:
        row_height = sizes[settings["fp.site"]][1]
        left = min(row[1] for row in design["rows"]) / units
        bottom = min(row[2] for row in design["rows"]) / units
        right = max(row[1] + row[4] * row[5] for row in design["rows"]) / units
        top = max(row[2] for row in design["rows"]) / units + row_height
        if abs(right - left - core_w) > 0.001 or abs(top - bottom - core_h) > 0.001:
            misses.add("rows", f"the rows cover {right - left:.3f} x {top - bottom:.3f} um, "
                               f"not the core of {core_w} x {core_h} um")
    macros = {}
    cells = []
    for name, (master, x, y, orient) in design["components"].items():
        if master in MACRO_MASTERS:
            macros[name] = (master, x, y, orient)
        elif x is None:
            misses.add("placement", f"{name} ({master}) is not placed")
        else:
            cells.append((name, master, x / units, y / units, orient))

    # Macros: count, orientation, pin edge, columns, halos
    if len(macros) != 12:
        misses.add("macros", f"{len(macros)} macros in the layout, 12 expected")
    columns = tcl_list(settings["fp.macro_columns"])
    boxes = {}
    expected = {}
    column_order = []
    position = 0
    while position < len(columns):
        column, gap, master = columns[position:position + 3]
        position += 3
        stack = tcl_list(columns[position])
        position += 1
        column_order.append(column)
        for pattern, orientation in zip(stack[0::2], stack[1::2]):
            regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
            found = [name for name, record in macros.items() if record[0] == master and regex.match(name)]
            if len(found) != 1:
                misses.add("macros", f"{len(found)} macros of {master} match {pattern}")
                continue
            expected[found[0]] = (column, orientation)
    column_x = {}
    for name, (master, x, y, orient) in macros.items():
        (width, height), edge = lef[master]
        box = (x / units, y / units, x / units + width, y / units + height)
        boxes[name] = box
        if orient not in ALLOWED_ORIENTATIONS:
            misses.add("orientation", f"{name} is placed {orient}; only R0 and MY keep the pins on a side edge")
            continue
        if name not in expected:
            misses.add("macros", f"{name} is in no column of the settings")
            continue
        column, orientation = expected[name]
        if ALLOWED_ORIENTATIONS[orient] != orientation:
            misses.add("orientation", f"{name} is {ALLOWED_ORIENTATIONS[orient]}, the settings give {orientation}")
        column_x.setdefault(column, []).append(box[0])
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            misses.add("macros", f"{name} lies outside the die")
    for left, right in zip(column_order, column_order[1:]):
        if left in column_x and right in column_x and max(column_x[left]) >= min(column_x[right]):
            misses.add("columns", f"column {left} is not west of column {right}")
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            if overlap(boxes[first], boxes[second]):
                misses.add("macros", f"{first} overlaps {second}")
    keepouts = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for box in boxes.values()]
    in_halo = 0
    for name, master, x, y, orient in cells:
        if NON_LOGIC.match(master):
            continue
        box = (x + 0.001, y + 0.001, x + 0.05, y + 0.2)
        if any(overlap(box, keepout) for keepout in keepouts):
            in_halo += 1
            if in_halo <= 5:
                misses.add("halo", f"{name} lies inside the {halo} um halo of a macro")
    if in_halo > 5:
        misses.add("halo", f"{in_halo} cells in all lie inside macro halos")
    placement_blocks = [b for b in design["blockages"] if b[0] == "PLACEMENT"]
    for name, box in boxes.items():
        keepout = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        if not any(abs(b[1] / units - keepout[0]) < 0.01 and abs(b[2] / units - keepout[1]) < 0.01 and
                   abs(b[3] / units - keepout[2]) < 0.01 and abs(b[4] / units - keepout[3]) < 0.01
                   for b in placement_blocks):
            misses.add("halo", f"{name} has no placement blockage of its {halo} um halo")

    # Utilization of the fixed core
    cell_area = 0.0
    for name, master, x, y, orient in cells:
        if NON_LOGIC.match(master):
            continue
        if master not in sizes:
            misses.add("utilization", f"{name} is a {master}, which the LEFs do not give")
            continue
        cell_area += sizes[master][0] * sizes[master][1]
    macro_area = sum(lef[record[0]][0][0] * lef[record[0]][0][1] for record in macros.values())
    utilization = (cell_area + macro_area) / (core_w * core_h)
    target = float(settings["fp.utilization"])
    if not target - 0.02 <= utilization <= target + 0.08:
        misses.add("utilization", f"{utilization:.3f} of the fixed core, planned {target} at the start")

    # Pin sides
    if not design["pins"]:
        misses.add("pins", "the layout has no pins")
    for name, placed in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        if placed is None:
            misses.add("pins", f"{name} is not placed")
            continue
        x, y = placed[0] / units, placed[1] / units
        edges = []
        if abs(x - die[0]) < 1.0:
            edges.append("west")
        if abs(x - die[2]) < 1.0:
            edges.append("east")
        if abs(y - die[1]) < 1.0:
            edges.append("south")
        if abs(y - die[3]) < 1.0:
            edges.append("north")
        base = name.split("[")[0]
        side = "west" if base.startswith(WEST_PREFIXES) else "east" if base.startswith(EAST_PREFIXES) else "south"
        if side not in edges:
            misses.add("pins", f"{name} is on the {' and '.join(edges) or 'inside'} edge, not the {side}")

    # M7 reservation and supply layers
    m7 = sorted((b[1] / units, b[3] / units) for b in design["blockages"] if b[0] == "M7")
    if not m7:
        misses.add("m7", "no M7 routing blockage reserves tracks for the chip buses")
    else:
        covered = sum(right - left for left, right in m7)
        if abs(covered / die_w - 1 / 3) > 0.01:
            misses.add("m7", f"the M7 stripes cover {100 * covered / die_w:.1f}% of the width, not a third")
        widths = [right - left for left, right in m7]
        gaps = [b[0] - a[0] for a, b in zip(m7, m7[1:])]
        if max(widths) - min(widths) > 0.07 or (gaps and max(gaps) - min(gaps) > 0.07):
            misses.add("m7", "the M7 stripes are not evenly spaced")
        for b in design["blockages"]:
            if b[0] == "M7" and (b[2] > design["die"][1] or b[4] < design["die"][3]):
                misses.add("m7", "an M7 stripe does not run the whole height")
        for net, layer, width, x1, y1, x2, y2 in design["special"]:
            if layer != "M7" or width == 0:
                continue
            left, right = min(x1, x2) / units - width / 2 / units, max(x1, x2) / units + width / 2 / units
            if any(left < high and low < right for low, high in m7):
                misses.add("m7", f"{net} has M7 metal at x {left:.2f} inside a reserved stripe")
                break
            if abs(y2 - y1) / units > 2.5:
                misses.add("m7", f"{net} has an M7 strap of {abs(y2 - y1) / units:.1f} um; M7 holds via stacks only")
                break
    for layer in ("M8", "M9"):
        if not any(record[1] == layer for record in design["special"]):
            misses.add("grid", f"the supply mesh has no {layer} straps")
    if design["nets_upper"]:
        misses.add("layers", f"{len(design['nets_upper'])} signal wires on M8 or M9, which carry power only")
    if settings.get("fp.signal_layers") != "M2-M7":
        misses.add("layers", f"signal layers are {settings.get('fp.signal_layers')}, not M2-M7")

    # Scan flops, with the spare clusters' flops counted apart
    design_cells = [(name, master) for name, master, *rest in cells if not SPARE.match(name)]
    spare_flops = [name for name, master, *rest in cells if SPARE.match(name) and FLOP.match(master)]
    plain = [name for name, master in design_cells if PLAIN_FLOP.match(master)]
    scan = [name for name, master in design_cells if SCAN_FLOP.match(master)]
    if plain:
        misses.add("scan", f"{len(plain)} plain flops were not swapped to scan flops, such as {plain[0]}")
    if not scan:
        misses.add("scan", "the layout has no scan flops")

    for line in misses.lines:
        print(line)
    print(f"check_floorplan: {len(spare_flops)} spare flops apart from the design's flops")
    print(f"check_floorplan: {len(macros)} macros, {len(design['pins'])} pins, {len(m7)} M7 stripes, "
          f"{len(scan)} scan flops, utilization {utilization:.3f} of the {core_w} x {core_h} um core; "
          f"{len(misses.lines)} misses")
    sys.exit(1 if misses.lines else 0)


if __name__ == "__main__":
    main()
