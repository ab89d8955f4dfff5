#!/usr/bin/env python3
"""Streams the routed DEF to GDS with the layouts of its cells and of the hardened slice."""
import argparse
import re
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file that names the LEFs")
    parser.add_argument("--top", required=True)
    parser.add_argument("--allow-empty", default="", help="pattern of cells that may have no layout")
    parser.add_argument("--output", required=True)
    parser.add_argument("layouts", nargs="+")
    args = parser.parse_args()

    technology = kdb.Technology()
    technology.load(args.tech)
    layout = kdb.Layout()
    layout.read(args.def_file, technology.load_layout_options)
    top = layout.cell(args.top)

    # the DEF reader draws the cells from their LEF views; those drawings give way to the layouts, and
    # only the vias that it makes of the LEF's own stay
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    # every cell takes its content from the last layout that holds it, since the slice's layout carries copies
    # of the standard cells and reading both into one cell would draw every shape twice
    options = kdb.LoadLayoutOptions()
    options.cell_conflict_resolution = kdb.LoadLayoutOptions.OverwriteCell
    for path in args.layouts:
        layout.read(path, options)

    merged = kdb.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)

    errors = 0
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    for cell in merged.each_cell():
        if cell.is_empty():
            if allowed and allowed.match(cell.name):
                print(f"empty cell {cell.name}, allowed")
            else:
                print(f"error: cell {cell.name} has no layout")
                errors += 1
        elif cell.name != args.top and cell.parent_cells() == 0:
            print(f"error: cell {cell.name} is placed nowhere")
            errors += 1
    merged.write(args.output)
    print(f"wrote {args.output}: {merged.cells()} cells, {errors} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
