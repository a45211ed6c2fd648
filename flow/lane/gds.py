#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gds.py                    Lane GDS from the routed DEF and kit cells
# ----------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--abstract", default="",
                        help="cells with no layout of their own, kept as empty black boxes")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Routed design, with every LEF named by its full path
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lefs
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)

    # Cell abstracts give way to the kit's layouts; vias stay as read.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)

    abstract = re.compile(args.abstract) if args.abstract else None
    errors = 0
    for cell in merged.each_cell():
        if cell.is_empty() and cell.name != args.top:
            if abstract and abstract.fullmatch(cell.name):
                print(f"gds: {cell.name} stays a black box")
            else:
                print(f"gds: {cell.name} has no layout")
                errors += 1
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"gds: {cell.name} is not placed")
            errors += 1

    merged.write(args.out)
    print(f"gds: wrote {args.out}, {merged.cells()} cells, {errors} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
