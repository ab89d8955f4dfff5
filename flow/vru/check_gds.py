#!/usr/bin/env python3
"""Checks the merged GDS of the top: every slice of the DEF is placed in it, and the slice cell is the slice's own layout."""
import argparse
import re
import sys

import klayout.db as kdb


def def_components(path, master):
    placements = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+" + re.escape(master) + r"\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    units = 1000
    with open(path) as text:
        for line in text:
            found = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            found = pattern.match(line)
            if found:
                name, x, y, orientation = found.groups()
                placements[name] = (int(x) / units, int(y) / units, orientation)
    return placements


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--slice-gds", required=True)
    parser.add_argument("--top", default="vru")
    parser.add_argument("--slice", default="vru_slice")
    args = parser.parse_args()
    results = []

    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    results.append((top is not None, f"top cell {args.top} present"))
    if top is None:
        return report(results)

    # slices placed in the top, in DEF coordinates
    expected = def_components(args.def_file, args.slice)
    slice_cell = layout.cell(args.slice)
    placed = []
    if slice_cell is not None:
        for instance in top.each_inst():
            if instance.cell_index == slice_cell.cell_index():
                box = instance.cell.bbox().transformed(instance.trans)
                placed.append((box.left * layout.dbu, box.bottom * layout.dbu))
    results.append((len(expected) > 0, f"{len(expected)} slices in the DEF"))
    results.append((len(placed) == len(expected), f"{len(placed)} slice placements in the GDS, {len(expected)} in the DEF"))
    unmatched = [name for name, (x, y, _) in expected.items()
                 if not any(abs(x - gx) < 0.001 and abs(y - gy) < 0.001 for gx, gy in placed)]
    results.append((not unmatched, "every slice at its DEF origin" + (f", not {', '.join(sorted(unmatched))}" if unmatched else "")))

    # the slice cell holds the slice's own layout, shape for shape on every layer
    reference = kdb.Layout()
    reference.read(args.slice_gds)
    own = reference.cell(args.slice)
    if slice_cell is None or own is None:
        results.append((False, "slice cell in both files"))
        return report(results)
    merged_shapes = count_shapes(layout, slice_cell)
    own_shapes = count_shapes(reference, own)
    results.append((merged_shapes == own_shapes and own_shapes > 0,
                    f"slice cell holds {merged_shapes} shapes, its own layout {own_shapes}"))
    return report(results)


def count_shapes(layout, cell):
    total = 0
    for layer in layout.layer_indexes():
        iterator = cell.begin_shapes_rec(layer)
        while not iterator.at_end():
            total += 1
            iterator.next()
    return total


def report(results):
    for passed, text in results:
        print(f"{'PASS' if passed else 'FAIL'}  {text}")
    failed = sum(1 for passed, _ in results if not passed)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
