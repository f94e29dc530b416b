#!/usr/bin/env python3
# =============================================================================
# floorplan_image.py : README picture of the routed layout by unit
# =============================================================================

import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

# -----------------------------------------------------------------------------
# Units and macro roles
# -----------------------------------------------------------------------------

# Instance prefixes, grouped for the legend, with fill colours. The drain
# sits inside u_coalesce but is placed apart from it.
UNITS = [
    ('Ingress',          ('u_ingress',),                              0x2b83ba),
    ('Coalesce',         ('u_coalesce',),                             0xd7191c),
    ('Drain',            ('u_coalesce.u_drain',),                     0xf781bf),
    ('Packer',           ('u_packer',),                               0xfdae61),
    ('Retransmit, TX',   ('u_retx',),                                 0xe66101),
    ('Receive',          ('u_rx',),                                   0x1a9641),
    ('Apply',            ('u_apply',),                                0x7b3294),
    ('Ordering window',  ('u_ord_window',),                           0xc2a5cf),
    ('Registers, AHB',   ('u_regs', 'u_bridge'),                      0x80cdc1),
    ('MBIST, TAP',       ('u_mbist', 'u_tap', 'u_core_reset',
                          'u_fabric_reset', 'u_tap_reset'),           0x8c510a),
]
CLOCK_TREE = ('Clock tree', 0x9e9e9e)

MACRO_ROLES = [
    (r'u_ingress\.u_fifo_lo\.', 'FIFO lo'),
    (r'u_ingress\.u_fifo_hi\.', 'FIFO hi'),
    (r'u_coalesce\.u_tag(\d)\.', r'Tags \1'),
    (r'u_coalesce\.u_rec(\d)\.', r'Way \1'),
    (r'u_retx\.u_win(\d)\.', r'Retransmit \1'),
]

PHYSICAL = re.compile(r'^(FILLER|DECAP|TAPCELL)')
CONNECTION = re.compile(r'\(\s*(\S+)\s+(\S+)\s*\)')

# Nets wider than this (clocks, resets, scan enable) carry no unit
MAX_FANOUT = 32


# -----------------------------------------------------------------------------
# LEF and DEF
# -----------------------------------------------------------------------------

def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == 'MACRO':
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == 'SIZE':
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def unescape(name):
    return name.replace('\\', '')


def read_def(path):
    die = None
    dbu = 1000.0
    components = {}
    blockages = []
    nets = []
    section = None
    header = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == 'UNITS':
                    dbu = float(words[3])
                elif words[0] == 'DIEAREA':
                    die = [float(words[i]) / dbu for i in (2, 3, 6, 7)]
                elif words[0] in ('COMPONENTS', 'BLOCKAGES', 'NETS'):
                    section = words[0]
                continue
            if words[0] == 'END':
                section = None
                continue

            if section == 'COMPONENTS' and words[0] == '-':
                placed = re.search(r'\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)', line)
                if placed:
                    x, y, orient = placed.groups()
                    components[unescape(words[1])] = (words[2], float(x) / dbu, float(y) / dbu, orient)

            elif section == 'BLOCKAGES' and words[:3] == ['-', 'LAYER', 'M7']:
                numbers = [float(n) / dbu for n in re.findall(r'-?\d+', line.split('RECT', 1)[1])]
                blockages.append(numbers[:4])

            # Connections stand between the net name and its first '+'
            elif section == 'NETS':
                if words[0] == '-':
                    header = []
                    nets.append(header)
                    line = line.split(None, 2)[2] if len(words) > 2 else ''
                if header is not None:
                    text = line.split('+', 1)[0]
                    header.extend(unescape(name) for name, pin in CONNECTION.findall(text)
                                  if name != 'PIN' and pin not in ('SI', 'SE'))
                    if '+' in line or ';' in line:
                        header = None
    if die is None:
        sys.exit(f'floorplan_image: no DIEAREA in {path}')
    return die, components, blockages, nets


# -----------------------------------------------------------------------------
# Unit of every logic cell
# -----------------------------------------------------------------------------

def assign_units(components, nets):
    prefix_unit = {prefix: index for index, (_, prefixes, _) in enumerate(UNITS) for prefix in prefixes}
    clock_index = len(UNITS)
    unit = {}
    for name, (cell, _, _, _) in components.items():
        if PHYSICAL.match(cell) or cell.startswith('fake'):
            continue
        parts = name.split('.')
        prefixes = ['.'.join(parts[:depth]) for depth in range(len(parts) - 1, 0, -1)]
        known = [prefix for prefix in prefixes if prefix in prefix_unit]
        if known:
            unit[name] = prefix_unit[known[0]]
        elif name.startswith(('clkbuf', 'clkload')):
            unit[name] = clock_index
        else:
            unit[name] = None

    # Cells that synthesis left without a hierarchical name take the unit of
    # the nearest named cell, counted in nets
    neighbours = collections.defaultdict(list)
    for members in nets:
        cells = [name for name in members if name in unit]
        if len(cells) > MAX_FANOUT:
            continue
        for name in cells:
            neighbours[name].extend(cells)
    frontier = [name for name, index in unit.items() if index is not None and index != clock_index]
    while frontier:
        reached = []
        for name in frontier:
            for other in neighbours[name]:
                if unit[other] is None:
                    unit[other] = unit[name]
                    reached.append(other)
        frontier = reached
    return unit


# -----------------------------------------------------------------------------
# Drawing
# -----------------------------------------------------------------------------

