#!/usr/bin/env python3
# ==========================================================================
# gds.py : final DEF merged with the cell GDS
# ==========================================================================

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="", help="cells that may stay without GDS")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Layers and LEF views
    # The LEF list is given in full and with absolute paths, because the
    # technology's own list counts from the DEF's folder and a missing LEF
    # costs the vias with no more than a warning.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # Cells from GDS
    # The LEF views of the cells are cleared and filled again from the kit's
    # GDS. Vias that the DEF places keep their own cells.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    # Empty and orphan cells
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    for cell in merged.each_cell():
        if cell.is_empty():
            if allowed is not None and allowed.fullmatch(cell.name):
                print(f"gds: {cell.name} has no GDS and stays empty, as allowed")
            else:
                print(f"gds: {cell.name} has no GDS")
                errors += 1
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"gds: {cell.name} is an orphan cell")
            errors += 1
    if errors:
        sys.exit(f"gds: {errors} faults, nothing written")

    merged.write(args.out)
    print(f"gds: {args.out} written, {merged.cells()} cells")


if __name__ == "__main__":
    main()
