#!/usr/bin/env python3
"""Utilization of a routed hardened block over its core, counted as the flow's floorplan check counts it."""

import argparse
import re
import sys

from layout import LayoutError, Report, area, masters_of, read_def, read_lef, read_spare_mix, spare_kind


def core_setting(path):
    text = open(path).read().replace("\\\n", " ")
    match = re.search(r"^\s*export\s+CORE_AREA\s*\??=\s*(.*)$", text, re.M)
    if not match:
        raise LayoutError(f"{path}: no CORE_AREA")
    values = [float(value) for value in match.group(1).split()]
    if len(values) != 4:
        raise LayoutError(f"{path}: CORE_AREA is not four numbers")
    return tuple(values)


def core_of_rows(design):
    rows = design["rows"]
    if not rows:
        raise LayoutError(f"{design['path']}: no ROW")
    unit = design["unit"]
    heights = sorted({y for x, y, east in rows})
    pitch = min((upper - lower for lower, upper in zip(heights, heights[1:])), default=None)
    if pitch is None:
        raise LayoutError(f"{design['path']}: a single row gives no row height")
    return (min(x for x, y, east in rows) / unit, heights[0] / unit,
            max(east for x, y, east in rows) / unit, (heights[-1] + pitch) / unit)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--spares", required=True, help="spare mix, which names the master of each kind of spare")
    parser.add_argument("--config", help="flow settings whose CORE_AREA gives the core")
    parser.add_argument("--min-percent", type=float, default=62.0)
    parser.add_argument("--max-percent", type=float)
    args = parser.parse_args()
    report = Report()

    try:
        macros = read_lef(args.lef)
        mix = read_spare_mix(args.spares)
        design = read_def(args.def_file)
        placed = masters_of(design, macros)
        spares = [(entry, macro) for entry, macro in placed if spare_kind(entry, macro, mix, design["path"])]
        rows = core_of_rows(design)
        core = core_setting(args.config) if args.config else rows
    except (LayoutError, OSError, ValueError) as error:
        report.check("layout read", False, str(error))
        return report.close()

    # the core of the settings must be the one that the rows fill
    apart = max(abs(setting - found) for setting, found in zip(core, rows))
    report.check("core", apart < 0.01,
                 f"{core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um from "
                 f"{'the settings' if args.config else 'the rows'}, rows span "
                 f"({rows[0]:.2f}, {rows[1]:.2f}) to ({rows[2]:.2f}, {rows[3]:.2f})")

    # fillers and decaps are left out, as in the floorplan check; taps, tie cells and macros count
    # the limit holds the slice without its spare cells, which the outline was not sized for
    spare_area = sum(area(macro) for entry, macro in spares)
    cells = sum(area(macro) for entry, macro in placed
                if macro["class"][0] != "BLOCK" and macro["class"] != ("CORE", "SPACER")) - spare_area
    blocks = sum(area(macro) for entry, macro in placed if macro["class"][0] == "BLOCK")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    percent = 100.0 * (cells + blocks) / core_area
    window = f"at least {args.min_percent:g}%" + (f", at most {args.max_percent:g}%" if args.max_percent is not None else "")
    report.check(f"utilization {design['name']}",
                 percent >= args.min_percent and (args.max_percent is None or percent <= args.max_percent),
                 f"{percent:.2f}% without spares: {cells:.1f} um2 of cells and taps and {blocks:.1f} um2 of macros "
                 f"over {core_area:.1f} um2 of core, {window} ({args.def_file})")
    if spares:
        print(f"      with spares: {100.0 * (cells + spare_area + blocks) / core_area:.2f}%, adding {len(spares)} "
              f"spare cells of {spare_area:.1f} um2, not judged")
    else:
        print(f"      with spares: {percent:.2f}%, the same, since the layout holds no spare cell")
    return report.close()


if __name__ == "__main__":
    sys.exit(main())