def macro_role(name):
    for pattern, label in MACRO_ROLES:
        found = re.match(pattern, name)
        if found:
            return found.expand(label)
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--width', type=int, default=600)
    parser.add_argument('--title', default='')
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, components, blockages, nets = read_def(args.def_file)
    unit = assign_units(components, nets)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell('sre_top')
    layers = {}

    def layer(key):
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0)
        return layers[key]

    # Standard cells merged per unit, so that the picture shows areas
    regions = collections.defaultdict(db.Region)
    unsized = 0
    for name, index in unit.items():
        cell, x, y, orient = components[name]
        if cell not in sizes:
            unsized += 1
            continue
        width, height = sizes[cell]
        if orient in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        regions[index if index is not None else -1].insert(db.DBox(x, y, x + width, y + height).to_itype(layout.dbu))
    legend_units = UNITS + [(CLOCK_TREE[0], (), CLOCK_TREE[1]), ('Other cells', (), 0xd0d0d0)]
    for index, region in regions.items():
        key = ('unit', index if index >= 0 else len(UNITS) + 1)
        top.shapes(layer(key)).insert(region.merged())

    # Die outline and M7 reservation
    die_box = db.DBox(*die)
    top.shapes(layer('die')).insert(die_box)
    for x1, y1, x2, y2 in blockages:
        top.shapes(layer('m7')).insert(db.DBox(x1, y1, x2, y2))

    # Macros with their roles
    text_size = die_box.width() / 26.0
    for name, (cell, x, y, orient) in components.items():
        if not cell.startswith('fake'):
            continue
        width, height = sizes[cell]
        box = db.DBox(x, y, x + width, y + height)
        top.shapes(layer('macro')).insert(box)
        role = macro_role(name)
        text = db.DText(role, db.DTrans(db.DTrans.R90, box.center()))
        text.size = min(text_size, width * 0.8, height * 0.85 / len(role))
        text.halign = db.HAlign.HAlignCenter
        text.valign = db.VAlign.VAlignCenter
        top.shapes(layer('label')).insert(text)

    # Legend to the right of the die
    legend_x = die_box.right + die_box.width() * 0.06
    step = die_box.height() / 17.0
    swatch = step * 0.6
    for row, (label, _, _) in enumerate(legend_units):
        y = die_box.top - step * (row + 1)
        top.shapes(layer(('unit', row))).insert(db.DBox(legend_x, y, legend_x + swatch, y + swatch))
        text = db.DText(label, db.DTrans(db.DVector(legend_x + swatch * 1.4, y + swatch / 2)))
        text.size = swatch * 0.85
        text.valign = db.VAlign.VAlignCenter
        top.shapes(layer('legend')).insert(text)
    y = die_box.top - step * (len(legend_units) + 1)
    top.shapes(layer('m7')).insert(db.DBox(legend_x, y, legend_x + swatch, y + swatch))
    top.shapes(layer('macro')).insert(db.DBox(legend_x, y - step, legend_x + swatch, y - step + swatch))
    for offset, label in ((0, 'M7 reserved'), (step, 'SRAM macro')):
        text = db.DText(label, db.DTrans(db.DVector(legend_x + swatch * 1.4, y - offset + swatch / 2)))
        text.size = swatch * 0.85
        text.valign = db.VAlign.VAlignCenter
        top.shapes(layer('legend')).insert(text)
    if args.title:
        text = db.DText(args.title, db.DTrans(db.DVector(die_box.left, die_box.bottom - step * 0.7)))
        text.size = swatch * 0.85
        text.valign = db.VAlign.VAlignCenter
        top.shapes(layer('legend')).insert(text)

    # Layer styles
    view = lay.LayoutView()
    view.set_config('background-color', '#ffffff')
    view.set_config('grid-visible', 'false')
    view.set_config('text-font', '2')
    view.set_config('apply-text-trans', 'true')
    view.set_config('default-text-size', '1')
    view.set_config('text-color', '#202020')
    view.set_config('no-stipple', 'false')
    index = view.create_layout(False)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell_name = 'sre_top'

    def style(key, fill, frame, dither, transparent=False, width=1):
        source = layout.get_info(layers[key])
        node = lay.LayerPropertiesNode()
        node.source = f'{source.layer}/{source.datatype}@{index + 1}'
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.transparent = transparent
        node.width = width
        view.insert_layer(view.end_layers(), node)

    style('die', 0xffffff, 0x404040, 1, width=1)
    for row, (_, _, colour) in enumerate(legend_units):
        if ('unit', row) in layers:
            style(('unit', row), colour, colour, 0)
    style('m7', 0xb0b0b0, 0xb0b0b0, 5, transparent=True, width=0)
    style('macro', 0xf4f0e0, 0x303030, 0, width=1)
    style('label', 0x202020, 0x202020, 1)
    style('legend', 0x202020, 0x202020, 1)

    view.max_hier()
    full = db.DBox(die_box.left, die_box.bottom - step * 1.4, legend_x + die_box.width() * 0.62, die_box.top)
    full = full.enlarged(die_box.width() * 0.02, die_box.width() * 0.02)
    height = int(round(args.width * full.height() / full.width()))
    view.save_image_with_options(args.out, args.width, height, 0, 1, 0, full, False)

    named = sum(1 for name, index in unit.items() if '.' in name and index is not None)
    reached = sum(1 for index in unit.values() if index is not None)
    print(f'floorplan_image: {len(unit)} logic cells, {named} named, {reached} with a unit, '
          f'{unsized} without a size; {len(blockages)} M7 stripes; {args.out} written')


if __name__ == '__main__':
    main()
